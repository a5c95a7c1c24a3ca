route-5 and route-6: channel aprons and a repair round on extracted wires
=========================================================================

On a larger copy RTL (15,300 cells placed) the detailed router of route-4's floorplan stopped with 63
markers, nearly all on M4 at the south ends of the bank channels (x 60 to 80 and 120 to 140 um, y 20
to 40 um), where 534 wires a channel turn into the strip of logic.

route-5 widened the channels from 13 to 14 um and kept a 6 um apron under each exit free of cells
(``keep_clear``: rows, taps and endcaps inside go, a placement blockage covers the rest). The first
detailed pass then found 3,603 markers instead of 8,135, and the route closed with none. Extraction
showed 78 slew misses, all at RVT delay cells for hold that drive 200 to 260 um of wire to the far
banks (``hold10857`` HB1xp67 to ``u_bank7.u_macro/wd_in[117]``, 1,283 ps).

route-6 ends the route stage with one round on the extracted wires: setup, hold, then slew and load
repair, legalizing, and routing again of every net whose pins changed (``flow/lib/rework.tcl``).

=========  =======  ========  ========  ========  ======  ========  ===  ============
run        level    WNS ns    TNS ns    hold ns   cells   area um2  DRC  slew misses
=========  =======  ========  ========  ========  ======  ========  ===  ============
route-5    copy     -0.011    -0.021    0.011     19349   2994.3    0    78
route-6    copy     0.004     0.000     0.012     19413   2995.7    0    9
route-6    slice    0.008     0.000     0.007     19736   3853.8    0    0
=========  =======  ========  ========  ========  ======  ========  ===  ============

Setup slow, hold fast, extracted, SRAMs on typical views (estimates). Not run on these layouts: the
sign-off command, the shift mode, the equivalence check of the routed copy netlist, which is open (run eq-1).
