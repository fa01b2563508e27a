# Static IR hot spots and the IR map of the placed design

IR_DIR ?= build/signoff/vrob/ir
IR_ODB ?= $(ECO_RESULTS)/6_final.odb
IR_POWER ?= $(wildcard $(dir $(patsubst %/,%,$(IR_DIR)))power/instances.tsv)
IR_HOTSPOTS ?= build/signoff/vrob_ir_hotspots.txt

IR_PLACED_ODB ?= $(FLOW_RESULTS)/3_place.odb
IR_PLACED_DIR ?= build/ir_placed
IR_PLACED_OUT ?= $(IR_PLACED_DIR)/signoff
IR_PLACED_PNG ?= $(IR_PLACED_DIR)/vrob_placed_ir.png
IR_MACRO_SCALE ?= 1

.PHONY: ir-hotspots ir-hotspots-test ir-placed ir-scaled ir-try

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
	IR_PLACED_ODB=$(IR_PLACED_ODB) IR_POWER=$(IR_POWER) IR_LIMITS=signoff/vrob.limits.toml IR_CONFIG=signoff/vrob.toml \
		IR_PLACED_OUT=$(IR_PLACED_OUT) IR_MACRO_SCALE=$(IR_MACRO_SCALE) \
		FLOW_HOME=$(FLOW_HOME) openroad -no_init -exit scripts/ir_placed.tcl 2>&1 | tee $(IR_PLACED_DIR)/ir_placed.log; \
		test $${PIPESTATUS[0]} -eq 0
	python3 scripts/ir_map.py --ir $(IR_PLACED_OUT) --config signoff/vrob.toml --die $(IR_DIE) --out $(IR_PLACED_PNG)

IR_SCALED_ODB ?= $(ECO_RESULTS)/6_final.odb
IR_SCALED_POWER ?= $(IR_POWER)
IR_SCALED_DIR ?= build/ir_scaled/scale_$(IR_MACRO_SCALE)

# Solve a routed database with the macro estimates times IR_MACRO_SCALE, and list the current through the vias of
# the macro grid. The cells keep the power of the given workload run.
ir-scaled:
	@test -f $(IR_SCALED_ODB) || { echo "ir-scaled: FAIL, no $(IR_SCALED_ODB)"; exit 1; }
	@test -f "$(IR_SCALED_POWER)" || { echo "ir-scaled: FAIL, no instance power file '$(IR_SCALED_POWER)'"; exit 1; }
	mkdir -p $(IR_SCALED_DIR)
	IR_PLACED_ODB=$(IR_SCALED_ODB) IR_POWER=$(IR_SCALED_POWER) IR_LIMITS=signoff/vrob.limits.toml IR_CONFIG=signoff/vrob.toml \
		IR_PLACED_OUT=$(IR_SCALED_DIR) IR_MACRO_SCALE=$(IR_MACRO_SCALE) IR_EM=1 \
		FLOW_HOME=$(FLOW_HOME) openroad -no_init -threads 2 -exit scripts/ir_placed.tcl 2>&1 | tee $(IR_SCALED_DIR)/ir_scaled.log; \
		test $${PIPESTATUS[0]} -eq 0 || { echo "ir-scaled: FAIL, see $(IR_SCALED_DIR)/ir_scaled.log"; exit 1; }
	python3 scripts/ir_map.py --ir $(IR_SCALED_DIR) --config signoff/vrob.toml --die $(IR_DIE) \
		--out $(IR_SCALED_DIR)/vrob_ir_scaled.png

IR_TRY_ODB ?= $(ECO_RESULTS)/6_final.odb
IR_TRY_NAME ?= variant
IR_TRY_DIR ?= build/ir_try/$(IR_TRY_NAME)

# Rebuild the grid of a routed database as IR_TRY_MESH and IR_TRY_M7_OFFSETS give, then run the ir check on it
ir-try: macro-libs
	@test -f $(IR_TRY_ODB) || { echo "ir-try: FAIL, no $(IR_TRY_ODB)"; exit 1; }
	mkdir -p $(IR_TRY_DIR)
	IR_TRY_ODB=$(IR_TRY_ODB) IR_TRY_OUT=$(IR_TRY_DIR) IR_TRY_MESH="$(IR_TRY_MESH)" IR_TRY_M7_OFFSETS="$(IR_TRY_M7_OFFSETS)" \
		VROB_FLOW=flow openroad -no_init -exit scripts/ir_try.tcl > $(IR_TRY_DIR)/ir_try.log 2>&1 \
		|| { tail -n 5 $(IR_TRY_DIR)/ir_try.log; echo "ir-try: FAIL, see $(IR_TRY_DIR)/ir_try.log"; exit 1; }
	grep '^ir_try:' $(IR_TRY_DIR)/ir_try.log
	python3 scripts/ir_try.py --config signoff/vrob.toml --odb $(IR_TRY_DIR)/6_final.odb \
		--sources $(IR_TRY_DIR)/bump_sources.toml --out $(IR_TRY_DIR)/vrob.toml
	signoff run $(IR_TRY_DIR)/vrob.toml --only ir -j 2 --out $(IR_TRY_DIR)/signoff
	grep -H 'Percentage drop' $(IR_TRY_DIR)/signoff/ir/VDD.log $(IR_TRY_DIR)/signoff/ir/VSS.log

# Check the hot-spot rule on a small made-up map, and that a damaged voltage file stops the run
ir-hotspots-test:
	python3 scripts/ir_hotspots.py --self-test
