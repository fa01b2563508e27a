# VROB build and sign-off

SHELL := /bin/bash
export TMPDIR ?= /tmp
NUM_CORES ?= 8

.PHONY: all test bench early signoff clean

all: test

include $(wildcard mk/*.mk)

# Run the landing checks: lock, design and bench rules, mutants, flow to global placement
test:
	bash scripts/ci_checks.sh

# Run the testbench alone through the sign-off tool
bench:
	signoff run signoff/vrob.toml --only lock,design,bench --out build/signoff/bench

# Rebuild from a clean checkout to GDS, then run the sign-off and the project's own checks
signoff:
	$(MAKE) flow-clean
	$(MAKE) finish NUM_CORES=$(NUM_CORES)
	status=0; \
	signoff run signoff/vrob.toml -j $(NUM_CORES) || status=1; \
	$(MAKE) check-floorplan || status=1; \
	$(MAKE) check-clock-tree || status=1; \
	$(MAKE) scan-shift-sim || status=1; \
	$(MAKE) fourstate-sim || status=1; \
	exit $$status

clean:
	rm -rf build/*
