outline-1, top-o1 and top-o2: target outlines, the grid's stacks and the top's drop
===================================================================================

The partitions moved to the outlines that the specification derives from the routed first outlines
(Outlines from the routed partitions): the slice to 88.40 x 131.49 um and the copy partition to
239.38 x 120.69 um, each given in its setup in place of the outline sized from synthesis. The top
follows at 403.92 x 302.94 um (122,363 um2).

Partitions (outline-1)
----------------------

Both routed clean on their first run at the new outlines, and their whole sign-off runs passed every
check but ``record``, which compares figures with the earlier layouts::

    SIGNOFF FAIL sqe_slice-full (not signed off): 28 passed; failed: record
    SIGNOFF FAIL sqe_copy-full (not signed off): 28 passed; failed: record

===========  ================  ===========  ========  =========  ========  ==============
level        outline (um)      utilization  WNS SS    hold FF    cells     route DRC
===========  ================  ===========  ========  =========  ========  ==============
sqe_slice    89.69 x 134.46    53.0%        +12.4 ps  +10.2 ps   21,771    0 (route-7)
sqe_slice    88.40 x 131.49    55.0%        +22.1 ps  +11.4 ps   21,573    0
sqe_copy     238.09 x 119.07   53.1%        +13.7 ps  +10.5 ps   19,357    0 (route-7)
sqe_copy     239.38 x 120.69   51.8%        +31.3 ps  +10.0 ps   18,658    0
===========  ================  ===========  ========  =========  ========  ==============

DRC at the grid's stacks (top-o1)
---------------------------------

signoff-2 failed ``drc`` with two rules at the M5-to-M8 stacks under the 1.6 um M8 straps::

    fail rule/M6.W.2: 569 of 'Max. vertical width of M6 : 640nm' at (72.55, 90.00) ...
    fail rule/V7.M7.EN.1: 53 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' ...

A stack takes the M8 strap's width for its M6 and M7 pads, so the M6 pads were 1.6 um tall. Under
1.6 um the V7 array also got 21 rows (M8 encloses V7 by 4 nm) and the V6 array 20 (M7 encloses V6 by
11 nm), so the outer V7 cuts had M7 on one side only. Each rail's M8 strap became a bundle of three
0.56 um straps 0.2 um apart, under which V6 and V7 both get seven rows and every pad is 0.56 um tall.
The sensor's 0.984 um M5 supply bars were split in two (M5 at most 0.48 um), and stacks keep to five
columns. The bump origin moved to x = 17.58 um, which keeps the sensor midway between bumps and the
top at its outline.

In the top's whole sign-off run on this layout neither rule has a marker in the 255 windows drawn, and
``drc`` fails only on the two pending rows that named them. The same run passed gate simulation (22 of
22 items, with the bench change of gatesim-1), and failed ``ir``:

    fail drop/VDD: 4.3346 % (at most 2), 30.3 mV at u_copy (266.28, 96.921)
    fail drop/VSS: 4.178 % (at most 2), 29.2 mV at u_copy (266.088, 96.914)

Drop (top-o2)
-------------

The analysis loads each partition at one row of its pins (runs ir-2). The own check, which reads the
top's drop where its stacks land beside that row, put the top's share at 2.66% (u_copy VSS) and 2.82%
(u_slice0 VSS), over the 2% share. Most of it was in the mesh: at a 10 um pitch a rail had one 1.6 um
strap on M8 and M9 every 10 um, and the VSS bump rows (50 to 250 um) left the slice row's north strip
50 um from the nearest VSS bump. The mesh pitch became a ninth of the bump pitch (5.556 um), so that
the VSS bumps, four and a half pitches from the VDD bumps, still sit on straps of their own rail, and
the bump rows start at y = 14 um, which gives both rails a row within 14 um of each die edge. The sensor
moved with the bumps to (130.08, 126.50), 28.4 um from u_bank0's centre.

======================================  ==================  ==================
figure                                  top-o1 (10 um)      top-o2 (5.556 um)
======================================  ==================  ==================
sign-off drop/VDD (loaded row)          4.33%               1.62% (passes)
sign-off drop/VSS (loaded row)          4.18%               2.36%
top's share at the stacks, worst        2.82% (u_slice0)    1.62% (u_copy VDD)
sum with the partition's own, worst     3.06% (u_slice0)    2.37% (u_copy VDD)
top's own instances                     1.86% (VSS)         1.24% (VDD)
sensor pins                             0.97% (VSS)         0.45% (VDD)
setup SS / hold FF (sign-off)           +18.5 / +14.1 ps    +28.1 / +14.1 ps
======================================  ==================  ==================

On top-o2 the VDD stacks span u_copy's loaded row on every strap, so the analysis loads the stacks
directly and the own check takes the terminal's drop as the landing's. It says so in its item, because
the row current cannot be counted there. drop/VSS stays listed as a fault of the command in
signoff/pending. top-o2's figures come from ``signoff run ... --only ir,slack,electrical`` on the same
scripts, in a build folder of its own; the whole runs of the committed layout are in the sign-off record.

Not checked: DRC beyond the 255 windows that the sign-off command draws. On a die of over 36 windows of
10 um it checks 36 or a fifth, whichever is more, by design, and ``--seed`` draws other windows; each of
its windows took 3 to 5 minutes on one core, so the top's 1,271 would take about six hours on this
machine. A whole-die run of the flow's KLayout deck (deep mode, eight threads) on the top-o1 stream was
stopped after 89 minutes at rule 186 of 272, its front-end rules, holding 22.7 GB, so that it would not
starve the release run. No marker of M6.W.2 or V7.M7.EN.1 was found in any window that ran, and the
release run signoff-3 drew 255 windows of its own layout with no class beyond a stock block's.
