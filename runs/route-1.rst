route-1: first routed queue slice
=================================

``make sqe_slice-route`` took the clock tree database through global routing on M2 to M5 (clock trunks
on M4 and M5), setup and hold repair on the global routes, detailed routing, fill and extraction with
the kit's rules. It is the first run of the slice past the clock tree, and it decided the route stage
as it stands in ``flow/lib/route.tcl``.

Two settings came from the clock tree runs before it (cts-3). The tree's skew is bounded at 80 ps
through the router hook, because a free tree clocked the ``dop_data`` port registers 70 ps before the
mean and took that from the 820 ps budget of ``dop_ready``::

    Startpoint: dop_ready (input port clocked by clk)
    Endpoint: u_dop.dop_data[30]$_DFFE_PP_
                                 -26.9   slack (VIOLATED)

A bound of 30 ps left the builder no room (it keeps about 70 ps for legalizing and routing) and cost
hold. The RVT delay cells (``HB*xp67``) are freed for hold repair only, since every SRAM input needs
50 ps of hold.

===========  ========  ========  ========  ======  ========  ===
run          WNS ns    TNS ns    hold ns   cells   area um2  DRC
===========  ========  ========  ========  ======  ========  ===
cts-3        0.005     0.000     -0.021    18842   3756.1
route-1      0.014     0.000     0.006     19071   3770.4    0
===========  ========  ========  ========  ======  ========  ===

Setup is at the slow corner and hold at the fast one, on extracted wires, with the SRAMs on their
typical views (estimates). Hold buffers: 862 at the tree, 249 more after global routing. Utilization is
53.0% without fill. Not yet run: the sign-off command on this layout, the shift mode, GDS and views.
