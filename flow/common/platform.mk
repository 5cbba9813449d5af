# ASAP7 views, read from the run-time copy that 'make setup' builds

PLATFORM_DIR := $(FLOW_BUILD)/platform
PLATFORM_STAMP := $(PLATFORM_DIR)/.setup.sha
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

# first Vt gives the flops, ties, taps and clock buffers
VT_LIST ?= LVT SLVT
PRIMARY_VT := $(firstword $(VT_LIST))
vt_tag = $(patsubst %VT,%,$(1))
PRIMARY_TAG := $(call vt_tag,$(PRIMARY_VT))

# Views are read for every Vt that a cell instantiated in the RTL needs
# (the clock gate wrapper's ICG is RVT), but synthesis and repair map only
# to VT_LIST.
VIEW_VT_LIST ?= $(VT_LIST) RVT
BARRED_VT := $(filter-out $(VT_LIST),$(VIEW_VT_LIST))

# SS, 0.63 V, 100 C and FF, 0.77 V, 25 C
corner_libs = $(foreach vt,$(VIEW_VT_LIST),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

SLOW_LIB_FILES = $(call corner_libs,SS)
FAST_LIB_FILES = $(call corner_libs,FF)
TYPICAL_LIB_FILES = $(call corner_libs,TT)
DFF_LIB_FILE = $(LIB_DIR)/asap7sc7p5t_SEQ_$(PRIMARY_VT)_SS_nldm_220123.lib

TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SC_LEFS = $(foreach vt,$(VIEW_VT_LIST),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)

# The kit's macros have one typical view, so it stands in both corners.
MACRO_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
MACRO_LIBS = $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
FAST_MACRO_LIBS = $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).fast.lib)

# DFFHQx4 is barred so that every flop maps to DFFHQN, which has a scan twin. SDFH and
# ICG cells are placed only by the scan swap and the clock gate wrapper.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* \
  $(foreach vt,$(BARRED_VT),*_ASAP7_75t_$(call vt_tag,$(vt)))

TIEHI_CELL = TIEHIx1_ASAP7_75t_$(PRIMARY_TAG)
TIELO_CELL = TIELOx1_ASAP7_75t_$(PRIMARY_TAG)
TAP_CELL = TAPCELL_ASAP7_75t_$(PRIMARY_TAG)
BUFFER_CELL = BUFx2_ASAP7_75t_$(PRIMARY_TAG)
SCAN_CELL = SDFHx1_ASAP7_75t_$(PRIMARY_TAG)
PLACE_SITE = asap7sc7p5t

# timing views of a hardened level: input checks are tabled over these input
# slews, in ps, and each input pin is limited to the cells' own 320 ps
VIEW_INPUT_SLEWS = 5 20 40 80 160 320
VIEW_SLEW_LIMIT = 320

export PLATFORM_DIR SLOW_LIB_FILES FAST_LIB_FILES TYPICAL_LIB_FILES DFF_LIB_FILE TECH_LEF SC_LEFS MACRO_LEFS MACRO_LIBS FAST_MACRO_LIBS
export VIEW_INPUT_SLEWS VIEW_SLEW_LIMIT
export DONT_USE_CELLS TIEHI_CELL TIELO_CELL TAP_CELL BUFFER_CELL SCAN_CELL PLACE_SITE
