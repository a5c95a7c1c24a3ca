route-7 and top-v6: timing on the extraction, ECO before the views
=================================================================

The first whole sign-off run of the copy partition (on route-6's layout) failed ``electrical`` with 11 slew
misses and one load miss at SS, although the routing stage ends with a repair round on extracted wires::

    fail slew/func/SS: 11 pins over; worst load_slew10986/Y 0.6523 ns (at most 0.32)
    fail capacitance/func/SS: 1 pins over; worst load_slew10986/Y 27.73 fF (at most 23.04)

``load_slew10986`` is an ``HB1xp67`` delay cell left by hold repair, driving a 50 um wire to a pin of
``u_bank7``. A session on the routed database showed the cause: the router's extraction reaches the timer
only through a SPEF file, so that repair round, the ECO stage and the partitions' timing views had seen
placement estimates, or no wires at all::

    [INFO LPN-0014] Timing and power see no wires until write_spef and read_spef bring them this extraction
    [WARNING EST-0328] no estimated parasitics. They are estimated from the placement now.

Fix
---

- ``extract_for_timing`` writes the extraction and reads it back wherever a stage times extracted wires
  (end of routing, the ECO round, each corner's view).
- The ECO round now runs on the routed layout (``5_1_eco``), ahead of the final stage, so that the views and
  the stream come from its result. Each partition's round is slew and load repair, setup, hold, and slew
  and load again for the delay cells that hold repair adds.
- The slice now has five scan chains of about 1,465 flops (four held 1,832), and the top's scan ports grow
  from 28 to 32.
- The sensor sat 12.4 um from the point midway between a VDD and a VSS bump once the slice outline grew;
  the bump array's origin moved from x = 36.5 to 24.1 um with it.

==========  ===========  ========  ========  ======  =========  =====
run         level        WNS ns    hold ns   cells   area um2   DRC
==========  ===========  ========  ========  ======  =========  =====
route-6     sqe_slice    +0.008    +0.007    19736   3853.8     0
route-7     sqe_slice    +0.013    +0.011    21771   4332.8     0
route-6     sqe_copy     +0.004    +0.012    19413   2995.7     0
route-7     sqe_copy     +0.005    +0.011    19357   2995.0     0
top-v5      tarazed_sqe  +0.017    +0.015    33277   5363.9     0
top-v6      tarazed_sqe  +0.033    +0.013    34487   5339.7     0
==========  ===========  ========  ========  ======  =========  =====

Figures are the flow's own at SS (setup) and FF (hold) on the extraction read back. The slice grew by
five scan chains' worth of wiring and by the RTL of the spare entries at its port. ``signoff run --only
electrical,structure`` on route-7's copy partition passes both checks. The top's floorplan check passes on
``5_route.def`` with 32 stitched chains, the sensor's centre 25.7 um from ``u_bank0`` and on the midway point.
