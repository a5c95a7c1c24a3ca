# Writes a made-up layout on the deck's layers for the latch-up reach check: one substrate tap and one well
# tap at the left, and an n and a p device each at 10 um and at 45 um from them. Only the two far devices
# are beyond reach.

layout = RBA::Layout.new
layout.dbu = 0.001
top = layout.create_cell("latchup_case")
layer = lambda { |number| layout.layer(number, 0) }
box = lambda { |number, left, bottom, right, top_edge| top.shapes(layer.call(number)).insert(RBA::DBox.new(left, bottom, right, top_edge)) }

# well over the upper half, taps at x = 0
box.call(1, -1.0, 1.0, 60.0, 2.0)
[[11, 0.0, 0.2, 0.2, 0.4], [13, -0.05, 0.15, 0.25, 0.45]].each { |shape| box.call(*shape) }
[[11, 0.0, 1.6, 0.2, 1.8], [12, -0.05, 1.55, 0.25, 1.85]].each { |shape| box.call(*shape) }

# devices: active under a gate, in their select, near and far
[10.0, 45.0].each do |x|
  box.call(11, x, 0.2, x + 0.2, 0.4)
  box.call(12, x - 0.05, 0.15, x + 0.25, 0.45)
  box.call(11, x, 1.6, x + 0.2, 1.8)
  box.call(13, x - 0.05, 1.55, x + 0.25, 1.85)
  box.call(7, x + 0.09, 0.1, x + 0.11, 1.9)
end

layout.write($out)
