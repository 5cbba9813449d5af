# Oleron-VPU implementation flow

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := lane

export FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD := build/flow
export FLOW_THREADS ?= 8

include flow/common/platform.mk
include flow/common/stamp.mk
include flow/lane/config.mk
-include flow/top/top.mk
include scripts/flat_timing.mk
include scripts/clock_table.mk
include tests/scan/scan.mk
include scripts/figures.mk

OPENROAD := openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit
COMMON_TCL := flow/common/setup.tcl flow/common/procs.tcl

.PHONY: setup test-withdrawn lane lane-synth lane-floorplan lane-pdn lane-place lane-cells lane-image \
  lane-cts lane-global-route lane-route lane-final lane-gds lane-views lane-signoff lane-final-image \
  check-floorplan test-floorplan lane-tcl clean-lane FORCE
FORCE:

# platform copy without the withdrawn register file

setup: $(PLATFORM_STAMP)

$(FLOW_BUILD)/setup.sha: FORCE
	$(call stamp,scripts/setup_platform.sh,$(FLOW_HOME))

$(PLATFORM_STAMP): $(FLOW_BUILD)/setup.sha
	sh scripts/setup_platform.sh $(PLATFORM_DIR) | tee $(FLOW_BUILD)/setup.log
	cp $< $@

# The withdrawn 128x64 shape must stop synthesis, and the 64x64 case must
# go on through synthesis and a floorplan.
WITHDRAWN_DIR := $(FLOW_BUILD)/withdrawn
macro_env = MACROS="$(1)" MACRO_LIBS="$(LIB_DIR)/$(1).lib" FAST_MACRO_LIBS="$(LIB_DIR)/$(1).fast.lib" \
  MACRO_LEFS="$(PLATFORM_DIR)/lef/$(1).lef"
test-withdrawn: export DESIGN := withdrawn_case
test-withdrawn: export CLOCK_PERIOD_PS := 1250
test-withdrawn: export MAX_ROUTING_LAYER := M6
test-withdrawn: $(PLATFORM_STAMP)
	rm -rf $(WITHDRAWN_DIR)
	mkdir -p $(WITHDRAWN_DIR)/128x64 $(WITHDRAWN_DIR)/64x64
	! STAGE_DIR=$(WITHDRAWN_DIR)/128x64 $(call macro_env,fakeregfile_128x64) \
	  VERILOG_FILES=tests/cases/withdrawn/regfile_128x64.sv \
	  yosys -c flow/common/synth.tcl -l $(WITHDRAWN_DIR)/128x64/synth.log > /dev/null
	grep "ERROR.*fakeregfile_128x64" $(WITHDRAWN_DIR)/128x64/synth.log
	STAGE_DIR=$(WITHDRAWN_DIR)/64x64 $(call macro_env,fakeregfile_64x64) \
	  VERILOG_FILES=tests/cases/withdrawn/regfile_64x64.sv \
	  yosys -c flow/common/synth.tcl -l $(WITHDRAWN_DIR)/64x64/synth.log > /dev/null
	STAGE_DIR=$(WITHDRAWN_DIR)/64x64 $(call macro_env,fakeregfile_64x64) \
	  $(OPENROAD) tests/cases/withdrawn/floorplan.tcl 2>&1 | grep -E "withdrawn_case|macros:|Error"
	@echo "test-withdrawn: 128x64 stops synthesis, 64x64 is floorplanned"

# lane stages: synthesis, floorplan, grid and pins, global placement, buffering

$(LANE_DIR)/%: export DESIGN := $(LANE_DESIGN)
$(LANE_DIR)/%: export STAGE_DIR := $(LANE_DIR)
$(LANE_DIR)/%: export MACROS := $(LANE_MACROS)
$(LANE_DIR)/%: export NETLIST := $(LANE_DIR)/synth.v
$(LANE_DIR)/%: export FLOW_SDC := $(LANE_FLOW_SDC)
$(LANE_DIR)/%: export VERILOG_FILES := $(LANE_VERILOG_FILES)
$(LANE_DIR)/%: export CLOCK_PERIOD_PS := $(LANE_CLOCK_PERIOD_PS)
$(LANE_DIR)/%: export TOP_PARAMS := $(LANE_TOP_PARAMS)
$(LANE_DIR)/%: export MAX_ROUTING_LAYER := $(LANE_MAX_ROUTING_LAYER)
export LANE_DIE LANE_UTILIZATION LANE_PIN_CHANNEL LANE_PAIR_GAP LANE_ROW_EDGE LANE_CORE_MARGIN \
  LANE_MACRO_HALO LANE_M5_PITCH LANE_BANK_M5_PITCH LANE_ROUTE_HOLD_MARGIN LANE_ECO_HOLD_MARGIN LANE_M6_PITCH LANE_PIN_ORDER LANE_PLACE_DENSITY LANE_SCAN_COLUMNS \
  LANE_SETUP_MARGIN LANE_HOLD_MARGIN LANE_LAYER_ADJUSTMENT LANE_ROUTE_ITERATIONS LANE_FILL_CELLS

lane: lane-place
lane-synth: $(LANE_DIR)/synth.v
lane-floorplan: $(LANE_DIR)/floorplan.odb
lane-pdn: $(LANE_DIR)/pdn.odb
lane-place: $(LANE_DIR)/place.odb

# Each stage names the database before it ahead of its own stamp, so that
# the stamps along the chain are renewed in order in a single run.
$(LANE_DIR)/synth.sha: FORCE
	$(call stamp,$(LANE_VERILOG_FILES) flow/common/synth.tcl $(PLATFORM_STAMP),\
	  $(LANE_CLOCK_PERIOD_PS) $(LANE_TOP_PARAMS) $(VT_LIST) $(DONT_USE_CELLS))

$(LANE_DIR)/synth.v: $(PLATFORM_STAMP) $(LANE_DIR)/synth.sha
	yosys -c flow/common/synth.tcl -l $(LANE_DIR)/synth.log > /dev/null
	@tail -n 3 $(LANE_DIR)/synth_stat.txt

$(LANE_DIR)/floorplan.sha: FORCE
	$(call stamp,$(LANE_DIR)/synth.sha $(COMMON_TCL) flow/lane/floorplan.tcl $(LANE_SDC_FILES),\
	  $(LANE_DIE) $(LANE_UTILIZATION) $(LANE_PIN_CHANNEL) $(LANE_PAIR_GAP) $(LANE_ROW_EDGE) \
	  $(LANE_CORE_MARGIN) $(LANE_MACRO_HALO))

$(LANE_DIR)/floorplan.odb: $(LANE_DIR)/synth.v $(LANE_DIR)/floorplan.sha
	$(OPENROAD) flow/lane/floorplan.tcl 2>&1 | tee $(LANE_DIR)/floorplan.log

$(LANE_DIR)/pdn.sha: FORCE
	$(call stamp,$(LANE_DIR)/floorplan.sha flow/lane/pdn.tcl,\
	  $(LANE_M5_PITCH) $(LANE_BANK_M5_PITCH) $(LANE_M6_PITCH) $(LANE_PIN_ORDER))

$(LANE_DIR)/pdn.odb: $(LANE_DIR)/floorplan.odb $(LANE_DIR)/pdn.sha
	$(OPENROAD) flow/lane/pdn.tcl 2>&1 | grep -v PPL-0070 | tee $(LANE_DIR)/pdn.log

$(LANE_DIR)/global_place.sha: FORCE
	$(call stamp,$(LANE_DIR)/pdn.sha flow/lane/place.tcl,\
	  $(LANE_PLACE_DENSITY) $(LANE_SCAN_COLUMNS) $(LANE_MAX_ROUTING_LAYER))

$(LANE_DIR)/global_place.odb: $(LANE_DIR)/pdn.odb $(LANE_DIR)/global_place.sha
	$(OPENROAD) flow/lane/place.tcl 2>&1 | tee $(LANE_DIR)/global_place.log

$(LANE_DIR)/place.sha: FORCE
	$(call stamp,$(LANE_DIR)/global_place.sha flow/lane/resize.tcl)

$(LANE_DIR)/place.odb: $(LANE_DIR)/global_place.odb $(LANE_DIR)/place.sha
	$(OPENROAD) flow/lane/resize.tcl 2>&1 | tee $(LANE_DIR)/place.log

# clock tree, routing, fill and the final database

lane-cts: $(LANE_DIR)/cts.odb
lane-global-route: $(LANE_DIR)/global_route.odb
lane-route: $(LANE_DIR)/route.odb
lane-final: $(LANE_DIR)/final.odb

$(LANE_DIR)/cts.sha: FORCE
	$(call stamp,$(LANE_DIR)/place.sha flow/lane/cts.tcl,$(LANE_SETUP_MARGIN) $(LANE_HOLD_MARGIN))

$(LANE_DIR)/cts.odb: $(LANE_DIR)/place.odb $(LANE_DIR)/cts.sha
	$(OPENROAD) flow/lane/cts.tcl 2>&1 | tee $(LANE_DIR)/cts.log

$(LANE_DIR)/global_route.sha: FORCE
	$(call stamp,$(LANE_DIR)/cts.sha flow/lane/global_route.tcl,$(LANE_LAYER_ADJUSTMENT) $(LANE_ROUTE_HOLD_MARGIN))

$(LANE_DIR)/global_route.odb: $(LANE_DIR)/cts.odb $(LANE_DIR)/global_route.sha
	$(OPENROAD) flow/lane/global_route.tcl 2>&1 | tee $(LANE_DIR)/global_route.log

$(LANE_DIR)/route.sha: FORCE
	$(call stamp,$(LANE_DIR)/global_route.sha flow/lane/route.tcl,$(LANE_ROUTE_ITERATIONS))

$(LANE_DIR)/route.odb: $(LANE_DIR)/global_route.odb $(LANE_DIR)/route.sha
	$(OPENROAD) flow/lane/route.tcl 2>&1 | tee $(LANE_DIR)/route.log

# hold and slew repair on the routed lane, with its own incremental route
$(LANE_DIR)/eco.sha: FORCE
	$(call stamp,$(LANE_DIR)/route.sha flow/lane/extract.tcl flow/lane/eco.tcl,$(LANE_ECO_HOLD_MARGIN))

$(LANE_DIR)/eco.odb: $(LANE_DIR)/route.odb $(LANE_DIR)/eco.sha
	$(OPENROAD) flow/lane/extract.tcl 2>&1 | tee $(LANE_DIR)/extract.log
	$(OPENROAD) flow/lane/eco.tcl 2>&1 | tee $(LANE_DIR)/eco.log

$(LANE_DIR)/final.sha: FORCE
	$(call stamp,$(LANE_DIR)/eco.sha flow/lane/final.tcl,$(LANE_FILL_CELLS))

$(LANE_DIR)/final.odb: $(LANE_DIR)/eco.odb $(LANE_DIR)/final.sha
	$(OPENROAD) flow/lane/final.tcl 2>&1 | tee $(LANE_DIR)/final.log

# GDS, streamed from the final DEF with the platform's layer map
lane-gds: $(LANE_DIR)/final.gds

LANE_GDS_FILES = $(foreach vt,$(VIEW_VT_LIST),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)

$(LANE_DIR)/gds.sha: FORCE
	$(call stamp,$(LANE_DIR)/final.sha flow/common/stream.py,$(LANE_GDS_ALLOW_EMPTY))

$(LANE_DIR)/final.gds: $(LANE_DIR)/final.odb $(LANE_DIR)/gds.sha
	STREAM_DEF=$(LANE_DIR)/final.def STREAM_OUT=$@ STREAM_TOP=$(LANE_DESIGN) \
	  STREAM_LYT=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  STREAM_LEFS="$(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)" STREAM_GDS="$(LANE_GDS_FILES)" \
	  STREAM_ALLOW_EMPTY='$(LANE_GDS_ALLOW_EMPTY)' \
	  klayout -zz -r flow/common/stream.py 2>&1 | tee $(LANE_DIR)/gds.log

# Liberty views for the top, one session a corner
lane-views: $(LANE_DIR)/oleron_lane.slow.lib $(LANE_DIR)/oleron_lane.fast.lib \
  $(LANE_DIR)/oleron_lane.typical.lib

$(LANE_DIR)/views.sha: FORCE
	$(call stamp,$(LANE_DIR)/final.sha flow/common/views.tcl flow/common/view_tables.py \
	  flow/lane/oleron_lane.views.sdc,$(VIEW_INPUT_SLEWS) $(VIEW_SLEW_LIMIT))

lane_view_macro_libs = $(if $(filter fast,$(1)),$(FAST_MACRO_LIBS),$(MACRO_LIBS))
$(LANE_DIR)/oleron_lane.%.lib: $(LANE_DIR)/final.odb $(LANE_DIR)/views.sha
	FLOW_CORNERS=$* VIEW_SDC=flow/lane/oleron_lane.views.sdc VIEW_CLOCK_PORTS=clk \
	  VIEW_MACRO_LIBS="$(call lane_view_macro_libs,$*)" \
	  $(OPENROAD) flow/common/views.tcl 2>&1 | tee $(LANE_DIR)/views_$*.log

# the whole sign-off run on the lane
lane-signoff: $(LANE_DIR)/final.gds lane-views
	signoff run signoff/oleron_lane.toml -j $(FLOW_THREADS)

# picture of the placed lane
lane-image: $(LANE_DIR)/place.png
$(LANE_DIR)/place.png: $(LANE_DIR)/place.odb flow/common/image.py
	IMAGE_DEF=$(LANE_DIR)/place.def IMAGE_PNG=$@ IMAGE_LEFS="$(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)" \
	  klayout -zz -r flow/common/image.py

# picture of the routed lane
lane-final-image: $(LANE_DIR)/final.png
$(LANE_DIR)/final.png: $(LANE_DIR)/final.odb flow/common/image.py
	IMAGE_DEF=$(LANE_DIR)/final.def IMAGE_PNG=$@ IMAGE_LEFS="$(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)" \
	  klayout -zz -r flow/common/image.py

# cell count, flops and area of the synthesized lane
lane-cells: $(LANE_DIR)/synth.v
	@awk '/ cells$$/ {print "cells, macros included: " $$1} /Chip area/ {print "area, macros included: " $$NF " um2"}' \
	  $(LANE_DIR)/synth_stat.txt
	@echo "flops: $$(grep -c '^ *DFFHQN' $(LANE_DIR)/synth.v)"
	@echo "macros: $$(grep -c '^ *fakeregfile_' $(LANE_DIR)/synth.v)"
	@echo "SLVT cells: $$(grep -c '^ *[A-Za-z0-9]*_ASAP7_75t_SL ' $(LANE_DIR)/synth.v)"

# floorplan and scan targets on the placed lane
check-floorplan: $(LANE_DIR)/place.odb
	CHECK_LEVEL=lane CHECK_ODB=$(LANE_DIR)/place.odb $(OPENROAD) tests/floorplan/check.tcl

# the check must fail on a lane with a turned macro
test-floorplan: $(LANE_DIR)/place.odb
	mkdir -p $(LANE_DIR)/turned
	CHECK_ODB=$(LANE_DIR)/place.odb TURNED_ODB=$(LANE_DIR)/turned/place.odb \
	  $(OPENROAD) tests/floorplan/turn_macro.tcl
	! CHECK_LEVEL=lane CHECK_ODB=$(LANE_DIR)/turned/place.odb $(OPENROAD) tests/floorplan/check.tcl

# any Tcl script in the lane's stage settings (make lane-tcl SCRIPT=file)
lane-tcl: $(LANE_DIR)/.tcl
$(LANE_DIR)/.tcl: FORCE
	$(OPENROAD) $(SCRIPT)

clean-lane:
	rm -rf $(LANE_DIR)

# Hand-off of both levels from their signed-off databases. It rebuilds no
# stage, so the views must be made first (make lane-gds lane-views top-gds
# top-views).
HANDOFF_DIR ?= build/handoff
HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow fast typical
HANDOFF_LANE_MACRO_LIBS := $(foreach macro,$(LANE_MACROS),$(LIB_DIR)/$(macro).lib)
HANDOFF_LANE_FAST_MACRO_LIBS := $(foreach macro,$(LANE_MACROS),$(LIB_DIR)/$(macro).fast.lib)

# hand-off file=stage that made it=source, for a level
handoff_views = $(1)/$(1).gds=$(2)-gds=$(3)/final.gds \
  $(foreach suffix,odb def v,$(1)/$(1).$(suffix)=$(2)-final=$(3)/final.$(suffix)) \
  $(foreach suffix,lef spef,$(1)/$(1).$(suffix)=$(2)-final=$(3)/$(1).$(suffix)) \
  $(foreach corner,$(HANDOFF_CORNERS),$(1)/$(1).$(corner).lib=$(2)-views=$(3)/$(1).$(corner).lib)
handoff_sdcs = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(1)/$(1).$(mode).$(corner).sdc=handoff=$(2)/$(1).$(mode).sdc))
HANDOFF_COPIES = $(call handoff_views,oleron_lane,lane,$(LANE_DIR)) $(call handoff_views,oleron_vpu,top,$(TOP_DIR)) \
  oleron_vpu/pins.tsv=repository=$(TOP_PINS) setup_platform.sh=repository=scripts/setup_platform.sh
HANDOFF_SDCS = $(call handoff_sdcs,oleron_lane,flow/lane) $(call handoff_sdcs,oleron_vpu,flow/top)

# SDC of a level (its build folder, SDC folder and macro views at slow, fast
# and typical) in one timing session a mode and corner, because the
# reference pins that resolve the port budgets differ by corner.
handoff_sdc = for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
    name=$(1).$$mode.$$corner; start=$$SECONDS; \
    HANDOFF_DESIGN=$(1) HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner HANDOFF_MODE_SDC=$(3)/$(1).$$mode.sdc \
      HANDOFF_ODB=$(2)/final.odb HANDOFF_SPEF=$(2)/$(1).spef HANDOFF_SDC=$(HANDOFF_DIR)/$(1)/$$name.sdc \
      HANDOFF_SLOW_LIBS="$(4)" HANDOFF_FAST_LIBS="$(5)" HANDOFF_TYPICAL_LIBS="$(6)" \
      $(OPENROAD) scripts/handoff_sdc.tcl > $(HANDOFF_DIR)/log/$$name.log 2>&1 \
      || { tail -n 5 $(HANDOFF_DIR)/log/$$name.log; exit 1; }; \
    echo "$$(tail -n 1 $(HANDOFF_DIR)/log/$$name.log), $$((SECONDS - start)) s"; \
  done; done

.PHONY: handoff signoff
handoff:
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/oleron_lane $(HANDOFF_DIR)/oleron_vpu $(HANDOFF_DIR)/log
	for entry in $(HANDOFF_COPIES); do cp $${entry##*=} $(HANDOFF_DIR)/$${entry%%=*} || exit 1; done

	$(call handoff_sdc,oleron_lane,$(LANE_DIR),flow/lane,$(HANDOFF_LANE_MACRO_LIBS),$(HANDOFF_LANE_FAST_MACRO_LIBS),$(HANDOFF_LANE_MACRO_LIBS))
	$(call handoff_sdc,oleron_vpu,$(TOP_DIR),flow/top,$(TOP_LANE_LIB),$(TOP_LANE_FAST_LIB),$(TOP_LANE_TYPICAL_LIB))

	sh scripts/handoff_manifest.sh $(HANDOFF_DIR) $(HANDOFF_COPIES) $(HANDOFF_SDCS) > $(HANDOFF_DIR)/manifest.new
	mv $(HANDOFF_DIR)/manifest.new $(HANDOFF_DIR)/manifest.tsv
	cut -f 1,2 $(HANDOFF_DIR)/manifest.tsv

# every level to GDS, the sign-off runs and the project's own checks
signoff:
	bash scripts/signoff.sh

# checks of every landing, as .ci/run calls them
.PHONY: ci
ci:
	bash scripts/ci.sh
