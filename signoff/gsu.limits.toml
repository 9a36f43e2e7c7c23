# Gibli-GSU top level: the specification's limits.
kind = "block"
kit = "asap7"
cells = 30000                    # ceiling: twice the planned 15,000 cells of the top's own logic

[limits]
ir_drop_pct = 2.0                # the top's share of the 3% static drop; each slice has 1.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"           # M8 and above belong to the chip

[power]
macro_mw = { fakeram_256x64 = 2.0, fakeram7_256x32 = 1.2 }
workload = "test=workload"           # the workload frame: one CLEAR, both passes

# clocks by mode
[[timing.clock]]
name = ["clk"]
modes = ["func", "capture"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["pclk"]
modes = ["func", "capture", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# ports by interface, at speed
[[timing.port]]
name = ["pix_*", "occ_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["patch_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["pt_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["apb_*"]
modes = ["func", "capture", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# test ports at speed, and every port in scan shift at 100 MHz
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func", "capture"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# sustained rate of both passes, printed by the workload run
[[goal]]
figure = "bench_accumulate_rate"
min = 0.97

[[goal]]
figure = "smoothing_rate_per_divider_share"
value = "bench_smoothing_rate * 6 / bench_dividers"
min = 0.97

# Release 1.1 gates each macro's clock. Release 1.0.1 drew 205.08 mW on this workload: four slices
# of 42.87 mW and 33.60 mW of the top's own, 25.76 mW of that in its six macros, whose clock pins
# take 16.1 mW in every cycle. The limit is four slices at their limit and the top's own less a fifth.
[[goal]]
figure = "power_mw"
max = 131.0
