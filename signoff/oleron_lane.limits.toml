# Oleron-VPU lane partition: the specification's limits
kind = "block"
kit = "asap7"

# planned 28,000 cells; synthesis settings alone move the count by half
cells = 56000

[limits]
# 2.5% per rail, shared between the levels: lane 0.5, top 2.0
ir_drop_pct = 0.5

[power]
macro_mw.fakeregfile_64x64 = 1.2

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.035]

# outline fixed at RTL freeze: 120.042 x 82.350 um, 54% utilization
[[goal]]
figure = "die_area_um2"
min = 9885.0
max = 9886.0
