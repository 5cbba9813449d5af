# Clock insertion delays of one level and corner, included from the project's Makefile

CLOCK_LEVEL ?= top
CLOCK_CORNER ?= SS
CLOCK_THREADS ?= 2
CLOCK_DIR ?= build/clock
SIGNOFF_BUILD ?= build/signoff

# the level's database, sign-off SPEF, functional SDC and macro views at the corner
clock_select = $(if $(filter FF,$(CLOCK_CORNER)),$(3),$(if $(filter TT,$(CLOCK_CORNER)),$(2),$(1)))
CLOCK_LANE_MACRO_LIBS = $(foreach macro,$(LANE_MACROS),$(LIB_DIR)/$(macro)$(call clock_select,,,.fast).lib)
CLOCK_ODB = $(if $(filter lane,$(CLOCK_LEVEL)),$(LANE_DIR),$(TOP_DIR))/final.odb
CLOCK_DESIGN = $(if $(filter lane,$(CLOCK_LEVEL)),$(LANE_DESIGN),$(TOP_DESIGN))
CLOCK_SPEF = $(SIGNOFF_BUILD)/$(CLOCK_DESIGN)/parasitics/$(CLOCK_CORNER).spef
CLOCK_SDC = flow/$(CLOCK_LEVEL)/$(CLOCK_DESIGN).func.sdc
CLOCK_MACRO_LIBS = $(if $(filter lane,$(CLOCK_LEVEL)),$(CLOCK_LANE_MACRO_LIBS),\
  $(call clock_select,$(TOP_LANE_LIB),$(TOP_LANE_TYPICAL_LIB),$(TOP_LANE_FAST_LIB)))
clock_env = CLOCK_LEVEL=$(CLOCK_LEVEL) CLOCK_CORNER=$(CLOCK_CORNER) CLOCK_THREADS=$(CLOCK_THREADS) \
  CLOCK_ODB=$(CLOCK_ODB) CLOCK_SDC=$(CLOCK_SDC) CLOCK_LIBS="$(call corner_libs,$(CLOCK_CORNER)) $(CLOCK_MACRO_LIBS)"
CLOCK_OPENROAD = openroad -no_init -no_splash -threads $(CLOCK_THREADS) -exit

.PHONY: clock-table test-clock-table

# It reads the final database as it stands and has no stage as a
# prerequisite, so it never starts a build.
clock-table:
	mkdir -p $(CLOCK_DIR)
	$(clock_env) CLOCK_SPEF=$(CLOCK_SPEF) $(CLOCK_OPENROAD) scripts/clock_table.tcl 2>&1 \
	  | tee $(CLOCK_DIR)/$(CLOCK_LEVEL).$(CLOCK_CORNER).log
	grep -E "^(clock table|parasitics|register clock pins|$(CLOCK_LEVEL) registers|lane clock pins|lead|port registers|clock slew)" \
	  $(CLOCK_DIR)/$(CLOCK_LEVEL).$(CLOCK_CORNER).log > $(CLOCK_DIR)/$(CLOCK_LEVEL).$(CLOCK_CORNER).txt

# A missing SPEF, one cut short, one without a single loaded clock net and
# a session without the macro views must each stop before any figure is
# printed.
test-clock-table:
	mkdir -p $(CLOCK_DIR)/bad
	head -c 2000000 $(CLOCK_SPEF) > $(CLOCK_DIR)/bad/short.spef
	awk '/^\*D_NET/ { block = $$0 ORS; inside = 1; clock = 0; loads = 0; next } \
	  inside { block = block $$0 ORS; if (/^\*I [^ ]+ I /) loads++; if (/^\*I [^ ]+:(CLK|clk|rclk) I /) clock = 1; \
	    if (/^\*END/) { if (!dropped && clock && loads > 1) dropped = 1; else printf "%s", block; inside = 0 }; next } \
	  { print }' $(CLOCK_SPEF) > $(CLOCK_DIR)/bad/clock_net.spef
	@for spef in missing short clock_net; do \
	  if $(clock_env) CLOCK_SPEF=$(CLOCK_DIR)/bad/$$spef.spef $(CLOCK_OPENROAD) scripts/clock_table.tcl \
	      > $(CLOCK_DIR)/bad/$$spef.log 2>&1; then \
	    echo "test-clock-table: the session with $$spef.spef finished"; exit 1; \
	  fi; \
	  if grep -q "registers:" $(CLOCK_DIR)/bad/$$spef.log; then \
	    echo "test-clock-table: the session with $$spef.spef printed figures"; exit 1; \
	  fi; \
	  echo "$$spef.spef: $$(grep -m 1 '^Error' $(CLOCK_DIR)/bad/$$spef.log)"; \
	done
	@! $(clock_env) CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_LIBS="$(call corner_libs,$(CLOCK_CORNER))" \
	  $(CLOCK_OPENROAD) scripts/clock_table.tcl > $(CLOCK_DIR)/bad/views.log 2>&1
	@! grep -q "registers:" $(CLOCK_DIR)/bad/views.log
	@echo "no macro views: $$(grep -m 1 '^Error' $(CLOCK_DIR)/bad/views.log)"
