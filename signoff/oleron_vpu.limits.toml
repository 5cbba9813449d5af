# Oleron-VPU top: the specification's limits
kind = "block"
kit = "asap7"

# planned 16,000 cells of the top's own; synthesis settings alone move the count by half
cells = 32000

[limits]
# 2.5% per rail, shared between the levels: lane 0.5, top 2.0
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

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

# dispatch and completion: the scalar core abuts
[[timing.port]]
name = ["disp_*", "cmpl_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# load and store data: the load/store unit sits across a spine
[[timing.port]]
name = ["ld_*", "st_*"]
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]

# sustained chained workload, against one instruction per 32 cycles
[[goal]]
figure = "bench_chain_rate_pct"
min = 95.0

# outline fixed at RTL freeze: 523.962 x 249.750 um, 2.10:1
[[goal]]
figure = "die_area_um2"
min = 130859.0
max = 130860.0
