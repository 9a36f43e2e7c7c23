# Gibli-GSU bank slice: the specification's limits for the hardened partition.
# Port budgets of the slice follow the top's floorplan, so they stand in the slice's own configuration.
kind = "block"
kit = "asap7"
cells = 40000                    # ceiling: twice the planned 20,000 cells of one slice

[limits]
ir_drop_pct = 1.0                # the slice's share of the 3% static drop; the top has 2.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram_256x64 = 2.0 }
workload = "test=workload,seed=13"   # one slice's share of the top's workload frame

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

# Outline at 53% utilization, 2:1, fixed at RTL freeze from the signed-off slice: eight macros
# (5,617.9 um2), 2,200.3 um2 of standard cells and 63.3 um2 of taps (7,881.5 um2) need a core of
# 14,871 um2, so with the 0.54 um core margin the die is about 174.3 x 87.2 um.
[[goal]]
figure = "die_area_um2"
max = 15200

# Release 1.1 gates each macro's clock. Release 1.0.1 drew 42.87 mW in this workload, 38.58 mW of it
# in the macros: 2.0 mW each added by estimate, and 2.69 mW each of clock-pin energy in every cycle
# (21.5 mW in all). The run's accesses (a read and at most one write-back for each ACC, two reads for
# each QRY, eight macros in each cycle of the CLEAR) clock a macro in about 5% of its cycles. The
# limit leaves the clock pins about a fifth of their cycles, for a gate enable wider than the access.
[[goal]]
figure = "power_mw"
max = 26.0
