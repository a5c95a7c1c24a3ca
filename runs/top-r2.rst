top-r2: the top through the library's routing stage
====================================================

The flow library's routing stage (global route on M2 to M7 with clock trunks on M5 to M7, repair at
global-route parasitics, hold repair, detailed route, fill, extraction) ran on the tree of top-c4
(the run after it, placeholder partitions).

The first try (top-r2a) grew the design and did not route. Its first repair after global routing
inserted 44,615 buffers in 29,618 nets::

    [INFO RSZ-9914] 21569 nets meet their limits too narrowly for what routing may add.
    [INFO RSZ-9972] Found 7431 net(s) into or over blocks that need sharper edges.
    [INFO RSZ-0038] Inserted 44615 buffers in 29618 nets.

and detailed routing still had 10,616 violations (shorts and spacing on M2, M4 and M6) after four
iterations, when it was stopped.

Cause and fix
-------------

The router's repair also buffers against crosstalk, which no limit asks for, and at the top most nets run
over the partitions on M6 and M7. With the router's own switch for those cures turned off after the
database is read, the same repair inserted 75 buffers, and the stage routed in 53 s with no violation. The
switch is the router's command, so it goes into the tools' hooks, with the matching change of the flow library listed as open.

=========  ========  ========  ========  ======  ========  ==========
run        WNS ns    TNS ns    hold ns   cells   area um2  DRC
=========  ========  ========  ========  ======  ========  ==========
top-c4     -0.143    -8.797    0.010     35215   5636.6
top-r2a                                  88103*            10616
top-r2     -0.078    -1.543    -0.014    35102   5536.5    0
=========  ========  ========  ========  ======  ========  ==========

(* instances with taps; the others count cells without them.) Figures of top-r2 are on extracted wires. The setup misses are the east crossings into ``u_slice0``
(``dop0_ready`` -78 ps, ``cpl0_data`` about -30 ps), the hold miss a path between two completion-merge
registers at the fast corner (-14 ps). The floorplan check on ``5_route.def`` finds the sensor's zone
free of other clocks and one logic cell left in the channel above the copy partition.
