# oleron_vpu settings, by stage

TOP_DESIGN = oleron_vpu
TOP_DIR ?= build/flowtop/top

# synthesis: the top's own units, with each lane a black box
TOP_VERILOG_FILES = rtl/oleron_pkg.sv rtl/oleron_vpu.sv rtl/oleron_iq.sv rtl/oleron_sequencer.sv \
  rtl/oleron_scoreboard.sv rtl/oleron_arbiter.sv rtl/oleron_clock_mux.sv rtl/oleron_reset_sync.sv \
  rtl/oleron_clock_gate.sv
TOP_CLOCK_PERIOD_PS = 1250

# hardened lanes: abstract and timing views
TOP_MACROS = oleron_lane
TOP_LANE_LEF ?= $(FLOW_BUILD)/lane/oleron_lane.lef
TOP_LANE_LIB ?= $(FLOW_BUILD)/lane/oleron_lane.slow.lib
TOP_LANE_FAST_LIB ?= $(FLOW_BUILD)/lane/oleron_lane.fast.lib
TOP_LANE_TYPICAL_LIB ?= $(FLOW_BUILD)/lane/oleron_lane.typical.lib

# constraints: one flow SDC with scan_en and scan_mode free, and one per sign-off mode
TOP_FLOW_SDC = flow/top/oleron_vpu.flow.sdc
TOP_MODE_SDCS = flow/top/oleron_vpu.func.sdc flow/top/oleron_vpu.shift.sdc

# floorplan: the outline frozen with the RTL, in um, lane channels and the
# north strip
TOP_DIE = 523.962 249.750
TOP_CHANNEL_LIMIT = 12.0
TOP_STRIP_UTILIZATION = 40
TOP_MAX_ASPECT = 2.1
TOP_MARGIN_X = 4.32
TOP_MARGIN_Y = 2.16
TOP_LANE_HALO = 0.54

# pins and package bumps
TOP_PINS = flow/top/pins.tsv
TOP_BUMP_PITCH = 50.0
TOP_BUMP_PAD = 16.0
# Signals keep off M7 this far, in um, on either side of each lane's east and
# west edges: on the third build the router ran a net's M7 on a track 26 nm
# inside lane 2's outline, and its jog down to M6 there shorted to the lane's
# M6 blockage through three ECO rounds.
TOP_LANE_EDGE_KEEPOUT = 0.2

# placement
TOP_PLACE_DENSITY = 0.50
# repeaters for the lower lane row's pins, this far in um above the upper
# lane row, in the strip
TOP_LANE_REPEATER = BUFx12f_ASAP7_75t_L
TOP_LANE_REPEATER_OFFSET = 1.0

# routing: signals on M2 to M7, M8 and M9 for the grid alone
TOP_MAX_ROUTING_LAYER = M7

# clock tree and repair, in ps
TOP_SETUP_MARGIN = 20
TOP_HOLD_MARGIN = 10
# the top's registers clocked this long after the lane clock pins, on the
# mean at the fast corner (inside the 110 to 190 ps that the lane views allow)
TOP_LANE_CLOCK_LEAD = 150
# Port registers are held this close to the mean clock arrival on the tree's
# estimate at SS. On the first layout of the present RTL the route took the
# latest of them 17 ps further out, and the sign-off allows 62.5 ps.
TOP_PORT_CLOCK_WINDOW = 25

# routing
# The top uses 15% of its routing resources, so it reserves less than the
# lane (whose adjustments cost the top overflow iterations around the lanes)
TOP_LAYER_ADJUSTMENT = M2 0.3 M3 0.25 M4 0.15 M5 0.1 M6 0.1 M7 0.1
TOP_ROUTE_ITERATIONS = 64

# ECO on the routed top with extracted parasitics, in % and ps
# The ECO repairs slew to 20% under the limit: on the seventh build a net that
# it routed again came in 18% slower than on the route, behind a stronger
# driver (333 ps against 393 ps at SS on cmd_rd_valid[2]).
TOP_ECO_SLEW_MARGIN = 20
# Hold at the top's registers behind lane outputs read 3.9 ps worse in flat
# timing than on the lane views after the third build's ECO at 5 ps.
TOP_ECO_HOLD_MARGIN = 10
# the ECO round repairs input ports' hold with their minimum delay this
# much earlier, in ps, for flat timing's port budgets
TOP_ECO_PORT_HOLD_SHIFT = 26
# The ECO round gives a buffer over the slew limit on the extraction this size
# when its drive is below it, before repair_design
TOP_ECO_SLEW_BUFFER = BUFx12f_ASAP7_75t_L
TOP_ECO_SLEW_DRIVE = 12
# widest group of loads, in um, behind one buffer of the ECO's split
TOP_ECO_SPLIT_SPAN = 50
# setup margin of the threshold-voltage swaps, in ps
TOP_ECO_VT_MARGIN = 5
# Threads of the detailed route and of the ECO stage's passes. Each pass's
# detailed route runs its first iterations over the whole top however few nets
# it changes, 25 to 35 minutes a pass at 8 threads in the clean run of release
# 1.0, and the first route took 95 minutes at 8 threads for release 1.1. By the
# time the top is routed, nothing else of the build runs beside it. The result
# repeats at this count only.
TOP_ROUTE_THREADS = 14

# fill and GDS, with the lanes' own GDS
TOP_FILL_CELLS = $(LANE_FILL_CELLS)
TOP_LANE_GDS ?= $(FLOW_BUILD)/lane/final.gds
