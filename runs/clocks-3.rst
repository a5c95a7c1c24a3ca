clocks-3: the far partitions came out up to 62 ps after the top's registers, and flat timing missed at SS
==========================================================================================================

Flat timing on the exports of run signoff-14 missed setup at SS by 14.7 ps on 23 port endpoints
(``cmd_valid`` and ``cmd_data`` into the router and ingress, ``dop2_ready`` and ``cpl2_valid`` into
slice 2, ``cpi_valid`` into the copy partition, ``cpl0_data`` into slice 0), while every level met its
own budgets. Its listing of mean latency at SS put the top's registers at 542.2 ps, the copy partition
at 585.9 ps and the slices at 544.8, 568.2, 588.7 and 604.5 ps.

Cause
-----

The top's port budgets count from the mean clock arrival of the registers. In flat timing that is the
die's mean, and 33,000 of its 40,000 registers sit in the partitions, so with slices 2 and 3 and the
copy partition late the die's mean came about 30 ps after the top's. Each input port's delay then started
30 ps later in flat timing than in the top's sign-off, which the top's input paths (+12.5 ps there) did
not have.

The tree stage's balancing (run record clocks-2) could only delay a partition that came out early. A
session that printed the path to each partition's clock pin on the tree of run signoff-14 showed why they
came out late: the tree builder takes each partition as a single sink and reaches the far slices only
four levels down, so slice 3's pin had its clock at 334 ps and slice 0's at 285 ps, and each partition's
own tree (284.5 ps in a slice, 372.4 ps in the copy partition, from their slow views) adds to that. A
partition's pin cannot be reached much earlier: a trial that hung the pins on nets higher up the tree
put long wires on buffers that drive thousands of registers and moved their mean by 10 to 15 ps, and one
that gave each pin a buffer of its own high in the tree arrived 50 to 200 ps later on the long wire.

Fix
---

The partitions set the target and the top's registers follow (``flow/tarazed_sqe/clock.tcl``):

- a repeater on a late partition's path that stands within 5 um of its own driver comes off (the slices'
  leaf buffers, 0.3 to 0.8 um from the buffer before them, 12 to 16 ps each);
- the latest partition's mean arrival becomes the target, and every branch that leaves the partitions'
  paths (ten on this tree) gets a buffer of its own, which delays the top's registers and the binding
  RAM to it;
- each partition is then brought to the target by buffers at its pin and the size of the buffer that
  drives the pin alone, aimed 7 ps early, since on the routed wires the pins read 4 to 9 ps later against
  the registers than on the tree stage's estimates;
- the ECO stage does the same on the extracted tree (``flow/tarazed_sqe/eco.tcl``): delay buffers at a
  partition's pin come off while it is late and go on while it is early, and otherwise the pin's driver
  takes the size that brings it nearest the registers' mean.

Trial
-----

The top from its tree stage on, on the placed top and partition layouts of run signoff-14 (release 1.3's
RTL before the binding repair), with flat timing on the flow's own parasitics (``make flat-timing
FLAT_FROM=flow``):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - mean clock latency at SS
     - run signoff-14
     - trial
   * - top's registers (6,710)
     - 542.2 ps
     - 571.1 ps
   * - copy partition (3,942)
     - 585.9 ps
     - 569.2 ps
   * - slices 0 / 1 / 2 / 3 (7,337 each)
     - 544.8 / 568.2 / 588.7 / 604.5 ps
     - 559.2 / 562.4 / 561.7 / 567.6 ps
   * - flat timing, func SS setup
     - -14.7 ps, 23 endpoints
     - +27.3 ps
   * - flat timing, func FF hold
     - +10.4 ps
     - +10.7 ps
   * - top's ECO stage, worst setup / hold (flow's own timing)
     - +12 / +14 ps
     - +10 / +13 ps

On the trial top, the sign-off command's ``slack``, ``electrical``, ``clocks``, ``corners`` and
``parasitics`` checks (``--only``, with the partitions' views of run signoff-14) passed: setup +27.4 ps
at SS and hold +12.5 ps at FF, against +12.5 and +10.5 ps in run signoff-14, and 22 of 22 clock items.

The tree stage's log of the trial::

    clock: 10 branches of clk delayed by 1 buffers each, registers at 598 ps against 606 ps
    clock: u_slice3 1 buffers at its pin, driven by BUFx12f_ASAP7_75t_R, at 601 ps against 598 ps of clk

and of its ECO stage::

    clock: u_slice3 8 ps from the mean 571 ps, 0 delay buffers off, 0 on, driven by BUFx12f_ASAP7_75t_R, about 8 ps after

The tree stage's own report read -124 ps after its repair, on ``dop0_data`` from slice 0, against
-55 ps in run signoff-14. It times output ports from a register at 554.8 ps, which the constraints took
as the mean, 43 ps before the mean of 598 ps in the stage's log; why the constraints took that register
was not traced. Routing and the ECO stage repaired to +10 ps as before.

Not checked in the trial: the sign-off command's whole runs, the partitions (unchanged), and the binding
repair's RTL.

Sign-off
--------

One ``make signoff`` from a clean checkout at d1c8c61 (run signoff-15, with the binding repair of run
record bind-2) gave ``SIGNOFF PASS`` at every level and passed every own check in 96 minutes. The top's
tree stage delayed 16 branches by two buffers each (registers at 604 ps against the latest partition's
595 ps), and its ECO stage left every partition within 3 ps of the registers' mean of 566 ps, with no buffer
added or removed and one pin's driver resized (slice 3's, BUFx8 to BUFx5). Flat timing on the sign-off runs' exports:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - on the sign-off runs' exports
     - run signoff-14
     - run signoff-15
   * - mean clock latency at SS: top / copy partition
     - 542.2 / 585.9 ps
     - 570.1 / 575.0 ps
   * - slices 0 / 1 / 2 / 3
     - 544.8 / 568.2 / 588.7 / 604.5 ps
     - 565.1 / 558.7 / 564.5 / 573.2 ps
   * - flat timing, func SS setup
     - -14.7 ps, 23 endpoints
     - +36.3 ps
   * - flat timing, func FF hold
     - +10.4 ps
     - +10.4 ps
   * - top's sign-off setup (SS) / hold (FF)
     - +12.5 / +10.5 ps
     - +24.0 / +11.3 ps
