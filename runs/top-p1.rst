top-p1: first placement of the top with placeholder partitions
===============================================================

The first synthesis of ``tarazed_sqe`` (synthesis netlist 631c8f68aa8b, slow corner, SRAM and sensor
views, placeholder views of ``sqe_slice`` and ``sqe_copy``) gave 24,484 cells, 7,308 of them registers,
and about 4,000 um2 of the top's own cells. The die follows from the slice row: four slices of
80.03 um with three 10 um channels and a 16 um strip on the east edge for the port buffers, so
370.66 x 278.10 um at 4:3. That leaves 19.8 um along the south edge under the copy partition,
enough for rows with taps, and the top's cells fill about a sixth of their own region.

The floorplan and placement stages of the flow library ran with four hooks that the top needs and the
library did not have yet (outline from ``level_outline``, taps in short channel rows, the top's pin
layers with no second pin placement, and ``level_stitch``), applied to copies of the stage scripts in
the build folder. Partition views were the placeholders from ``scripts/placeholder_abstract.py``.

Results
-------

::

    stage 3_place wns_ns 0.027 tns_ns 0.000 hold_ns 0.031 cells 29158 cell_area_um2 4952.6
    floorplan: u_tsense centre (93.22, 112.49), 28.0 um from u_bank0's centre,
    (5.7, -0.0) um from the point midway between bumps
    scan: clk, 7093 flops in 6 chains from scan_in[20], by place
    scan: axi_clk, 193 flops in 1 chains from scan_in[26], by place
    scan: sens_clk, 22 flops in 1 chains from scan_in[27], by place

The power grid passed ``check_power_grid`` on both rails. The sensor's supply pins take four stacks a
rail from the M8 straps, each of 169 to 260 cuts on every via layer (at least 20 were needed).

The floorplan check (``scripts/check_floorplan.py``) passed outline, pin edges, layers, sensor halo,
keep-off, clock zone (placement only), sensor distance and position, and the scan chains (six clk
chains of at most 1,183 flops, none ending on a first synchronizer stage). It failed one channel.

Cause and fix
-------------

In a first run (top-p1a) the placer filled the 12 um channel between the slice row and the copy
partition with 1,461 logic cells, and the channels between slices with 100 to 250 each. Soft placement
blockages over every channel now keep the placer out, while repair may still add repeaters there
(top-p1b). The scan ports then got no outside delay in functional mode, since the tester holds them
still (their budget is the shift mode's); before, scan_in of the partitions' chains crossed the die
in 1.1 ns with 500 ps outside and failed by 171 ps after the tree (top-p1).

What remains in the channel above the copy partition is logic that meets the slices' pins directly:
24 OA332 and a few other gates of the completion merge take ``rsp_valid`` of slices 1 to 3 without a
register, and an OR takes every slice's ``prog_wait``. The check allows pipeline flops, their clock
gates, the last gate before a flop or partition pin, and tie cells of the slices' constant pins, and
counts the rest. The fix is in the RTL (a register behind each slice output that feeds logic), not in
the floorplan; it is listed as a finding against the top's RTL.

=========  ========  ========  ========  ======  ========  ========================
run        WNS ns    TNS ns    hold ns   cells   area um2  logic cells in channels
=========  ========  ========  ========  ======  ========  ========================
top-p1a    0.004     0.000     0.030     29240   4900.3    1,947 (any but buffers, flops)
top-p1b    0.001     0.000     0.031     29233   4944.5    58 (same rule)
top-p1     0.027     0.000     0.031     29158   4952.6    40 (the check's final rule)
=========  ========  ========  ========  ======  ========  ========================

Open and unchecked
------------------

- 29 cells drive nothing after repair (23 ``rebuffer`` cells, 6 inverters), which makes the library's
  constraint check report open ends; it is listed as a finding against the flow library.
- Every figure on paths into and out of the partitions rests on placeholder views (35% of the period
  inside, 260 ps on the east pins, no internal clock latency). Hold at the fast corner starts with the
  clock tree stage. Clock wires in the sensor's zone are checked only after routing.
