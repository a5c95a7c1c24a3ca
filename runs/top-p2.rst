top-p2: the top at the partitions' own floorplan sizes
======================================================

The partitions' floorplans now give 85.54 x 128.25 um for ``sqe_slice`` and 234.36 x 117.18 um for
``sqe_copy``, against the plan's 80 x 120 and 243 x 122. The placeholder views take those sizes, and
the top follows: 392.69 x 294.57 um at 4:3, 32.6 um spare along the south edge. ``u_bank0`` is taken
where the copy partition's placement puts it (1.08 um in from the west edge, 1.116 um from the north).

With the bump array from (25, 25) um, the sensor's centre (123.94, 112.49) lay 11.4 um in x from the
nearest point midway between a VDD and a VSS bump. The sensor's place is fixed by the copy partition's
west edge, so the array moved instead: its first VDD bump is now at (36.5, 25) um, and the mesh follows
it. The array continues to every site whose pad lies on the die, so VSS bumps at x = 11.5 um now feed
the west edge, where the drop otherwise reached 1.99% (top-ir2a).

::

    floorplan: cells 4518 um2, macros 72125 um2, die 392.688 x 294.570 um
    floorplan: u_tsense centre (123.94, 112.49), 25.7 um from u_bank0's centre,
    (-0.1, -0.0) um from the point midway between bumps
    clock: axi_clk delayed by 7 buffers to 369 ps, clk at 361 ps

=========  ========  ========  ========  ======  ========  ========  ========  ===========
run        WNS ns    TNS ns    hold ns   cells   area um2  VDD drop  VSS drop  sensor pins
=========  ========  ========  ========  ======  ========  ========  ========  ===========
top-p2     0.012     0.000     0.030     29112   4932.9
top-c2     -0.091    -3.707    0.010     29983   5067.9
top-ir2a                                                   1.36%     1.99%     0.29/0.30%
top-ir2                                                    1.36%     1.33%     0.29/0.30%
top-p3     0.042     0.000     0.030     28998   4925.9
top-c3     -0.149    -6.502    0.010     29407   5018.4
top-ir3                                                    1.19%     1.31%     0.28/0.29%
=========  ========  ========  ========  ======  ========  ========  ========  ===========

A later tree (the RAM now moved after the tree, see top-c1) put the worst VDD drop, 1.80%, on a leaf
clock buffer in the east strip at (377, 143) um: the VDD column at x = 386.5 um was left out because its
pad reached 1.8 um past the die. The east strip is now 18 um instead of 16, which holds that pad; the
sensor does not move, since its place follows the slice row's west part, and the die is
394.85 x 296.19 um (top-p3, top-c3, top-ir3).

The routing trials on top-c2 and top-c3 routed with no violation, and the floorplan check found no other clock
within 10 um of the sensor. It still fails the channel above the copy partition on 21 logic cells,
for the cause in top-p1. The setup misses of top-c2 are again the ``cpl0_*`` ports into the
placeholder ``u_slice0``. Drop figures are estimates on the same assumptions as top-ir1.
