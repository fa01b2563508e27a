# North band report

NORTH_BAND_DIR ?= build/reports
NORTH_BAND_WORK = $(NORTH_BAND_DIR)/north_band
NORTH_BAND_ROUTE_ODB ?= $(FLOW_RESULTS)/5_1_grt.odb
NORTH_BAND_ROUTE_LOG ?= $(FLOW_LOGS)/5_1_grt.log
NORTH_BAND_FINAL_ODB ?= $(FINAL_RESULTS)/6_final.odb
NORTH_BAND_SIGNOFF ?= build/signoff/vrob
# VDD of the typical corner, at which the sign-off measures power and IR drop
NORTH_BAND_SUPPLY ?= 0.70
NORTH_BAND_RUN ?=

# Leave NORTH_BAND_BOX empty to take the band from the floorplan, or give it as "left bottom right top" in um
NORTH_BAND_BOX ?=

NORTH_BAND_HALO = $(shell awk '/^export MACRO_ROWS_HALO_Y/ { print $$4 }' flow/config.mk)
NORTH_BAND_SIGNAL_LAYERS = $(shell awk '/^export (MIN|MAX)_ROUTING_LAYER/ { sub("M", "", $$4); bound[$$2] = $$4 } \
	END { for (layer = bound["MIN_ROUTING_LAYER"]; layer <= bound["MAX_ROUTING_LAYER"]; layer++) printf "M%d ", layer }' flow/config.mk)
NORTH_BAND_GRID_LAYERS = $(NORTH_BAND_SIGNAL_LAYERS) M8 M9
NORTH_BAND_ENV = TMPDIR=/tmp NORTH_BAND_WORK=$(NORTH_BAND_WORK) NORTH_BAND_HALO=$(NORTH_BAND_HALO) NORTH_BAND_BOX='$(NORTH_BAND_BOX)'

.PHONY: north-band

# Survey the band on the global route and on the final database, one session each, then write the tables.
# A survey that fails leaves its tables out, and the report then names them and fails too.
north-band:
	@test -n "$(NORTH_BAND_HALO)" || { echo "north_band: FAIL, no MACRO_ROWS_HALO_Y in flow/config.mk"; exit 1; }
	@test -n "$(NORTH_BAND_SIGNAL_LAYERS)" || { echo "north_band: FAIL, no routing layers in flow/config.mk"; exit 1; }
	@rm -rf $(NORTH_BAND_WORK)
	@mkdir -p $(NORTH_BAND_WORK)
	@status=0; \
	for part in route final; do \
	  if [ $$part = route ]; then odb=$(NORTH_BAND_ROUTE_ODB); else odb=$(NORTH_BAND_FINAL_ODB); fi; \
	  echo "north_band: $$part survey, log in $(NORTH_BAND_WORK)/$$part.log"; \
	  $(NORTH_BAND_ENV) NORTH_BAND_PART=$$part NORTH_BAND_ODB=$$odb \
	    openroad -no_init -exit -threads 2 scripts/north_band.tcl > $(NORTH_BAND_WORK)/$$part.log 2>&1; \
	  result=$$?; \
	  grep '^north_band:' $(NORTH_BAND_WORK)/$$part.log; \
	  if [ $$result -ne 0 ]; then echo "north_band: FAIL, openroad stopped with status $$result in the $$part survey"; status=1; \
	  elif grep '^\[ERROR' $(NORTH_BAND_WORK)/$$part.log; then echo "north_band: FAIL, OpenROAD errors in the $$part survey"; status=1; fi; \
	done; \
	python3 scripts/north_band.py --work $(NORTH_BAND_WORK) --signoff $(NORTH_BAND_SIGNOFF) --config signoff/vrob.toml \
	  --route-log $(NORTH_BAND_ROUTE_LOG) --supply $(NORTH_BAND_SUPPLY) --run '$(NORTH_BAND_RUN)' \
	  --signal-layers $(NORTH_BAND_SIGNAL_LAYERS) --grid-layers $(NORTH_BAND_GRID_LAYERS) \
	  --out $(NORTH_BAND_DIR)/north_band.txt || status=1; \
	exit $$status
