# Store queue limits
kind = "block"
kit = "asap7"
cells = 96000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power]
macro_mw.fakeregfile_32x46 = 1.5
macro_mw.fakeregfile_64x64 = 1.5

# Core clock and register port clock in functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Both clocks shift scan at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Drivers and loads at every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Load search ports
[[timing.port]]
name = ["ld0_*", "ld1_*"]
modes = ["func"]
input_ns = [0.0, 0.530]

# Store address and store data ports
[[timing.port]]
name = ["st_*", "sd_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# Retire and squash from the reorder buffer
[[timing.port]]
name = ["rob_*"]
modes = ["func"]
input_ns = [0.0, 0.640]

# Forward results, level one and level two
[[timing.port]]
name = ["fw0_*", "fw1_*"]
modes = ["func"]
output_ns = [0.0, 0.590]

# Drain to the data cache
[[timing.port]]
name = ["dc_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# Register port, half the register clock's period
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Resets and scan pins in functional mode
[[timing.port]]
name = ["rst_n", "scan_*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Every port in scan shift, half the shift period
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Sustained workload
[[goal]]
figure = "bench_stores_per_cycle"
min = 1.0

[[goal]]
figure = "bench_searches_per_cycle"
min = 2.0

# Outline at RTL freeze: the 2:1 core that holds the frozen netlist's cells and macros
# at the specification's 50% starting utilization (181.44 x 90.72 um), with its 1.08 um
# margin (die 183.60 x 92.88 um)
[[goal]]
figure = "die_area_um2"
max = 17053.0
