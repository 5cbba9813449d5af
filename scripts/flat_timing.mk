# Flat timing of the top with the lanes' own netlists and parasitics

FLAT_DIR := build/flat
FLAT_TOP_NETLIST ?= $(TOP_DIR)/final.v
FLAT_TOP_SPEF ?= $(TOP_DIR)/oleron_vpu.spef
FLAT_LANE_NETLIST ?= $(LANE_DIR)/final.v
FLAT_LANE_SPEF ?= $(LANE_DIR)/oleron_lane.spef
FLAT_RUNS := $(foreach mode,func shift,$(foreach corner,slow fast typical,$(mode).$(corner)))
flat_env = FLAT_DIR=$(FLAT_DIR) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
  FLAT_LANE_NETLIST=$(FLAT_LANE_NETLIST) FLAT_LANE_SPEF=$(1) MACROS=$(LANE_MACROS)

.PHONY: flat-timing test-flat-timing

# one session a mode and corner, all six side by side
flat-timing:
	mkdir -p $(FLAT_DIR)
	rm -f $(FLAT_DIR)/*.txt
	status=0; \
	for run in $(FLAT_RUNS); do \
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

# A lane SPEF cut short must fail the run.
test-flat-timing:
	mkdir -p $(FLAT_DIR)/bad
	head -c 200000 $(FLAT_LANE_SPEF) > $(FLAT_DIR)/bad/oleron_lane.spef
	! $(call flat_env,$(FLAT_DIR)/bad/oleron_lane.spef) FLAT_DIR=$(FLAT_DIR)/bad FLAT_MODE=func \
	  FLAT_CORNER=slow sta -no_init -no_splash -threads 2 -exit scripts/flat_timing.tcl \
	  > $(FLAT_DIR)/bad/func.slow.log 2>&1
	tail -n 3 $(FLAT_DIR)/bad/func.slow.log
	@echo "test-flat-timing: a truncated lane SPEF fails the run"
