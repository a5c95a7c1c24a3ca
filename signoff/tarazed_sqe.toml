include = ["signoff/tarazed_sqe.limits.toml", "signoff/tarazed_sqe.power.toml", "signoff/tarazed_sqe.common.toml",
  "signoff/tarazed_sqe.$variant.toml"]
name = "tarazed_sqe-$variant"
design = "designs/tarazed_sqe.json"
patience = 3
related_clocks = [["clk", "axi_clk"]]

# the power run's variant: full (the workload) or idle; the folder of the top's layout
[vars]
variant = "full"
layouts = "build"

[files]
synth = "$layouts/tarazed_sqe/1_synth.v"
def = "$layouts/tarazed_sqe/6_final.def"
gds = "$layouts/tarazed_sqe/views/tarazed_sqe.gds"
