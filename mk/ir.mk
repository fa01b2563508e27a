# Static IR hot spots and the IR map of the placed design

IR_DIR ?= build/signoff/vrob/ir
IR_ODB ?= $(ECO_RESULTS)/6_final.odb
IR_POWER ?= $(wildcard $(dir $(patsubst %/,%,$(IR_DIR)))power/instances.tsv)
IR_HOTSPOTS ?= build/signoff/vrob_ir_hotspots.txt

IR_PLACED_ODB ?= $(FLOW_RESULTS)/3_place.odb
IR_PLACED_DIR ?= build/ir_placed
IR_PLACED_OUT ?= $(IR_PLACED_DIR)/signoff
IR_PLACED_PNG ?= $(IR_PLACED_DIR)/vrob_placed_ir.png

.PHONY: ir-hotspots ir-hotspots-test ir-placed

# List each rail's worst node and hot spots, with the cells in them; without the sign-off's per-instance power the
# cells are ranked by drive and load
ir-hotspots:
	python3 scripts/ir_hotspots.py --ir $(IR_DIR) --odb $(IR_ODB) --config signoff/vrob.toml --die $(IR_DIE) \
		$(if $(IR_POWER),--power $(IR_POWER)) --out $(IR_HOTSPOTS)

# Estimate the drop of the placed database with the routed design's instance power, then draw its map.
# The sign-off's ir check cannot judge a placed design, since its power needs routed parasitics.
ir-placed:
	@test -f $(IR_PLACED_ODB) || { echo "ir-placed: FAIL, no $(IR_PLACED_ODB); run make place first"; exit 1; }
	@test -f "$(IR_POWER)" || { echo "ir-placed: FAIL, no instance power beside $(IR_DIR); run make signoff first"; exit 1; }
	mkdir -p $(IR_PLACED_DIR)
	IR_PLACED_ODB=$(IR_PLACED_ODB) IR_POWER=$(IR_POWER) IR_LIMITS=signoff/vrob.limits.toml \
		IR_PLACED_OUT=$(IR_PLACED_OUT) VROB_FLOW=flow \
		FLOW_HOME=$(FLOW_HOME) openroad -no_init -exit scripts/ir_placed.tcl 2>&1 | tee $(IR_PLACED_DIR)/ir_placed.log; \
		test $${PIPESTATUS[0]} -eq 0
	python3 scripts/ir_map.py --ir $(IR_PLACED_OUT) --config signoff/vrob.toml --die $(IR_DIE) --out $(IR_PLACED_PNG)

# Check the hot-spot rule on a small made-up map, and that a damaged voltage file stops the run
ir-hotspots-test:
	python3 scripts/ir_hotspots.py --self-test
