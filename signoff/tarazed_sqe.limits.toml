# Tarazed-SQE top level: the specification's limits.
kind = "block"
kit = "asap7"
cells = 24000                      # twice the top's own estimate of 12,000

[limits]
ir_drop_pct = 2                    # the top's share of the 3% rail budget; each partition has 1%

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 2.222
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "sens_clk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[[timing.port]]
name = "cmd_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "axil_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["dop*", "cpl*"]
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

[[timing.port]]
name = ["cpi_*", "cpo_*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[power]
macro_mw.fakeram7_256x32 = 1.0
macro_mw.tsense = 1.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_cmd_to_dieop_cycles"
max = 10

[[goal]]
figure = "bench_copy_in_words_per_kcycle"
min = 1000

[[goal]]
figure = "bench_copy_out_words_per_kcycle"
min = 1000

# outline at RTL freeze: 4:3 around the partitions at their target utilizations (403.9 x 302.9 um, 122,340 um2)
[[goal]]
figure = "die_area_um2"
max = 123500
