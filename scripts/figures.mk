# Design figures, included from the project's Makefile

FIGURES_LANE_ODB ?= $(FLOW_BUILD)/lane/final.odb
FIGURES_TOP_ODB ?= $(or $(TOP_DIR),build/flowtop/top)/final.odb
FIGURES_DIR ?= build/figures
FIGURES_OPENROAD = openroad -no_init -no_splash -threads 3 -exit

.PHONY: figures figures-lane test-figures

# SLVT share of the lane alone
figures-lane:
	FIGURES_LANE_ODB=$(FIGURES_LANE_ODB) FIGURES_TOP_ODB= $(FIGURES_OPENROAD) scripts/figures.tcl

# SLVT share of each level and of the whole design
figures:
	FIGURES_LANE_ODB=$(FIGURES_LANE_ODB) FIGURES_TOP_ODB=$(FIGURES_TOP_ODB) \
	  $(FIGURES_OPENROAD) scripts/figures.tcl

# The count must fail on the lane with its LVT cells swapped to SLVT.
test-figures:
	@mkdir -p $(FIGURES_DIR)
	@if FIGURES_BAD=slvt FIGURES_LANE_ODB=$(FIGURES_LANE_ODB) FIGURES_TOP_ODB= \
	    $(FIGURES_OPENROAD) scripts/figures.tcl > $(FIGURES_DIR)/bad.log 2>&1; then \
	  cat $(FIGURES_DIR)/bad.log; echo "test-figures: the SLVT-heavy lane passed"; exit 1; \
	fi
	@grep -q "^FAIL  lane .*: SLVT" $(FIGURES_DIR)/bad.log \
	  || { cat $(FIGURES_DIR)/bad.log; echo "test-figures: failed for another reason"; exit 1; }
	@echo "test-figures: $$(grep -m 1 '^FAIL' $(FIGURES_DIR)/bad.log)"

# Picture of the routed top for the README. It reads the final DEFs and LEFs
# as they stand and has no stage as a prerequisite, so it never starts a build.
TOP_PICTURE ?= runs/top_final.png
.PHONY: top-picture
top-picture:
	PICTURE_DEF=$(or $(TOP_DIR),build/flowtop/top)/final.def PICTURE_LANE_DEF=$(LANE_DIR)/final.def \
	  PICTURE_LEFS="$(TECH_LEF) $(SC_LEFS) $(TOP_LANE_LEF) $(foreach macro,$(LANE_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)" \
	  PICTURE_PNG=$(TOP_PICTURE) klayout -zz -r scripts/top_picture.py
