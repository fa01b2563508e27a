# Hand-off views

VIEW_DIR ?= $(CURDIR)/build/views
VIEW_WORK ?= $(CURDIR)/build/views_work
VIEW_RESULTS ?= $(FINAL_RESULTS)
VIEW_THREADS ?= 4
VIEW_CORNERS = slow typical fast
VIEW_MODES = func shift
VIEW_FILES = vrob.lef $(VIEW_CORNERS:%=vrob_%.lib) vrob.v $(VIEW_MODES:%=vrob_%.sdc) vrob_pins.txt vrob_scan_chains.txt vrob_clocks.txt
VIEW_ENV = TMPDIR=/tmp VROB_HOME=$(CURDIR) FLOW_HOME=$(FLOW_HOME) VIEW_ODB=$(VIEW_RESULTS)/6_final.odb \
	VIEW_SPEF=$(VIEW_RESULTS)/6_final.spef VIEW_DIR=$(VIEW_DIR) VIEW_WORK=$(VIEW_WORK)
VIEW_OPENROAD = openroad -no_init -exit -threads $(VIEW_THREADS)

.PHONY: views

# Write each corner's timing model and clock table in a session of its own
views:
	@for file in 6_final.odb 6_final.spef 6_final.gds; do \
	  test -f $(VIEW_RESULTS)/$$file || { echo "views: no $(VIEW_RESULTS)/$$file; run make finish first"; exit 1; }; \
	done
	rm -rf $(VIEW_WORK)
	rm -f $(addprefix $(VIEW_DIR)/,$(VIEW_FILES) vrob.gds vrob.spef)
	mkdir -p $(VIEW_DIR) $(VIEW_WORK)
	@for corner in $(VIEW_CORNERS); do \
	  echo "views: $$corner corner, log in $(VIEW_WORK)/$$corner.log"; \
	  $(VIEW_ENV) VIEW_CORNER=$$corner $(VIEW_OPENROAD) scripts/write_views.tcl > $(VIEW_WORK)/$$corner.log 2>&1; \
	  status=$$?; \
	  grep '^views:' $(VIEW_WORK)/$$corner.log; \
	  test $$status -eq 0 || { echo "views: FAIL, openroad stopped with status $$status at the $$corner corner"; exit 1; }; \
	  ! grep '^\[ERROR' $(VIEW_WORK)/$$corner.log || { echo "views: FAIL, OpenROAD errors at the $$corner corner"; exit 1; }; \
	done

# Resolve both modes' constraints on the final layout
	@for mode in $(VIEW_MODES); do \
	  echo "views: $$mode constraints, log in $(VIEW_WORK)/sdc_$$mode.log"; \
	  $(VIEW_ENV) VIEW_MODE=$$mode $(VIEW_OPENROAD) scripts/views_sdc.tcl > $(VIEW_WORK)/sdc_$$mode.log 2>&1; \
	  status=$$?; \
	  grep '^views:' $(VIEW_WORK)/sdc_$$mode.log; \
	  test $$status -eq 0 || { echo "views: FAIL, openroad stopped with status $$status on the $$mode constraints"; exit 1; }; \
	  ! grep '^\[ERROR' $(VIEW_WORK)/sdc_$$mode.log || { echo "views: FAIL, OpenROAD errors on the $$mode constraints"; exit 1; }; \
	done

# Gather the clock tables of the corners
	{ echo "# VROB clock insertion delay, written by make views (scripts/write_views.tcl)"; \
	  echo "# Latency from the clock port, driven by BUFx4_ASAP7_75t_L, to the rising edge at each register and macro clock"; \
	  echo "# pin, in the functional mode with propagated clocks and the SPEF of the final layout. Each figure lies midway"; \
	  echo "# between the early and late arrival of the derated analysis."; \
	  cat $(VIEW_CORNERS:%=$(VIEW_WORK)/clocks_%.txt); } > $(VIEW_DIR)/vrob_clocks.txt
	cp $(VIEW_RESULTS)/6_final.gds $(VIEW_DIR)/vrob.gds
	cp $(VIEW_RESULTS)/6_final.spef $(VIEW_DIR)/vrob.spef
	@echo "views: vrob.gds and vrob.spef are copied for the hand-off but are too large to commit"

# Check that every view was written
	@for file in $(VIEW_FILES); do \
	  test -s $(VIEW_DIR)/$$file || { echo "views: FAIL, $(VIEW_DIR)/$$file is missing or empty"; exit 1; }; \
	  printf 'views: %10d bytes  %s\n' $$(stat -c %s $(VIEW_DIR)/$$file) $$file; \
	done
