# Hold buffer classes and power by group and unit

REPORT_OUT ?= build/reports
REPORT_THREADS ?= 2

.PHONY: hold-classes power-report

# Hold buffers by the endpoints they serve, split by the stage that added them
# The earlier databases are those of the same build that come before HOLD_ODB in the flow, for example 4_cts.odb
# and 5_1_grt.odb before the ECO's 6_final.odb.
HOLD_ODB ?= $(FINAL_RESULTS)/6_final.odb
HOLD_RESULTS = $(patsubst %/,%,$(dir $(abspath $(HOLD_ODB))))
HOLD_NAME = $(notdir $(HOLD_RESULTS))_$(basename $(notdir $(HOLD_ODB)))
HOLD_SEQUENCE = $(addprefix $(dir $(HOLD_RESULTS)),base/4_cts.odb base/5_1_grt.odb base/5_route.odb base/6_final.odb eco/6_final.odb)
words_before = $(if $(filter $(1),$(firstword $(2))),,$(firstword $(2)) $(call words_before,$(1),$(wordlist 2,$(words $(2)),$(2))))
HOLD_EARLIER ?= $(if $(filter $(abspath $(HOLD_ODB)),$(HOLD_SEQUENCE)),$(wildcard $(call words_before,$(abspath $(HOLD_ODB)),$(HOLD_SEQUENCE))))

hold-classes:
	@test -f "$(HOLD_ODB)" || { echo "hold-classes: FAIL, no database $(HOLD_ODB)"; exit 1; }
	@mkdir -p $(REPORT_OUT)
	rm -f $(addprefix $(REPORT_OUT)/,hold_classes_$(HOLD_NAME).txt hold_buffers_$(HOLD_NAME).tsv)
	set -o pipefail; HOLD_ODB=$(HOLD_ODB) HOLD_EARLIER='$(HOLD_EARLIER)' \
		HOLD_REPORT=$(REPORT_OUT)/hold_classes_$(HOLD_NAME).txt HOLD_LIST=$(REPORT_OUT)/hold_buffers_$(HOLD_NAME).tsv \
		openroad -no_init -exit -threads $(REPORT_THREADS) scripts/hold_classes.tcl 2>&1 | tee $(REPORT_OUT)/hold_classes_$(HOLD_NAME).log
	@! grep -q '^\[ERROR\|^Error' $(REPORT_OUT)/hold_classes_$(HOLD_NAME).log || { echo "hold-classes: FAIL, OpenROAD errors in hold_classes_$(HOLD_NAME).log"; exit 1; }

# Power at the typical corner in the workload activity, as the sign-off takes it
# POWER_SPEF=global estimates the wires from the database's global routes, for a design that is not yet extracted.
# POWER_LABEL names a report of another activity, for example long for make power-report-bench.
POWER_ODB ?= $(FINAL_RESULTS)/6_final.odb
POWER_SPEF ?= $(FINAL_RESULTS)/6_final.spef
POWER_ACTIVITY ?= build/signoff/vrob/activity/activity.tcl
POWER_SCOPE ?= vrob_tb/dut
POWER_LABEL ?=
POWER_NAME = $(notdir $(patsubst %/,%,$(dir $(abspath $(POWER_ODB)))))_$(basename $(notdir $(POWER_ODB)))$(if $(POWER_LABEL),_$(POWER_LABEL))

power-report: macro-libs
	@test -f "$(POWER_ODB)" || { echo "power-report: FAIL, no database $(POWER_ODB)"; exit 1; }
	@test "$(POWER_SPEF)" = global || test -f "$(POWER_SPEF)" || { echo "power-report: FAIL, no parasitics $(POWER_SPEF)"; exit 1; }
	@test -f "$(POWER_ACTIVITY)" || { echo "power-report: FAIL, no activity $(POWER_ACTIVITY); run the sign-off or give POWER_ACTIVITY"; exit 1; }
	@mkdir -p $(REPORT_OUT)
	rm -f $(addprefix $(REPORT_OUT)/power_$(POWER_NAME),.txt _ungated.txt)
	set -o pipefail; POWER_ODB=$(POWER_ODB) POWER_SPEF=$(POWER_SPEF) POWER_ACTIVITY=$(POWER_ACTIVITY) POWER_SCOPE=$(POWER_SCOPE) \
		POWER_LIMITS=signoff/vrob.limits.toml POWER_MACRO_LIBS='$(MACRO_NAMES:%=build/macros/%.lib)' \
		POWER_REPORT=$(REPORT_OUT)/power_$(POWER_NAME).txt POWER_UNGATED=$(REPORT_OUT)/power_$(POWER_NAME)_ungated.txt \
		VROB_HOME=$(CURDIR) FLOW_HOME=$(FLOW_HOME) \
		openroad -no_init -exit -threads $(REPORT_THREADS) scripts/power_report.tcl 2>&1 | tee $(REPORT_OUT)/power_$(POWER_NAME).log
	@! grep -q '^\[ERROR\|^Error' $(REPORT_OUT)/power_$(POWER_NAME).log || { echo "power-report: FAIL, OpenROAD errors in power_$(POWER_NAME).log"; exit 1; }
