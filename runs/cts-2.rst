cts-2: clock trees that meet setup and hold
===========================================

Three changes followed cts-1, and one intermediate run.

Port ready registers stay off leaf clock gates. Synthesis now leaves the registers whose load depends
on ``dop_ready`` (slice) or ``op_ready`` (copy) with their multiplexer (``LATE_INPUTS_<level>`` in the
Makefile), so these paths end at a flop clocked at the mean latency instead of at a clock gate clocked
a tree level early with 70 ps of enable setup.

Scan ports lose their setup check in functional mode. The intermediate run met those gates but then
missed by 12 ps from the last flop of chain 3 to ``scan_out[3]``, which a chain ordered by place leaves
anywhere in the partition::

    Startpoint: u_context.completion_status[0]$_DFFE_PP_
    Endpoint: scan_out[3] (output port clocked by clk)
                                 -11.8   slack (VIOLATED)

With the scan enable low neither scan port carries data, so the functional constraints keep only the
hold checks of ``scan_in*`` and ``scan_out*``. The shift constraints time them at 10 ns.

Chains are ordered by clock net, then by place. In the intermediate run hold repair at the fast corner
hit its buffer limit (3,162 buffers, hold -44 ps on ``cpi_crc`` inputs) because neighbours in a chain sat
on different leaves of the tree. Keeping the flops of one gated clock together, and the hold margin at
5 ps (the block keeps that much for flat timing), brought the repair within its limit.

=============  =====  ========  ========  ========  ======  ========  ============
run            level  WNS ns    TNS ns    hold ns   cells   area um2  hold buffers
=============  =====  ========  ========  ========  ======  ========  ============
cts-1          copy   -0.014    -0.059    0.010     14303   2395.3    2305
intermediate   copy   0.006     0.000     -0.044    15108   2447.4    3188
cts-2          copy   0.014     0.000     0.005     14241   2376.5    2308
cts-1          slice  -0.007    -0.124    0.010     20303   3892.4    1685
cts-2          slice  0.002     0.000     0.008     20044   3879.4    1297
=============  =====  ========  ========  ========  ======  ========  ============

Figures are from the layout estimate before routing, slow corner for setup and fast for hold, with the
SRAMs on their typical views (estimates). Most hold buffers now sit before flop data pins and SRAM write
data, not on scan paths; the count is still high and is the next thing to look at.
