# Flat timing of the top with the lanes' own netlists and parasitics

FLAT_DIR := build/flat
FLAT_TOP_NETLIST ?= $(TOP_DIR)/final.v
FLAT_TOP_SPEF ?= $(TOP_DIR)/oleron_vpu.spef
FLAT_LANE_NETLIST ?= $(LANE_DIR)/final.v
FLAT_LANE_SPEF ?= $(LANE_DIR)/oleron_lane.spef
FLAT_MACRO_LIBS := $(foreach macro,$(LANE_MACROS),$(LIB_DIR)/$(macro).lib)
FLAT_FAST_MACRO_LIBS := $(foreach macro,$(LANE_MACROS),$(LIB_DIR)/$(macro).fast.lib)
# sessions at a time, 2 threads each
FLAT_JOBS ?= 6
FLAT_RUNS := $(foreach mode,func shift,$(foreach corner,slow fast typical,$(mode).$(corner)))
flat_env = FLAT_DIR=$(FLAT_DIR) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
  FLAT_LANE_NETLIST=$(FLAT_LANE_NETLIST) FLAT_LANE_SPEF=$(1) \
  MACRO_LIBS="$(FLAT_MACRO_LIBS)" FAST_MACRO_LIBS="$(FLAT_FAST_MACRO_LIBS)"

.PHONY: flat-timing test-flat-timing

# one session a mode and corner, all six side by side
flat-timing:
	mkdir -p $(FLAT_DIR)
	rm -f $(FLAT_DIR)/*.txt
	status=0; \
	for run in $(FLAT_RUNS); do \
	  while [ $$(jobs -rp | wc -l) -ge $(FLAT_JOBS) ]; do sleep 5; done; \
	  mode=$${run%.*}; corner=$${run#*.}; \
	  $(call flat_env,$(FLAT_LANE_SPEF)) FLAT_MODE=$$mode FLAT_CORNER=$$corner \
	    sta -no_init -no_splash -threads 2 -exit scripts/flat_timing.tcl > $(FLAT_DIR)/$$run.log 2>&1 & \
	done; \
	for job in $$(jobs -p); do wait $$job || status=1; done; \
	for run in $(FLAT_RUNS); do \
	  if [ -s $(FLAT_DIR)/$$run.txt ]; then cat $(FLAT_DIR)/$$run.txt; \
	  else echo "flat $$run did not finish, log $(FLAT_DIR)/$$run.log"; tail -n 5 $(FLAT_DIR)/$$run.log; status=1; fi; \
	done; \
	exit $$status

# A lane SPEF cut short must fail the run, and so must one that lacks a
# single loaded net inside the lane.
test-flat-timing:
	mkdir -p $(FLAT_DIR)/bad $(FLAT_DIR)/missing
	head -c 200000 $(FLAT_LANE_SPEF) > $(FLAT_DIR)/bad/oleron_lane.spef
	! $(call flat_env,$(FLAT_DIR)/bad/oleron_lane.spef) FLAT_DIR=$(FLAT_DIR)/bad FLAT_MODE=func \
	  FLAT_CORNER=slow sta -no_init -no_splash -threads 2 -exit scripts/flat_timing.tcl \
	  > $(FLAT_DIR)/bad/func.slow.log 2>&1
	tail -n 3 $(FLAT_DIR)/bad/func.slow.log
	awk '/^\*D_NET/ { block = $$0 ORS; inside = 1; loads = 0; port = 0; next } \
	  inside { block = block $$0 ORS; if (/^\*I [^ ]+ I /) loads = 1; if (/^\*P /) port = 1; \
	    if (/^\*END/) { if (!dropped && loads && !port) dropped = 1; else printf "%s", block; inside = 0 }; next } \
	  { print }' $(FLAT_LANE_SPEF) > $(FLAT_DIR)/missing/oleron_lane.spef
	! $(call flat_env,$(FLAT_DIR)/missing/oleron_lane.spef) FLAT_DIR=$(FLAT_DIR)/missing FLAT_MODE=func \
	  FLAT_CORNER=slow sta -no_init -no_splash -threads 2 -exit scripts/flat_timing.tcl \
	  > $(FLAT_DIR)/missing/func.slow.log 2>&1
	grep "FAIL (8 unannotated drivers" $(FLAT_DIR)/missing/func.slow.txt
	@echo "test-flat-timing: a truncated lane SPEF and a missing lane net fail the run"
