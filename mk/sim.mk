# Scan shift and four-state simulations

FLOW_HOME ?= /opt/orfs/flow
SIM_WORK := build/sim
SIM_CELLS := $(SIM_WORK)/cells/asap7_cells.v
ASAP7_CELL_MODELS := $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v))

# Design for the scan shift, by default the most advanced database of the flow
SCAN_DESIGN ?=

.PHONY: scan-shift-sim fourstate-sim sim-cells

# Kit cell models under the LVT and SLVT names
# The kit ships RVT models only, and the function is the same for every Vt.
# Each kit file repeats the same primitives, so only the first copy is kept.
# The scan flops get 20 ps from clock to QN, because the gated clocks reach
# their flops a few delta cycles after the ungated ones, and with no delay at
# all the shift would depend on the simulator's order of events.
$(SIM_CELLS): $(ASAP7_CELL_MODELS) mk/sim.mk
	@test -n "$(ASAP7_CELL_MODELS)" || { echo "sim: no ASAP7 cell models under $(FLOW_HOME)/platforms/asap7/verilog/stdcell"; exit 1; }
	@mkdir -p $(@D)
	@echo "sim: building the ASAP7 cell models in $@"
	@cat $(ASAP7_CELL_MODELS) \
	  | awk '/^primitive/ { skip = seen[$$2]++ } !skip { print } /^endprimitive/ { skip = 0 }' \
	  | sed -e 's/buf (QN, int_fwire_IQN);/buf #0.02 (QN, int_fwire_IQN);/' > $@.tmp
	@grep -q 'buf #0.02 (QN' $@.tmp || { echo "sim: the scan flop models have changed, no clock to QN delay set"; exit 1; }
	@sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $@.tmp > $@.new
	@sed -e '/^primitive/,/^endprimitive/d' -e 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $@.tmp >> $@.new
	@rm $@.tmp
	@mv $@.new $@

sim-cells: $(SIM_CELLS)

# Shift a pattern through every scan chain of a placed or routed design
scan-shift-sim: $(SIM_CELLS)
	SIM_CELLS=$(SIM_CELLS) FLOW_HOME=$(FLOW_HOME) bash scripts/scan_shift_sim.sh $(SCAN_DESIGN)

# Check the control outputs for X after both resets, on the RTL
fourstate-sim: $(SIM_CELLS)
	SIM_CELLS=$(SIM_CELLS) bash scripts/fourstate_sim.sh
