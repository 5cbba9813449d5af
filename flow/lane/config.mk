# oleron_lane settings, by stage

LANE_DESIGN = oleron_lane
LANE_DIR = $(FLOW_BUILD)/lane
LANE_MACROS = fakeregfile_64x64

# synthesis
LANE_VERILOG_FILES = rtl/oleron_pkg.sv rtl/oleron_lane.sv $(sort $(wildcard rtl/oleron_lane_*.sv)) \
  $(sort $(wildcard rtl/oleron_fma*.sv)) rtl/oleron_int_alu.sv rtl/oleron_regfile_bank.sv \
  rtl/oleron_clock_gate.sv
LANE_CLOCK_PERIOD_PS = 1250
LANE_TOP_PARAMS =

# constraints: one flow SDC with scan_en free, and one per sign-off mode
LANE_FLOW_SDC = flow/lane/oleron_lane.flow.sdc
LANE_MODE_SDCS = flow/lane/oleron_lane.func.sdc flow/lane/oleron_lane.shift.sdc
LANE_SDC_FILES = $(LANE_FLOW_SDC) $(LANE_MODE_SDCS) flow/lane/oleron_lane.ports.sdc

# floorplan: the outline frozen with the RTL, in um, and the utilization
# that it must give within a row
LANE_DIE = 120.042 82.350
LANE_UTILIZATION = 54
LANE_PIN_CHANNEL = 9.0
LANE_PAIR_GAP = 4.0
LANE_ROW_EDGE = 1.5
LANE_CORE_MARGIN = 1.08
LANE_MACRO_HALO = 1.0

# power grid and pins
# The banks' M4 supply pins are fed only where M5 straps cross them. The
# whole lane keeps the kit's 2.7 um pitch, and the banks get twice as many
# (IR drop at the banks 0.86% with 5.4 um everywhere, 0.56% with 2.7 um).
LANE_M5_PITCH = 2.7
LANE_BANK_M5_PITCH = 1.35
LANE_M6_PITCH = 5.4
LANE_PIN_ORDER = cmd_* clk rst_n lane_id* scan_en scan_in* scan_out* ld_data* st_data* sts_*

# routing layers, M1 to M6
LANE_MAX_ROUTING_LAYER = M6

# placement
LANE_PLACE_DENSITY = 0.65
LANE_SCAN_COLUMNS = 8

# clock tree and repair, in ps
LANE_SETUP_MARGIN = 20
LANE_HOLD_MARGIN = 10

# global route: hold repair once more after the last slew repair, with more
# margin, because extraction read up to 8 ps worse than the routed estimate
LANE_ROUTE_HOLD_MARGIN = 15

# ECO on the extracted route: hold in the lane is 4 to 6 ps worse in flat
# timing of the top than alone, so the lane keeps that margin
LANE_ECO_HOLD_MARGIN = 8

# routing
# M2 and M3 carry the pin access, so they get the larger share of the
# reserve (one adjustment of 0.25 left 11,277 markers after the first pass)
LANE_LAYER_ADJUSTMENT = M2 0.5 M3 0.4 M4 0.2 M5 0.15 M6 0.15
LANE_ROUTE_ITERATIONS = 64

# fill, GDS and the top's views
LANE_FILL_CELLS = $(foreach vt,L SL R,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
LANE_GDS_ALLOW_EMPTY = fakeregfile_.*
