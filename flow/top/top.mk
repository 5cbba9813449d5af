# oleron_vpu stages, included from the project's Makefile

include flow/top/config.mk

# The top's stages take FLOW_THREADS (8), as the lane's do: the scripts set
# their thread count from it (flow/common/setup.tcl). Results repeat only at a
# fixed count.
TOP_OPENROAD = $(OPENROAD)
# detailed route and the ECO stage's passes, at their own pinned count (flow/top/config.mk)
TOP_ROUTE_OPENROAD = FLOW_THREADS=$(TOP_ROUTE_THREADS) openroad -no_init -no_splash -threads $(TOP_ROUTE_THREADS) -exit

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
$(TOP_DIR)/%: export KEEP_REGISTERS := 1
$(TOP_DIR)/%: export MAX_ROUTING_LAYER := $(TOP_MAX_ROUTING_LAYER)
export TOP_DIE TOP_LANE_EDGE_KEEPOUT TOP_SETUP_MARGIN TOP_HOLD_MARGIN TOP_LANE_CLOCK_LEAD TOP_PORT_CLOCK_WINDOW TOP_LAYER_ADJUSTMENT TOP_ROUTE_ITERATIONS TOP_ECO_SLEW_MARGIN TOP_ECO_HOLD_MARGIN TOP_ECO_PORT_HOLD_SHIFT TOP_ECO_SLEW_BUFFER TOP_ECO_SLEW_DRIVE TOP_ECO_SPLIT_SPAN TOP_ECO_VT_MARGIN TOP_FILL_CELLS TOP_CHANNEL_LIMIT TOP_STRIP_UTILIZATION TOP_MAX_ASPECT TOP_MARGIN_X TOP_MARGIN_Y TOP_LANE_HALO TOP_PINS \
  TOP_BUMP_PITCH TOP_BUMP_PAD TOP_PLACE_DENSITY TOP_LANE_REPEATER TOP_LANE_REPEATER_OFFSET

.PHONY: top top-synth top-floorplan top-pdn top-place top-timing top-cts top-global-route top-route \
  top-eco top-eco2 top-final top-gds top-views top-signoff top-final-image check-top-floorplan clean-top top-tcl

top: top-place
top-synth: $(TOP_DIR)/synth.v
top-floorplan: $(TOP_DIR)/floorplan.odb
top-pdn: $(TOP_DIR)/pdn.odb
top-place: $(TOP_DIR)/place.odb
top-cts: $(TOP_DIR)/cts.odb
top-global-route: $(TOP_DIR)/global_route.odb
top-route: $(TOP_DIR)/route.odb
top-eco: $(TOP_DIR)/eco.odb
top-eco2: $(TOP_DIR)/eco2.odb
top-final: $(TOP_DIR)/final.odb
top-gds: $(TOP_DIR)/final.gds

# Each stage renews its stamp from the stamp before it, the scripts and the
# settings, so that a stage reruns only when the content of an input changes.
$(TOP_DIR)/synth.sha: FORCE
	$(call stamp,$(TOP_VERILOG_FILES) $(TOP_LANE_LIB) flow/common/synth.tcl $(PLATFORM_STAMP),\
	  $(TOP_CLOCK_PERIOD_PS) $(VT_LIST) $(DONT_USE_CELLS))

$(TOP_DIR)/synth.v: $(PLATFORM_STAMP) $(TOP_DIR)/synth.sha
	yosys -c flow/common/synth.tcl -l $(TOP_DIR)/synth.log > /dev/null
	@tail -n 3 $(TOP_DIR)/synth_stat.txt

$(TOP_DIR)/floorplan.sha: FORCE
	$(call stamp,$(TOP_DIR)/synth.sha $(TOP_LANE_LEF) $(TOP_FLOW_SDC) $(TOP_PINS) $(COMMON_TCL) \
	  flow/top/floorplan.tcl flow/top/pins.tcl,\
	  $(TOP_DIE) $(TOP_CHANNEL_LIMIT) $(TOP_STRIP_UTILIZATION) $(TOP_MAX_ASPECT) $(TOP_MARGIN_X) $(TOP_MARGIN_Y) \
	  $(TOP_LANE_HALO))

$(TOP_DIR)/floorplan.odb: $(TOP_DIR)/synth.v $(TOP_DIR)/floorplan.sha
	$(TOP_OPENROAD) flow/top/floorplan.tcl 2>&1 | grep -v PPL-0070 | tee $(TOP_DIR)/floorplan.log

$(TOP_DIR)/pdn.sha: FORCE
	$(call stamp,$(TOP_DIR)/floorplan.sha flow/top/pdn.tcl flow/top/straps.tcl,\
	  $(TOP_BUMP_PITCH) $(TOP_BUMP_PAD) $(TOP_LANE_EDGE_KEEPOUT))

$(TOP_DIR)/pdn.odb: $(TOP_DIR)/floorplan.odb $(TOP_DIR)/pdn.sha
	$(TOP_OPENROAD) flow/top/pdn.tcl 2>&1 | tee $(TOP_DIR)/pdn.log

$(TOP_DIR)/global_place.sha: FORCE
	$(call stamp,$(TOP_DIR)/pdn.sha flow/top/place.tcl flow/top/scan_stitch.tcl,$(TOP_PLACE_DENSITY))

$(TOP_DIR)/global_place.odb: $(TOP_DIR)/pdn.odb $(TOP_DIR)/global_place.sha
	$(TOP_OPENROAD) flow/top/place.tcl 2>&1 | tee $(TOP_DIR)/global_place.log

$(TOP_DIR)/place.sha: FORCE
	$(call stamp,$(TOP_DIR)/global_place.sha flow/top/resize.tcl,$(TOP_LANE_REPEATER) $(TOP_LANE_REPEATER_OFFSET))

$(TOP_DIR)/place.odb: $(TOP_DIR)/global_place.odb $(TOP_DIR)/place.sha
	$(TOP_OPENROAD) flow/top/resize.tcl 2>&1 | tee $(TOP_DIR)/place.log

# The tree balances against the lanes' insertion delay, so it follows the
# content of their timing views.
$(TOP_DIR)/cts.sha: FORCE
	$(call stamp,$(TOP_DIR)/place.sha $(TOP_LANE_LIB) $(TOP_LANE_FAST_LIB) flow/top/cts.tcl \
	  flow/top/lane_clock.tcl flow/top/port_clock.tcl,$(TOP_SETUP_MARGIN) $(TOP_HOLD_MARGIN) $(TOP_LANE_CLOCK_LEAD) \
	  $(TOP_PORT_CLOCK_WINDOW))

$(TOP_DIR)/cts.odb: $(TOP_DIR)/place.odb $(TOP_DIR)/cts.sha
	$(TOP_OPENROAD) flow/top/cts.tcl 2>&1 | tee $(TOP_DIR)/cts.log

$(TOP_DIR)/global_route.sha: FORCE
	$(call stamp,$(TOP_DIR)/cts.sha flow/top/global_route.tcl flow/top/groute.tcl,$(TOP_LAYER_ADJUSTMENT))

$(TOP_DIR)/global_route.odb: $(TOP_DIR)/cts.odb $(TOP_DIR)/global_route.sha
	$(TOP_OPENROAD) flow/top/global_route.tcl 2>&1 | tee $(TOP_DIR)/global_route.log

$(TOP_DIR)/route.sha: FORCE
	$(call stamp,$(TOP_DIR)/global_route.sha flow/top/route.tcl,$(TOP_ROUTE_ITERATIONS) $(TOP_ROUTE_THREADS))

$(TOP_DIR)/route.odb: $(TOP_DIR)/global_route.odb $(TOP_DIR)/route.sha
	$(TOP_ROUTE_OPENROAD) flow/top/route.tcl 2>&1 | tee $(TOP_DIR)/route.log

# parasitics of a routed stage's database, for the round after it; the
# extraction session's own database is not saved
$(TOP_DIR)/%.spef: $(TOP_DIR)/%.odb flow/top/extract.tcl
	EXTRACT_STAGE=$* $(TOP_OPENROAD) flow/top/extract.tcl 2>&1 | tee $(TOP_DIR)/extract_$*.log

# the ECO round: slew, setup and hold repair on the route's extraction, with
# only the nets that it changes routed again. A pass is repeated on its own
# extraction until one finds nothing to repair, four repairing passes at most.
$(TOP_DIR)/eco.sha: FORCE
	$(call stamp,$(TOP_DIR)/route.sha flow/top/extract.tcl flow/top/eco.tcl flow/common/eco.tcl flow/top/groute.tcl,\
	  $(TOP_ECO_SLEW_MARGIN) $(TOP_ECO_HOLD_MARGIN) $(TOP_ECO_PORT_HOLD_SHIFT) $(TOP_ECO_SLEW_BUFFER) $(TOP_ECO_SLEW_DRIVE) \
	  $(TOP_ECO_SPLIT_SPAN) $(TOP_ROUTE_ITERATIONS) $(TOP_ROUTE_THREADS))

$(TOP_DIR)/eco.odb: $(TOP_DIR)/route.odb $(TOP_DIR)/route.spef $(TOP_DIR)/eco.sha
	input=route; \
	for pass in 1 2 3 4 5; do \
	  ECO_INPUT=$$input ECO_OUTPUT=eco_$$pass $(TOP_ROUTE_OPENROAD) flow/top/eco.tcl 2>&1 | tee $(TOP_DIR)/eco_$$pass.log \
	    || exit 1; \
	  if grep -q "^eco: nothing to repair" $(TOP_DIR)/eco_$$pass.log; then break; fi; \
	  EXTRACT_STAGE=eco_$$pass $(TOP_ROUTE_OPENROAD) flow/top/extract.tcl > $(TOP_DIR)/extract_eco_$$pass.log 2>&1 \
	    || exit 1; \
	  input=eco_$$pass; \
	done; \
	grep -q "^eco: nothing to repair" $(TOP_DIR)/eco_$$pass.log || { echo "eco: misses left after 4 passes"; exit 1; }; \
	cp $(TOP_DIR)/$$input.odb $@; \
	cp $(TOP_DIR)/$$input.spef $(TOP_DIR)/eco.spef

# the threshold-voltage round: setup repair by swaps on the ECO round's
# extraction, with no new route
$(TOP_DIR)/eco2.sha: FORCE
	$(call stamp,$(TOP_DIR)/eco.sha flow/top/extract.tcl flow/top/eco2.tcl,$(TOP_ECO_VT_MARGIN))

$(TOP_DIR)/eco2.odb: $(TOP_DIR)/eco.odb $(TOP_DIR)/eco.spef $(TOP_DIR)/eco2.sha
	$(TOP_OPENROAD) flow/top/eco2.tcl 2>&1 | tee $(TOP_DIR)/eco2.log

$(TOP_DIR)/final.sha: FORCE
	$(call stamp,$(TOP_DIR)/eco2.sha flow/top/final.tcl,$(TOP_FILL_CELLS))

$(TOP_DIR)/final.odb: $(TOP_DIR)/eco2.odb $(TOP_DIR)/final.sha
	$(TOP_OPENROAD) flow/top/final.tcl 2>&1 | tee $(TOP_DIR)/final.log

# GDS with the lanes' own GDS merged in
$(TOP_DIR)/gds.sha: FORCE
	$(call stamp,$(TOP_DIR)/final.sha $(TOP_LANE_GDS) flow/common/stream.py,$(LANE_GDS_ALLOW_EMPTY))

$(TOP_DIR)/final.gds: $(TOP_DIR)/final.odb $(TOP_DIR)/gds.sha
	STREAM_DEF=$(TOP_DIR)/final.def STREAM_OUT=$@ STREAM_TOP=$(TOP_DESIGN) \
	  STREAM_LYT=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  STREAM_LEFS="$(TECH_LEF) $(SC_LEFS) $(TOP_LANE_LEF)" STREAM_GDS="$(LANE_GDS_FILES) $(TOP_LANE_GDS)" \
	  STREAM_ALLOW_EMPTY='$(LANE_GDS_ALLOW_EMPTY)' \
	  klayout -zz -r flow/common/stream.py 2>&1 | tee $(TOP_DIR)/gds.log

# Liberty views for hand-off, one session a corner
top-views: $(TOP_DIR)/oleron_vpu.slow.lib $(TOP_DIR)/oleron_vpu.fast.lib $(TOP_DIR)/oleron_vpu.typical.lib

$(TOP_DIR)/views.sha: FORCE
	$(call stamp,$(TOP_DIR)/final.sha flow/common/views.tcl flow/common/view_tables.py flow/top/oleron_vpu.views.sdc \
	  $(TOP_LANE_LIB) $(TOP_LANE_FAST_LIB) $(TOP_LANE_TYPICAL_LIB),$(VIEW_INPUT_SLEWS) $(VIEW_SLEW_LIMIT))

top_view_macro_libs = $(if $(filter fast,$(1)),$(TOP_LANE_FAST_LIB),$(if $(filter typical,$(1)),$(TOP_LANE_TYPICAL_LIB),$(TOP_LANE_LIB)))
$(TOP_DIR)/oleron_vpu.%.lib: $(TOP_DIR)/final.odb $(TOP_DIR)/views.sha
	FLOW_CORNERS=$* VIEW_SDC=flow/top/oleron_vpu.views.sdc VIEW_CLOCK_PORTS="clk scan_clk" \
	  VIEW_MACRO_LIBS="$(call top_view_macro_libs,$*)" \
	  $(TOP_OPENROAD) flow/common/views.tcl 2>&1 | tee $(TOP_DIR)/views_$*.log

# the whole sign-off run on the top
top-signoff: $(TOP_DIR)/final.gds
	signoff run signoff/oleron_vpu.toml -j $(FLOW_THREADS)

# picture of the routed top
top-final-image: $(TOP_DIR)/final.png
$(TOP_DIR)/final.png: $(TOP_DIR)/final.odb flow/common/image.py
	IMAGE_DEF=$(TOP_DIR)/final.def IMAGE_PNG=$@ \
	  IMAGE_LEFS="$(TECH_LEF) $(SC_LEFS) $(TOP_LANE_LEF)" klayout -zz -r flow/common/image.py

# floorplan and scan targets on the placed top
# any Tcl script in the top's stage settings (make top-tcl SCRIPT=file)
top-tcl: $(TOP_DIR)/.tcl
$(TOP_DIR)/.tcl: FORCE
	$(OPENROAD) $(SCRIPT)

check-top-floorplan: $(TOP_DIR)/place.odb
	CHECK_ODB=$(TOP_DIR)/place.odb $(OPENROAD) tests/floorplan/top_check.tcl

clean-top:
	rm -rf $(TOP_DIR)

# placed timing in each sign-off mode
top-timing: $(TOP_DIR)/timing_func.txt $(TOP_DIR)/timing_shift.txt

$(TOP_DIR)/timing_%.txt: $(TOP_DIR)/place.odb $(TOP_DIR)/place.sha flow/top/timing.tcl flow/top/oleron_vpu.%.sdc
	TIMING_MODE=$* $(OPENROAD) flow/top/timing.tcl 2>&1 | tee $(TOP_DIR)/timing_$*.log

# interim lane views from the placed lane, for top synthesis and early checks;
# the lane's macro views are named here, so that the rule holds however make
# reaches it
LANE_PLACED_VIEWS := $(FLOW_BUILD)/lane/placed
top-lane-views: $(LANE_PLACED_VIEWS)/oleron_lane.slow.lib
$(LANE_PLACED_VIEWS)/oleron_lane.lef $(LANE_PLACED_VIEWS)/oleron_lane.fast.lib: $(LANE_PLACED_VIEWS)/oleron_lane.slow.lib

$(LANE_PLACED_VIEWS)/oleron_lane.slow.lib: $(FLOW_BUILD)/lane/place.odb flow/top/lane_views.tcl
	mkdir -p $(LANE_PLACED_VIEWS)
	for corner in fast typical slow; do \
	  LANE_VIEW_ODB=$< LANE_VIEW_DIR=$(LANE_PLACED_VIEWS) LANE_VIEW_CORNER=$$corner $(call macro_env,$(LANE_MACROS)) \
	    $(OPENROAD) flow/top/lane_views.tcl > $(LANE_PLACED_VIEWS)/$$corner.log 2>&1 || exit 1; \
	done
	ls $(LANE_PLACED_VIEWS)/oleron_lane.lef $(LANE_PLACED_VIEWS)/oleron_lane.fast.lib \
	  $(LANE_PLACED_VIEWS)/oleron_lane.typical.lib $@
