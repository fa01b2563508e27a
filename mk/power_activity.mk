# Bench activity of the gate netlist

POWER_TEST ?= long
POWER_SEED ?= 1
POWER_NETLIST ?= $(FINAL_RESULTS)/6_final.v
POWER_WORK = build/power/$(POWER_TEST)

.PHONY: power-activity power-report-bench

# Simulate the netlist with the bench test POWER_TEST and write its net activity
power-activity: sim-cells
	SIM_CELLS=$(SIM_CELLS) POWER_TEST=$(POWER_TEST) POWER_SEED=$(POWER_SEED) POWER_WORK=$(POWER_WORK) \
		POWER_JOBS=$(REPORT_THREADS) bash scripts/power_activity.sh $(POWER_NETLIST)

# Report power in that activity, as the project's own figure
power-report-bench: power-activity
	$(MAKE) power-report POWER_ACTIVITY=$(POWER_WORK)/activity.tsv POWER_LABEL=$(POWER_TEST)
