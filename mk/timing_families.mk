# Setup path families

FAMILY_SIGNOFF ?= build/signoff/vrob
FAMILY_CORNER ?= SS
FAMILY_PERIOD_PS ?= 1000
FAMILY_ODB ?= $(FAMILY_SIGNOFF)/layout/final.odb
FAMILY_SPEF ?= $(FAMILY_SIGNOFF)/parasitics/$(FAMILY_CORNER).spef
FAMILY_LIBERTY ?= $(FAMILY_SIGNOFF)/liberty
FAMILY_SDC ?= flow/vrob_func.sdc
FAMILY_MACRO_LIBS ?= $(MACRO_NAMES:%=build/macros/%.lib)
FAMILY_OUT ?= build/reports
FAMILY_THREADS ?= 4
FAMILY_COUNT ?= 5
FAMILY_LARGEST ?= 3
FAMILY_STEM = $(FAMILY_OUT)/timing_families_$(FAMILY_CORNER)_$(FAMILY_PERIOD_PS)

.PHONY: timing-families

# Time the routed database with core_clk at FAMILY_PERIOD_PS as the sign-off would, then group the failing paths
# FAMILY_SIGNOFF is a sign-off folder that holds the exported layout, the extracted parasitics and the Liberty copies.
timing-families: macro-libs
	@test -f "$(FAMILY_ODB)" || { echo "timing-families: FAIL, no database $(FAMILY_ODB)"; exit 1; }
	@test -f "$(FAMILY_SPEF)" || { echo "timing-families: FAIL, no parasitics $(FAMILY_SPEF)"; exit 1; }
	@test -d "$(FAMILY_LIBERTY)" || { echo "timing-families: FAIL, no Liberty copies in $(FAMILY_LIBERTY)"; exit 1; }
	@mkdir -p $(FAMILY_OUT)
	rm -f $(FAMILY_STEM).* $(FAMILY_STEM)_worst_paths.txt
	set -o pipefail; FAMILY_ODB=$(FAMILY_ODB) FAMILY_SPEF=$(FAMILY_SPEF) FAMILY_LIBERTY=$(abspath $(FAMILY_LIBERTY)) \
		FAMILY_SDC=$(FAMILY_SDC) FAMILY_CORNER=$(FAMILY_CORNER) FAMILY_PERIOD_PS=$(FAMILY_PERIOD_PS) \
		FAMILY_MACRO_LIBS='$(FAMILY_MACRO_LIBS)' FAMILY_UNITS=scripts/power_report.tcl FAMILY_STEM=$(FAMILY_STEM) \
		FLOW_HOME=$(FLOW_HOME) \
		openroad -no_init -exit -threads $(FAMILY_THREADS) scripts/timing_families.tcl 2>&1 | tee $(FAMILY_STEM).log
	@! grep -q '^\[ERROR\|^Error' $(FAMILY_STEM).log || { echo "timing-families: FAIL, OpenROAD errors in $(FAMILY_STEM).log"; exit 1; }
	$(PYTHON) scripts/timing_families.py --endpoints $(FAMILY_STEM).endpoints.tsv --paths $(FAMILY_STEM).paths.rpt \
		--families $(FAMILY_COUNT) --largest $(FAMILY_LARGEST) --out $(FAMILY_STEM).txt --worst $(FAMILY_STEM)_worst_paths.txt
