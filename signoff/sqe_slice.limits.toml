# Queue slice: the specification's limits.
kind = "block"
kit = "asap7"
cells = 40000                      # twice the estimate of 20,000

[limits]
ir_drop_pct = 1                    # the partition's share of the 3% rail budget

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram7_256x32 = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[[goal]]
figure = "bench_dieops_per_kcycle"
min = 1000

# outline at RTL freeze: 2:3 at 55% utilization (88.4 x 131.5 um, 11,623 um2), within about one point
[[goal]]
figure = "die_area_um2"
min = 11400
max = 11850
