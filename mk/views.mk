# Hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF, SDC

VIEW_DIR ?= $(CURDIR)/build/views
VIEW_RESULTS ?= $(FINAL_RESULTS)
VIEW_ENV = TMPDIR=/tmp VROB_HOME=$(CURDIR) VIEW_ODB=$(VIEW_RESULTS)/6_final.odb VIEW_SPEF=$(VIEW_RESULTS)/6_final.spef VIEW_DIR=$(VIEW_DIR)

.PHONY: views

# Write each corner's timing model in a session of its own
views:
	@test -f $(VIEW_RESULTS)/6_final.gds || { echo "views: no $(VIEW_RESULTS)/6_final.gds; run make finish first"; exit 1; }
	$(VIEW_ENV) VIEW_CORNER=slow openroad -no_init -exit -threads 4 scripts/write_views.tcl
	$(VIEW_ENV) VIEW_CORNER=typical openroad -no_init -exit -threads 4 scripts/write_views.tcl
	$(VIEW_ENV) VIEW_CORNER=fast openroad -no_init -exit -threads 4 scripts/write_views.tcl
	cp $(VIEW_RESULTS)/6_final.gds $(VIEW_DIR)/vrob.gds
	@ls -l $(VIEW_DIR)
