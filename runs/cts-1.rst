cts-1: first clock trees of both partitions
============================================

The first clock tree stage (``make <level>-cts``: slow and fast corners, clock wires on M5, BUFx4 to
BUFx12 in RVT, port budgets read again against the mean arrival, setup then hold repair with 10 ps
margins, scan enable left free so that scan paths get hold repair) left small setup misses on both
partitions::

    Startpoint: dop_ready (input port clocked by clk)
    Endpoint: clockgate$_1094 (rising clock gating-check end-point clocked by clk)
                                  -6.9   slack (VIOLATED)
    Startpoint: op_ready (input port clocked by clk)
    Endpoint: clockgate$_172 (rising clock gating-check end-point clocked by clk)
                                 -13.7   slack (VIOLATED)

Cause
-----

Synthesis gates the port registers whose enable is the downstream ready. The leaf clock gate sits high
in the tree, so its clock arrives about the tree's depth earlier than at the flops, and the enable from
the port has that much less of the 291 ps (slice, ``dop_ready``) or 389 ps (copy, ``op_ready``) that the
budget leaves inside. Repair cannot shorten a path from a port buffer to a gate pin.

Hold repair added 1,641 buffers in the slice and 2,295 in the copy partition, nearly all on scan paths
from one flop's output to the next flop's scan input.

=========  ========  ========  ========  ======  ========
run        WNS ns    TNS ns    hold ns   cells   area um2
=========  ========  ========  ========  ======  ========
slice-p2   0.064     0.000     0.030     18463   3690.7
cts-1      -0.007    -0.124    0.010     20303   3892.4
copy-p2    0.034     0.000     0.030     11956   2162.8
cts-1      -0.014    -0.059    0.010     14303   2395.3
=========  ========  ========  ========  ======  ========

Open: keep the registers behind a port ready out of clock gating, or let the tree wait for late inputs,
and order the scan chains so that neighbouring flops are not consecutive.
