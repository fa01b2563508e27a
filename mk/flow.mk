# VROB physical flow

FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= $(or $(PYTHON_EXE),python3)
FLOW_WORK ?= $(CURDIR)/build/flow
FLOW_CORES ?= $(or $(NUM_CORES),8)
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/vrob/base
FLOW_LOGS = $(FLOW_WORK)/logs/asap7/vrob/base
FLOW_REPORTS = $(FLOW_WORK)/reports/asap7/vrob/base
ECO_RESULTS = $(FLOW_WORK)/results/asap7/vrob/eco

# The final database is the ECO's once it exists
FINAL_RESULTS = $(if $(wildcard $(ECO_RESULTS)/6_final.spef),$(ECO_RESULTS),$(FLOW_RESULTS))

# The platform overwrites DONT_USE_CELLS in its own settings, so the whole list goes on the command line.
# DFFHQx4 has no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) \
	FLOW_HOME=$(FLOW_HOME) \
	NUM_CORES=$(FLOW_CORES) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	$(FLOW_ARGS)

FLOW_ENV = TMPDIR=/tmp VROB_HOME=$(CURDIR) FLOW_RESULTS=$(FLOW_RESULTS) FLOW_REPORTS=$(FLOW_REPORTS)

.PHONY: timing-report eco synth synth-stat floorplan place cts route finish gds check-clock-tree flow-route-image flow-step flow-ci flow-checks flow-placed-odb check-floorplan flow-early flow-image flow-clean

# Stages
synth:
	$(FLOW_ENV) $(ORFS) synth
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) synth-stat

synth-stat:
	$(FLOW_ENV) $(PYTHON) flow/cell_count.py

floorplan: synth
	$(FLOW_ENV) $(ORFS) floorplan

place: floorplan
	$(FLOW_ENV) $(ORFS) place

# Clock tree, routing and the final database with its GDS, each from the stage before
cts: place
	$(FLOW_ENV) $(ORFS) cts

# The stock metrics report times the port paths, which start at the registers that -reference_pin names once the
# tree is built, and it took 13 minutes at global route; the hooks write their own timing reports instead.
route: cts
	$(FLOW_ENV) $(ORFS) SKIP_REPORT_METRICS=1 route

finish: route
	$(FLOW_ENV) $(ORFS) SKIP_REPORT_METRICS=1 finish

gds: finish

# Routed ECO: repair the last hold and setup misses on the final database and its SPEF, reroute the touched nets,
# then write the final database and GDS again under the eco variant
eco:
	@test -f $(FLOW_RESULTS)/6_final.spef || { echo "eco: no $(FLOW_RESULTS)/6_final.spef; run make finish first"; exit 1; }
	mkdir -p $(ECO_RESULTS)
	rm -f $(ECO_RESULTS)/6_*
	cp $(FLOW_RESULTS)/6_final.odb $(ECO_RESULTS)/6_0_routed.odb
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_0_routed.sdc
	cp $(FLOW_RESULTS)/6_final.spef $(ECO_RESULTS)/6_0_routed.spef
	cp $(FLOW_RESULTS)/1_2_yosys.v $(ECO_RESULTS)/1_2_yosys.v
	$(FLOW_ENV) $(ORFS) FLOW_VARIANT=eco RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco run
	@test -f $(ECO_RESULTS)/6_1_fill.odb || { echo "eco: the ECO wrote no database"; exit 1; }
	$(FLOW_ENV) $(ORFS) FLOW_VARIANT=eco SKIP_REPORT_METRICS=1 do-6_report do-gds

# One ORFS step on its own, for example STEP=do-3_5_place_dp
flow-step:
	$(FLOW_ENV) $(ORFS) $(STEP)

# Synthesis through global placement, then the flow's own checks
flow-ci:
	$(FLOW_ENV) $(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) synth-stat
	$(FLOW_ENV) $(ORFS) do-floorplan do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flow-checks

flow-checks:
	$(FLOW_ENV) CHECK_ODB=$(FLOW_RESULTS)/3_3_place_gp.odb CHECK_MODE=func openroad -no_init -exit -threads $(FLOW_CORES) flow/check_flow.tcl
	$(FLOW_ENV) CHECK_ODB=$(FLOW_RESULTS)/3_3_place_gp.odb CHECK_MODE=shift openroad -no_init -exit -threads $(FLOW_CORES) flow/check_flow.tcl

flow-placed-odb:
	@echo $(FLOW_RESULTS)/3_3_place_gp.odb

CHECK_FLOORPLAN_ODB ?= $(FLOW_RESULTS)/3_3_place_gp.odb
CHECK_FINAL ?= 0
check-floorplan:
	$(FLOW_ENV) CHECK_ODB=$(CHECK_FLOORPLAN_ODB) CHECK_FINAL=$(CHECK_FINAL) openroad -no_init -exit -threads 4 scripts/check_floorplan.tcl

flow-early:
	signoff run signoff/vrob.toml --early $(FLOW_RESULTS)/3_3_place_gp.odb

flow-image:
	$(FLOW_ENV) CHECK_ODB=$(FLOW_RESULTS)/3_place.odb IMAGE_FILE=$(CURDIR)/runs/vrob_placed.png QT_QPA_PLATFORM=offscreen \
		openroad -no_init -exit -threads 4 flow/image.tcl

# Clock tree check in both modes, on the final database and its SPEF once it exists, else on the tree
CLOCK_ODB ?= $(if $(wildcard $(FINAL_RESULTS)/6_final.spef),$(FINAL_RESULTS)/6_final.odb,$(FLOW_RESULTS)/4_cts.odb)
CLOCK_SPEF ?= $(if $(wildcard $(FINAL_RESULTS)/6_final.spef),$(FINAL_RESULTS)/6_final.spef,)
check-clock-tree:
	$(FLOW_ENV) CHECK_ODB=$(CLOCK_ODB) CHECK_SPEF=$(CLOCK_SPEF) CHECK_MODE=func FLOW_HOME=$(FLOW_HOME) openroad -no_init -exit -threads 4 scripts/check_clock_tree.tcl
	$(FLOW_ENV) CHECK_ODB=$(CLOCK_ODB) CHECK_SPEF=$(CLOCK_SPEF) CHECK_MODE=shift FLOW_HOME=$(FLOW_HOME) openroad -no_init -exit -threads 4 scripts/check_clock_tree.tcl

flow-route-image:
	$(FLOW_ENV) CHECK_ODB=$(FINAL_RESULTS)/6_final.odb IMAGE_FILE=$(CURDIR)/runs/vrob_routed.png IMAGE_ROUTED=1 QT_QPA_PLATFORM=offscreen \
		openroad -no_init -exit -threads 4 flow/image.tcl

flow-clean:
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects

# Report setup, hold, timed scan flops and the worst paths of the final database, each corner and mode in a session
# of its own; only the typical corner, which the sign-off leaves out, is judged
TIMING_ODB ?= $(FINAL_RESULTS)/6_final.odb
TIMING_SPEF ?= $(FINAL_RESULTS)/6_final.spef
TIMING_OUT ?= build/timing
timing-report:
	@mkdir -p $(TIMING_OUT)
	@status=0; \
	for mode in func shift; do for corner in slow typical fast; do \
	  $(FLOW_ENV) TIMING_ODB=$(TIMING_ODB) TIMING_SPEF=$(TIMING_SPEF) TIMING_MODE=$$mode TIMING_CORNER=$$corner FLOW_HOME=$(FLOW_HOME) \
	    openroad -no_init -exit -threads 2 scripts/timing_report.tcl > $(TIMING_OUT)/$${mode}_$$corner.txt 2>&1 \
	    || { status=1; echo "timing: $$mode $$corner stopped or failed"; }; \
	  grep '^timing:' $(TIMING_OUT)/$${mode}_$$corner.txt; \
	  ! grep -q '^\[ERROR' $(TIMING_OUT)/$${mode}_$$corner.txt || { status=1; echo "timing: OpenROAD errors in $${mode}_$$corner.txt"; }; \
	done; done; \
	exit $$status
