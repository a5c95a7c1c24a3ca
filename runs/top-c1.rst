top-c1: first clock tree of the top, axi_clk balanced to clk
=============================================================

The clock stage of the flow library (slow and fast corners, clock wires on M5, BUFx4 to BUFx12 in RVT,
port budgets read again against the mean register arrival, setup then hold repair with 10 ps margins)
ran on top-p1, with a hook after the tree for the top's own clock work.

The first tree (top-c1a) built each clock on its own. The 193 registers of ``axi_clk`` came out at
117 to 120 ps, the 7,098 sinks of ``clk`` at 254 to 458 ps, so the synchronous paths between the two
had about 300 ps of skew. Hold failed by 42 ps at the fast corner from the threshold registers
(``axi_clk``) into ``u_throttle`` (``clk``), and hold buffers landed on the throttle's setup path::

    CTS-0901  Latency 253.8 - 457.6 ps, skew 203.8 ps  (clk)
    CTS-0901  Latency 116.6 - 119.5 ps, skew 2.9 ps    (axi_clk)
    -41.5  fast  u_regs.threshold1[9]  ->  u_throttle.thermal[0]

Cause and fix
-------------

The tree builder balances the sinks of one clock, not two clocks against each other, and the plan
times ``axi_clk`` and ``clk`` as one synchronous pair. After the tree, ``flow/tarazed_sqe/clock.tcl``
now measures both clocks' mean register arrival at the slow corner and puts buffers at the root of
``axi_clk`` until it is within half a buffer of ``clk``::

    clock: axi_clk delayed by 10 buffers to 428 ps, clk at 407 ps

The same hook hangs the binding RAM's clock pin on the leaf net of its nearest flop, because the tree
builder put it on the macro tree with the partitions. The first version of the hook took any leaf net
and put the RAM behind a clock gate; it now takes only ungated leaves::

    clock: u_bind_ram.u_macro on clknet_leaf_151_clk, 2.8 um from its flop

In these runs the pin was taken off the net before the tree and joined after it. Since the routing
stage reads the level's clock settings again, the hook now does both after the tree and removes the
macro-tree branch that fed the RAM, so that nothing is left detached when the hook is not called.

=========  ========  ========  ========  ======  ========
run        WNS ns    TNS ns    hold ns   cells   area um2
=========  ========  ========  ========  ======  ========
top-p1     0.027     0.000     0.031     29158   4952.6
top-c1a    -0.124    -5.793    -0.042    31707   5217.9
top-c1     -0.116    -4.899    0.010     30691   5122.8
=========  ========  ========  ========  ======  ========

Open
----

Every failing path of top-c1 runs from an east port (``cpl0_*``) into ``u_slice0``. The placeholder
view of the slice has no clock latency inside it, so the slice's ``clk`` pin (242 ps) is taken as
its capture edge while the port delay counts from the top registers' mean (about 430 ps); with the
slice's own timing view, which carries its tree, this difference should close. Skew of ``clk`` at
the registers is 249 ps, mostly from clock gates and the partition pins. Fast-corner numbers use the
slow views of the sensor and the partitions, because the library reads one list of macro views.
