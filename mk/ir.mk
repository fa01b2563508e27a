# Static IR hot spots and the IR map of the placed design

IR_DIR ?= build/signoff/vrob/ir
IR_ODB ?= $(ECO_RESULTS)/6_final.odb
IR_POWER ?= $(wildcard $(dir $(patsubst %/,%,$(IR_DIR)))power/instances.tsv)
IR_HOTSPOTS ?= build/signoff/vrob_ir_hotspots.txt

IR_PLACED_ODB ?= $(FLOW_RESULTS)/3_place.odb
IR_PLACED_DIR ?= build/ir_placed
IR_PLACED_OUT ?= $(IR_PLACED_DIR)/signoff
IR_PLACED_PNG ?= $(IR_PLACED_DIR)/vrob_placed_ir.png
IR_PLACED_CORES ?= 2

.PHONY: ir-hotspots ir-hotspots-test ir-placed

# List each rail's worst node and hot spots, with the cells in them; without the sign-off's per-instance power the
# cells are ranked by drive and load
ir-hotspots:
	python3 scripts/ir_hotspots.py --ir $(IR_DIR) --odb $(IR_ODB) --config signoff/vrob.toml --die $(IR_DIE) \
		$(if $(IR_POWER),--power $(IR_POWER)) --out $(IR_HOTSPOTS)

# Run the sign-off's ir check on the placed database from a copy of the configuration, then draw its map.
# The copy names the database and netlist by links under build, so that it holds no absolute path.
ir-placed: macro-libs
	@test -f $(IR_PLACED_ODB) || { echo "ir-placed: FAIL, no $(IR_PLACED_ODB); run make place first"; exit 1; }
	@test -f $(dir $(IR_PLACED_ODB))1_2_yosys.v || { echo "ir-placed: FAIL, no 1_2_yosys.v beside $(IR_PLACED_ODB)"; exit 1; }
	mkdir -p $(IR_PLACED_DIR)
	ln -sfn $(abspath $(IR_PLACED_ODB)) $(IR_PLACED_DIR)/3_place.odb
	ln -sfn $(abspath $(dir $(IR_PLACED_ODB))1_2_yosys.v) $(IR_PLACED_DIR)/1_2_yosys.v
	python3 scripts/ir_placed.py --config signoff/vrob.toml --odb $(IR_PLACED_DIR)/3_place.odb \
		--synth $(IR_PLACED_DIR)/1_2_yosys.v --out $(IR_PLACED_DIR)/vrob.toml
	signoff run $(IR_PLACED_DIR)/vrob.toml --only ir -j $(IR_PLACED_CORES) --out $(IR_PLACED_OUT)
	python3 scripts/ir_map.py --ir $(IR_PLACED_OUT)/ir --config $(IR_PLACED_DIR)/vrob.toml --die $(IR_DIE) --out $(IR_PLACED_PNG)

# Check the hot-spot rule on a small made-up map, and that a damaged voltage file stops the run
ir-hotspots-test:
	python3 scripts/ir_hotspots.py --self-test
