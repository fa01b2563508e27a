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

clean:
	rm -rf build/*
