copy-p1: reset reaches the copy partition's readies through gates
==================================================================

The first placement of ``sqe_copy`` (``make sqe_copy-place``, slow corner, ideal clock, scan flops and
clock gates in, 5% derates, 33 ps uncertainty) missed setup by 613 ps. The three worst ends were output
ports, each started at the input ``rst_n``::

    Startpoint: rst_n (input port clocked by clk)
    Endpoint: opc_ready (output port clocked by clk)
                                -613.0   slack (VIOLATED)
    Endpoint: req_ready (output port clocked by clk)
                                -441.7   slack (VIOLATED)
    Endpoint: cpi_ready (output port clocked by clk)
                                -330.4   slack (VIOLATED)

Cause
-----

The readies were ANDed with ``rst_n`` itself besides the registered ``ports_live``. Both pins carry a
budget of 65% of the period outside (cpi_ready 465 ps), so the port-to-port path has no time left for
any logic. The plan also asks that no combinational path runs port to port.

Fix
---

The finding went into the partition's finding list, and the RTL dropped the term, since ``ports_live``
already holds the readies low in reset and two cycles after it. Nothing changed in the flow.

=========  ========  ========  ========  ======  ========
run        WNS ns    TNS ns    hold ns   cells   area um2
=========  ========  ========  ========  ======  ========
copy-p1    -0.613    -1.385    0.027     12068   2172.7
copy-p2    0.034     0.000     0.030     11956   2162.8
=========  ========  ========  ========  ======  ========

Unchecked: hold at the fast corner and clock skew, which start with the clock tree stage.
