# Latch-up reach on a whole stream, in place of the deck's rule ACTIVE.LUP.1, whose 30 um sizing of every
# device does not finish on the whole top. The deck sizes the merged devices of one type by 30 um and
# flags a sized region that holds no tap of the well below them. Here every point of every device must lie
# within 30 um of such a tap. The sizing is symmetric, so a device within reach of a tap has that tap in
# its own sized region, and then every sized region of the deck holds a tap. A pass here is thus a pass of
# the deck's rule, while a device that only reaches a tap through its neighbours' regions fails here alone.
# The layers are the deck's.

source($in_gds)
report("latch-up reach", $report_file)
tiles(100.um)
tile_borders(32.um)
threads(($thread_count || "4").to_i)
verbose(true)

nwell = input(1, 0)
gate = input(7, 0)
active = input(11, 0)
nselect = input(12, 0)
pselect = input(13, 0)

# n devices reach a substrate tap, p devices a well tap
substrate_tap = active & pselect - nwell
well_tap = active & nselect & nwell
(active.interacting(gate) & nselect).not(substrate_tap.sized(30.um)).output("LATCHUP.N", "LATCHUP.N : n device beyond 30 um of a substrate tap")
(active.interacting(gate) & pselect).not(well_tap.sized(30.um)).output("LATCHUP.P", "LATCHUP.P : p device beyond 30 um of a well tap")
puts "LATCHUP FINISHED"
