include = ["signoff/tarazed_sqe.limits.toml", "signoff/tarazed_sqe.power.toml", "signoff/tarazed_sqe.common.toml",
  "signoff/tarazed_sqe_eco.except.toml",
  "signoff/tarazed_sqe.$variant.toml"]
name = "tarazed_sqe_eco-$variant"
# release 1.2: the patched RTL and bench (make eco-tree), and the ECO's layout of the top on release 1.1's
design = "build/eco/design.json"
patience = 3
related_clocks = [["clk", "axi_clk"]]

[vars]
variant = "full"

[files]
synth = "build/eco/tarazed_sqe/1_synth.v"
def = "build/eco/tarazed_sqe/6_final.def"
gds = "build/eco/tarazed_sqe/views/tarazed_sqe.gds"

# the routed top of release 1.1; only the ECO's own cells are placed, and the tree, pins and outline stay
[frozen]
start = "build/tarazed_sqe/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# the ECO's own targets, from the estimate that make eco-estimate writes before the run: 146 cells of the
# new cones, 80 cells that then drive nothing, and 238 nets whose pins change. Repair may add buffers to
# the new cones, and the router may move wires of neighbouring nets to fit the new ones.
[[goal]]
figure = "cells_added"
min = 146
max = 160

[[goal]]
figure = "cells_removed"
min = 80
max = 80

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
min = 238
max = 357
