clocks-1: a port register of the top clocked 96 ps late by a chain of single-load buffers
=========================================================================================

The sign-off run of the top at commit 8aaf26a (the slice and router changes for the 10-cycle bound,
build of the first ``make signoff`` at that commit) failed its clock check on one register:

::

    FAIL  clocks       19 of 22 items passed
        fail port_skew/func/SS/clk: 0.096093 ns (at most 0.05555), u_cplmux.g_slice[3].u_in.seen_data[20]$_DFF_P_/CLK at 0.6901, mean 0.594; 1 of 355 port registers over
        fail port_skew/func/TT/clk: 0.080697 ns (at most 0.05555), ...
        fail port_skew/func/FF/clk: 0.068441 ns (at most 0.05555), ...

Cause
-----

The register takes slice 3's ``rsp_data[20]`` and was placed alone near the east edge (386.7, 68.3 um).
The timer's clock path of the routed top shows the tree reaching it through seven BUFx4 buffers in a
row after ``clkbuf_5_3_0_clk``, each driving only the next one (0.4 to 0.5 fF), which the tree builder
adds to bring an isolated sink to the depth of its other branches. They put the register 142 ps after
the branch point, well past the other port registers. The same layout at 77229a6 had no such chain on a
port register (run signoff-7, port skew 9 ps).

Fix
---

The top's ECO stage (``flow/tarazed_sqe/eco.tcl``) now runs on the routed database before its repair
steps: every register of ``clk`` whose slow-corner clock arrival is more than 20 ps after the mean
register arrival is moved to the node of its single-load buffer chain nearest that mean, and the
buffers left without a load are removed. The nets that change are routed again by the stage. A register
whose chain offers no node nearer the mean is left as it is and printed.

Results
-------

In the second ``make signoff`` at commit c0848bd (run signoff-8) the ECO stage moved the register to
``clknet_10_13_0_clk``, three buffers up its chain, 5 ps from the mean arrival of 584 ps, and found no
other register to trim::

    clock: u_cplmux.g_slice[3].u_in.seen_data[20]$_DFF_P_/CLK from 688 ps to clknet_10_13_0_clk, 3 buffers removed, 5 ps from the mean 584 ps

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - top, sign-off clocks (SS, ``clk``)
     - 8aaf26a, before
     - c0848bd, after
   * - worst port register skew
     - 96.1 ps (limit 55.5 ps)
     - 10.8 ps
   * - clocks check
     - 19 of 22 items
     - 22 of 22 items
   * - setup and hold slack of the top
     - not reached (run stopped)
     - +5.3 ps and +2.6 ps

The same ECO on a copy of the layout built at another build path, whose tree differed, trimmed three
registers (45, 13 and 9 ps from the mean after the trim), so the stage acts on whatever chains the tree
builder leaves. Its cause, the tree builder's balancing of lone sinks, is not removed: the trim repairs
its effect after routing.
