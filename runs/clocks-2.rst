clocks-2: timing repair moved the top's tree and put three slices up to 82 ps behind the top's registers
=========================================================================================================

Flat timing on the layouts of run signoff-8 missed setup at SS by 34.1 ps on paths from ``cpo_ready``
into the copy partition and from ``dop3_ready`` into slice 3, while every level met its own budgets.
The same miss came back on this machine's rebuild of commit 1492905 (``make flat-func_SS FLAT_FROM=flow``,
on the flow's parasitics)::

    func   SS   setup WNS  -0.0289 TNS   -2.6752 violators   164  ...  FAIL
      -0.0289 u_slice3/u_dop.port_data_n[124]$_DFFE_PP_/D <- dop3_ready
      -0.0277 u_copy/u_drain.credit[2]$_DFF_P_/D <- cpo_ready

Cause
-----

The top's port budgets count from the mean clock arrival of the registers. In the top's own sign-off
these are the top's registers, since the partitions are timing views; in flat timing they are all
registers of the die, and 29,000 of its 40,000 sit in the slices. The flat session's new listing of the
mean latency by block (``clock_latency.txt``) showed the slices far behind the top:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - mean clock latency at SS, flow parasitics
     - before (1492905)
     - after
   * - top's own registers (6,656)
     - 583.9 ps
     - 590.0 ps
   * - copy partition (3,920)
     - 582.4 ps
     - 630.2 ps
   * - slice 0 / 1 / 2 / 3 (7,331 each)
     - 574.1 / 616.5 / 665.9 / 664.8 ps
     - 613.1 / 601.2 / 600.8 / 601.1 ps

With the slices late, the die's mean came 34 ps after the top's, so each input port's delay started
34 ps later in flat timing than in the top's sign-off. The copy partition's capturing registers, in step
with the top's, lost that time, and slice 3's inputs had also taken 300 ps of hold cells in the top to
meet its late clock.

The tree itself was balanced. A session that printed the partitions' clock pin arrivals after each step
of the top's tree stage (estimated wires) gave the slices' pins 372 to 394 ps right after the tree and
its partition balancing, and 350, 395, 458 and 455 ps after the first setup repair. Repair moves tree
buffers to gain setup on near misses, and so delayed slices 2 and 3 by 71 ps for the top's paths into
them. Marking the tree's cells dont_touch did not stop it; locking their placement did.

Fix
---

- A level can keep its tree as built: with ``keep_clock_tree`` set (the top only), the tree's cells
  (every cell that drives a clock) are locked while the tree, routing and ECO stages repair timing, and
  placed again before each legalisation. The partitions' flows are unchanged.
- Each partition's view step writes the mean latency of its registers beside its timing view
  (``<level>_<corner>.latency``), and the top's tree stage balances each partition by that mean, not by
  the longest path of its view. The slice's mean is 256.7 ps against a longest path of 295 ps, the copy
  partition's 414.5 ps against 491 ps.
- Flat timing lists the mean latency of the top's registers and of each block's by clock.

The balancing still works on the tree stage's estimated wires, which read the top's registers 51 ps
later than the routed tree does and the copy partition's pin 18 ps later, so the copy partition ends
40 ps behind the top's registers. Flat timing passes with that, and it is left as it is.

Results
-------

Rebuilt top (flow parasitics for flat timing; the sign-off command's ``slack`` and ``electrical``
checks for the top):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - top
     - before
     - after
   * - flat timing, func SS setup (flow parasitics)
     - -28.9 ps, 164 endpoints
     - +28.6 ps
   * - flat timing, func FF hold (flow parasitics)
     - +10.0 ps (run signoff-8, sign-off parasitics)
     - +10.4 ps
   * - top's sign-off setup, SS
     - +5.3 ps (run signoff-8)
     - +39.1 ps
   * - top's sign-off hold, FF
     - +2.6 ps (run signoff-8)
     - +13.4 ps
   * - top's ECO stage, worst setup (flow's own timing)
     - +10 ps
     - +34 ps

The top's SLVT share after the ECO stage rose from 8.5% to 9.2% of its cells.

The ``make signoff`` from a clean checkout at 1492905 on this machine (run signoff-9, before the fix)
repeated signoff-8's verdicts and its flat miss exactly (-34.1 ps). The one at 8bb3d9a (run signoff-10,
with the fix) built the same top layout as the rebuild above and gave, on the sign-off command's own
parasitics: top setup +39.1 ps and hold +13.4 ps, port register skew 30.3 ps, and flat timing
passing in every mode and corner (func SS setup +29.4 ps, func FF hold +10.0 ps). Its listing of mean
latency at SS: top 603.8 ps, copy partition 638.8 ps, slices 622.3, 603.6, 613.5 and 612.1 ps.
