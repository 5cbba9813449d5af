# oleron_vpu stages, included from the project's Makefile

include flow/top/config.mk

$(TOP_DIR)/%: export DESIGN := $(TOP_DESIGN)
$(TOP_DIR)/%: export STAGE_DIR := $(TOP_DIR)
$(TOP_DIR)/%: export MACROS := $(TOP_MACROS)
$(TOP_DIR)/%: export MACRO_LEFS := $(TOP_LANE_LEF)
$(TOP_DIR)/%: export MACRO_LIBS := $(TOP_LANE_LIB)
$(TOP_DIR)/%: export FAST_MACRO_LIBS := $(TOP_LANE_FAST_LIB)
$(TOP_DIR)/%: export NETLIST := $(TOP_DIR)/synth.v
$(TOP_DIR)/%: export FLOW_SDC := $(TOP_FLOW_SDC)
$(TOP_DIR)/%: export VERILOG_FILES := $(TOP_VERILOG_FILES)
$(TOP_DIR)/%: export CLOCK_PERIOD_PS := $(TOP_CLOCK_PERIOD_PS)
$(TOP_DIR)/%: export TOP_PARAMS :=
$(TOP_DIR)/%: export MAX_ROUTING_LAYER := $(TOP_MAX_ROUTING_LAYER)
export TOP_CHANNEL_LIMIT TOP_STRIP_UTILIZATION TOP_MAX_ASPECT TOP_MARGIN_X TOP_MARGIN_Y TOP_LANE_HALO TOP_PINS \
  TOP_BUMP_PITCH TOP_BUMP_PAD TOP_PLACE_DENSITY

.PHONY: top top-synth top-floorplan top-pdn top-place top-timing top-cts check-top-floorplan \
  clean-top

top: top-place
top-synth: $(TOP_DIR)/synth.v
top-floorplan: $(TOP_DIR)/floorplan.odb
top-pdn: $(TOP_DIR)/pdn.odb
top-place: $(TOP_DIR)/place.odb

$(TOP_DIR)/synth.v: $(TOP_VERILOG_FILES) $(TOP_LANE_LIB) flow/common/synth.tcl $(PLATFORM_STAMP)
	mkdir -p $(TOP_DIR)
	yosys -c flow/common/synth.tcl -l $(TOP_DIR)/synth.log > /dev/null
	@tail -n 3 $(TOP_DIR)/synth_stat.txt

$(TOP_DIR)/floorplan.odb: $(TOP_DIR)/synth.v $(TOP_LANE_LEF) $(TOP_FLOW_SDC) $(TOP_PINS) \
    flow/top/config.mk flow/top/floorplan.tcl flow/top/pins.tcl $(COMMON_TCL)
	$(OPENROAD) flow/top/floorplan.tcl 2>&1 | grep -v PPL-0070 | tee $(TOP_DIR)/floorplan.log

$(TOP_DIR)/pdn.odb: $(TOP_DIR)/floorplan.odb flow/top/config.mk flow/top/pdn.tcl
	$(OPENROAD) flow/top/pdn.tcl 2>&1 | tee $(TOP_DIR)/pdn.log

$(TOP_DIR)/global_place.odb: $(TOP_DIR)/pdn.odb flow/top/place.tcl flow/top/scan_stitch.tcl
	$(OPENROAD) flow/top/place.tcl 2>&1 | tee $(TOP_DIR)/global_place.log

$(TOP_DIR)/place.odb: $(TOP_DIR)/global_place.odb flow/top/resize.tcl
	$(OPENROAD) flow/top/resize.tcl 2>&1 | tee $(TOP_DIR)/place.log

# floorplan and scan targets on the placed top
check-top-floorplan: $(TOP_DIR)/place.odb
	CHECK_ODB=$(TOP_DIR)/place.odb $(OPENROAD) tests/floorplan/top_check.tcl

clean-top:
	rm -rf $(TOP_DIR)

# placed timing in each sign-off mode
top-timing: $(TOP_DIR)/timing_func.txt $(TOP_DIR)/timing_shift.txt

$(TOP_DIR)/timing_%.txt: $(TOP_DIR)/place.odb flow/top/timing.tcl flow/top/oleron_vpu.%.sdc
	TIMING_MODE=$* $(OPENROAD) flow/top/timing.tcl 2>&1 | tee $(TOP_DIR)/timing_$*.log

# clock tree and repair
top-cts: $(TOP_DIR)/cts.odb

$(TOP_DIR)/cts.odb: $(TOP_DIR)/place.odb flow/top/cts.tcl
	$(OPENROAD) flow/top/cts.tcl 2>&1 | tee $(TOP_DIR)/cts.log

# interim lane views from the placed lane, for top synthesis and early checks
LANE_PLACED_VIEWS := $(FLOW_BUILD)/lane/placed
top-lane-views: $(LANE_PLACED_VIEWS)/oleron_lane.slow.lib

$(LANE_PLACED_VIEWS)/oleron_lane.slow.lib: $(FLOW_BUILD)/lane/place.odb flow/top/lane_views.tcl
	mkdir -p $(LANE_PLACED_VIEWS)
	for corner in fast typical slow; do \
	  LANE_VIEW_ODB=$< LANE_VIEW_DIR=$(LANE_PLACED_VIEWS) LANE_VIEW_CORNER=$$corner \
	    $(OPENROAD) flow/top/lane_views.tcl > $(LANE_PLACED_VIEWS)/$$corner.log 2>&1 || exit 1; \
	done
	ls $(LANE_PLACED_VIEWS)/oleron_lane.lef $(LANE_PLACED_VIEWS)/oleron_lane.fast.lib \
	  $(LANE_PLACED_VIEWS)/oleron_lane.typical.lib $@
