# Copy partition: the specification's limits.
kind = "block"
kit = "asap7"
cells = 44000                      # twice the estimate of 22,000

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
macro_mw.fakeram7_128x64 = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[[goal]]
figure = "bench_copy_in_words_per_kcycle"
min = 1000

[[goal]]
figure = "bench_copy_out_words_per_kcycle"
min = 1000

# outline at RTL freeze: 2:1 at 52% utilization (239.4 x 120.8 um, 28,917 um2), within about one point
[[goal]]
figure = "die_area_um2"
min = 28400
max = 29450
