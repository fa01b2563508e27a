# Scan capture simulation

# Set SCAN_FAULT to chain, capture or clock to see the check fail
SCAN_FAULT ?=
SCAN_SEED ?= 1
SCAN_PATTERNS ?= 4

.PHONY: scan-capture-sim

# Load, capture and unload random patterns through every chain of a database
scan-capture-sim: sim-cells
	SIM_CELLS=$(SIM_CELLS) SCAN_FAULT=$(SCAN_FAULT) SCAN_SEED=$(SCAN_SEED) SCAN_PATTERNS=$(SCAN_PATTERNS) \
	  bash scripts/scan_capture_sim.sh $(SCAN_DESIGN)
