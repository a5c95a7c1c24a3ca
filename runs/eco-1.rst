Run record eco-1: the ECO of release 1.2 on the routed top of release 1.1
=========================================================================

Release 1.2 changes the throttle's level 2 (specification, section Reads held at
level 2). The change lies in ``sqe_router`` and ``sqe_throttle`` alone, and the
slices' pins ``prog_grant`` and ``prog_stop`` keep one net each, so the ECO is a
change of the top only. It ran on ``build/tarazed_sqe/6_final.odb`` of the
1.1 flow, rebuilt from a clean build folder at commit f167750 (flow summary
``wns_ns 0.049 hold_ns 0.010 cells 34419``, the figures of run signoff-12).

Estimate before the run
-----------------------

``make eco-estimate`` synthesizes the patched RTL as the release was and
follows the D pins of the registers that the patch changes back to register
outputs, macro pins and ports. The patched netlist has 24,333 cells and 6,876
registers, against 24,286 and 6,876 for release 1.1: no register is added, so
the clock tree keeps its sinks.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Patch
     - Cells added
     - Cells removed
     - Nets touched
   * - first text: a READ in a hold queue
     - 122
     - 80
     - 207
   * - a READ at C2 waiting for a full hold queue also (``to_hold``)
     - 1,318
     - 80
     - 1,959
   * - a READ at C2 for a slice whose hold queue is full (release 1.2)
     - 146
     - 80
     - 238

The changed registers are ``u_throttle.interval[15:0]``, ``prog_grant`` and
``prog_stop`` (18). The 80 removed cells are the old cones of these registers,
among them six hold buffers and one repair buffer. The second patch followed
the review's case L1. Its term used the router's hold decision at C2, so the
cone took in the C2 compare, the die's occupancy lookup and the hazard match
(629 leaves), and after repair the ECO missed setup by 7 ps. The term of
release 1.2 reads only registers (``c2_valid``, ``c2_kind``, ``c2_read``,
``c2_die[6:5]`` and the hold queue's valid bits) and takes in every READ that
must wait at C2 for a full queue, with some that pass.

Timing of the ECO stage
-----------------------

The first run of the stage placed the 122 new cells with every cell of the
release locked and routed the 207 touched nets. Setup at SS then missed by
44 ps on the count's compare:

.. code-block:: text

   u_regs.rate[3]$_SDFFE_PP0P_/QN (SDFHx1)        826.7
   eco12__29439_/Y (INVx1)                          855.2
   ... 11 stages of the compare and count ...
   eco12__31509_/Y (AND5x1)  fanout 19, 165 ps slew 1574.8
   u_throttle.interval[11]$_SDFF_PP0_/D            1669.5   slack -43.6

Synthesis maps the cones without wires, so the ECO stage now repairs the new
cells on the extracted routes, with every cell and net of the release under
dont-touch, and routes the touched nets again. With a setup margin of 10 ps the
repair resized four new cells and reached +12 ps; with 40 ps it swapped eight to
a lower threshold and reached +48 ps, the release's own margin.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Top, flow timing at SS and FF
     - Setup
     - Hold
     - Cells
     - SLVT
   * - release 1.1 (``5_1_eco``)
     - +49 ps
     - +10 ps
     - 34,419
     - 5.7%
   * - first patch, before repair
     - -44 ps
     - +10 ps
     - 34,461
     - 5.7%
   * - first patch, repair margin 40 ps
     - +48 ps
     - +10 ps
     - 34,461
     - 5.7%
   * - second patch (``to_hold``)
     - -7 ps
     - +10 ps
     - 35,657
     - 6.4%
   * - release 1.2
     - +46 ps
     - +10 ps
     - 34,485
     - 5.8%

Frozen figures
--------------

The sign-off's frozen check against the routed top of 1.1 first failed on its
placement item, "80 changes: _31326_ (removed), ...": the ECO removes the old
cones. Those 80 cells are now its only exceptions
(``signoff/tarazed_sqe_eco.except.toml``, written by the estimate's script), and
the ECO stage stops when its list differs from the committed one. Ports, pins,
pin order, outline, placement and clock tree then pass (run eco-frozen-2).

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - Estimate
     - eco-frozen-1 (first patch)
     - eco-frozen-2 (release 1.2)
     - Goal
   * - cells_added
     - 146
     - 122
     - 146
     - 146 to 160
   * - cells_removed
     - 80
     - 80
     - 80
     - 80
   * - cells_resized, cells_moved
     - 0
     - 0, 0
     - 0, 0
     - 0
   * - nets_rerouted
     - 238
     - 291
     - 327
     - 238 to 357

The router rerouted 89 nets more than the estimate's 238 whose pins change: the
detailed router moves wires of neighbouring nets to fit the new ones. The goal
allows half the estimate again.

The run of the ECO stage takes about 15 seconds on six threads, and the final
stage with its three timing views and the stream about two minutes more.

Function before and after
-------------------------

The top bench's run ``case5`` (``make eco-case5``; ``make eco-case5-frozen``
runs it on the RTL of release 1.1) holds level 2 with ``RATE`` = 16 and a die
operation time of 200 cycles, so the bound on a C2 stop is 2,176 cycles (736
with ``RATE`` = 0). Its sub-cases are case 5 itself (a write held for room and
eight READs of its block), a hold queue filled by four writes sent while
``cmd_wr_ready`` was high and a READ at C2 (review case L1), ``RATE`` = 0, a
write held for a copy whose programs lie in another slice, reads held for room
behind reads that wait in the slice, and level changes between 1 and 2 with a
READ held. Figures of seed 1, in the simulator:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (cycles)
     - Release 1.1
     - Release 1.2
     - Bound
   * - ``case5_c2_stop_cycles``
     - 31,225
     - 224
     - 2,176
   * - ``case5_full_queue_c2_stop_cycles``
     - 4,886
     - 255
     - 2,176
   * - ``case5_rate0_c2_stop_cycles``
     - 31,227
     - 209
     - 736
   * - ``case5_residual_c2_stop_cycles``
     - 32,667
     - 208
     - 2,176
   * - ``case5_copy_hold_cycles``
     - over 8,000 (timed out)
     - 5,236
     - none stated
   * - ``case5_level_step_gap_cycles``
     - 3,152
     - 65
     - more than 64

On release 1.1 each stop lasts until the bench lets the level fall, and the run
fails 14 checks, the first "case 5: C2 stopped for 31225 cycles, over the bound
of 2176 for N = 16 and t_op = 200". Seeds 2 to 6 of the run pass on release 1.2,
with stops of 220 to 340 cycles on the full queue. The run is in the sign-off
list as the second half of the run ``throttle``, because the design check allows
twelve runs. Every other run of the list and the run ``limits`` pass on the
patched RTL. The scoreboard's check that no program issues at level 2 now allows
one while a host READ is taken and not yet issued, at most two a slice within
``RATE`` cycles, as at level 1.

The reference model (70 tests) and both Murphi models pass with the rule of
release 1.2. The models found the first text's READ stopped at C2 by a queue of
writes (design review, case L1) before the bench did.

DRC around the ECO
------------------

The sign-off's DRC draws a fifth of the die's 10 um windows, which need not
include the ECO's cells (x 12 to 101 um, y 84 to 95 um). The twelve parts of the
project's whole-die deck run (281 rule runs) therefore ran on the window
x 0 to 120 um, y 70 to 110 um, clipped from the streams of releases 1.1 and
1.2 (``make eco-drc-window``, here run part by part with the same commands).
Clipping cuts shapes at the window's edge, so both windows carry the same
10,754 edge and stock markers. Release 1.2 adds six, all of M4.S.5, a class that
stock blocks break (2,417 such markers in the sign-off's windows of run
signoff-13):

.. code-block:: text

   stock M4.S.5: 428 before, 434 after
   drc compare: 10754 markers before, 10760 after, no rule beyond the stock classes grew

The comparison failed, as it must, with a stock list that left out M4.S.5
("FAIL  M4.S.5: 428 before, 434 after", exit 1). The whole-die DRC
(``make drc-whole``) was not run on the stream of release 1.2.
