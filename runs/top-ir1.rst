top-ir1: first static drop of the top's grid (estimate)
======================================================

The router's own drop analysis ran on the clock tree database of the top (the run after top-c1, with
the rows beside the sensor's clock zone cut as described below), fed at the bump pads: each bump a
16 um source at its centre, VDD bumps on a 50 um grid from (25, 25) um and VSS bumps 25 um further in
x and in y, written by ``scripts/bump_sources.py --vsrc``. M8 and M9 got the extraction rules'
resistance (``top_layer_rc``). Power came from the slow Liberty at default activity for the top's
cells (18 mW), 1 mW for the sensor, and 1.6 W/mm2 of area for each placeholder partition
(15.4 mW a slice, 47.5 mW the copy partition), 128 mW in all at 0.7 V. These powers are estimates.

::

    Net VDD  Total power 1.28e-01 W  Worstcase IR drop 1.26e-02 V  Percentage drop 1.80 %
    Net VSS  Total power 1.28e-01 W  Worstcase IR drop 1.13e-02 V  Percentage drop 1.61 %

=================  ========  ========
worst drop at      VDD %     VSS %
=================  ========  ========
top cells          1.80      1.61
u_bind_ram         1.34      1.56
slice pins         1.14      1.02
copy pins          0.78      0.79
u_tsense pins      0.34      0.23
=================  ========  ========

The sensor's pins stay well inside their 1% (0.7% on the mesh, 0.3% in straps and stacks), and every
partition pin inside the top's 2%. The worst top cells sit beside the binding RAM, where rows stop at
its halo.

Cause and fix
-------------

The first try (top-ir1a) stopped at the connectivity check: the row just north of the sensor's clock
zone had its lower rail under the zone's M1 to M5 blockage, so the grid could not reach it (eight
pieces, 13 cells, PSM-0069). The floorplan now removes every row whose rail the blockage touches.

Unchecked: sign-off's drop uses the typical corner and the workload's activity; the partitions'
own drop (1% each) comes on top of theirs.
