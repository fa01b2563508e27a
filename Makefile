# VROB build and sign-off

SHELL := /bin/bash
export TMPDIR ?= /tmp
# The flow repeats exactly at a fixed thread count, and the committed views were built at this one
NUM_CORES ?= 8

.PHONY: all test bench early signoff reports macro-libs check-bumps ir-map clean

all: test

include $(wildcard mk/*.mk)

# Run the landing checks: lock, design and bench rules, mutants, flow to global placement
test:
	bash scripts/ci_checks.sh

# Copy the macros' Liberty without the platform's placeholder power for the sign-off
MACRO_NAMES = fakeregfile_64x64 fakeregfile_128x64
macro-libs: $(MACRO_NAMES:%=build/macros/%.lib)

build/macros/%.lib: scripts/macro_liberty.py $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib
	mkdir -p $(@D)
	python3 scripts/macro_liberty.py $(FLOW_HOME)/platforms/asap7/lib/NLDM/$*.lib $@

# Compare the sign-off's IR sources with the bump points of the built grid
check-bumps:
	python3 scripts/check_bumps.py signoff/vrob.toml $(FLOW_REPORTS)/bump_sources.toml

# Draw the static IR map of the last full sign-off run
IR_DIE = $(shell awk '/^export DIE_AREA/ { print $$6, $$7 }' flow/config.mk)
ir-map:
	python3 scripts/ir_map.py --ir build/signoff/vrob/ir --config signoff/vrob.toml --die $(IR_DIE) --out build/signoff/vrob_ir.png

# Run the testbench alone through the sign-off tool
bench: macro-libs
	signoff run signoff/vrob.toml --only lock,design,bench --out build/signoff/bench

# Rebuild from a clean checkout to GDS, write the hand-off views, run the sign-off and the project's own checks
# The views are written ahead of the sign-off, which holds the committed ones to them.
signoff:
	$(MAKE) flow-clean
	$(MAKE) finish NUM_CORES=$(NUM_CORES)
	$(MAKE) eco NUM_CORES=$(NUM_CORES)
	$(MAKE) macro-libs
	status=0; \
	$(MAKE) views || status=1; \
	signoff run signoff/vrob.toml -j $(NUM_CORES) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) ir-map || status=1; \
	$(MAKE) check-bumps || status=1; \
	$(MAKE) check-floorplan CHECK_FLOORPLAN_ODB=$(ECO_RESULTS)/6_final.odb CHECK_FINAL=1 || status=1; \
	$(MAKE) check-clock-tree CLOCK_ODB=$(ECO_RESULTS)/6_final.odb CLOCK_SPEF=$(ECO_RESULTS)/6_final.spef || status=1; \
	$(MAKE) timing-report || status=1; \
	$(MAKE) scan-shift-sim SCAN_DESIGN=$(ECO_RESULTS)/6_final.odb || status=1; \
	$(MAKE) scan-capture-sim SCAN_DESIGN=$(ECO_RESULTS)/6_final.odb || status=1; \
	$(MAKE) fourstate-sim || status=1; \
	$(MAKE) reports || status=1; \
	exit $$status

# Write the reports of the final database: hold buffers by class, power by group and unit, the north band and the
# IR hot spots, from the sign-off's activity and drop maps
reports:
	status=0; \
	$(MAKE) hold-classes HOLD_ODB=$(ECO_RESULTS)/6_final.odb || status=1; \
	$(MAKE) power-report POWER_ODB=$(ECO_RESULTS)/6_final.odb POWER_SPEF=$(ECO_RESULTS)/6_final.spef || status=1; \
	$(MAKE) north-band || status=1; \
	$(MAKE) ir-hotspots || status=1; \
	exit $$status

clean:
	rm -rf build/*
