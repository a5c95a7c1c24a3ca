limits-4: PROGRAMs and ERASEs for empty dies picked ahead of older work
=======================================================================

A fault report against the RTL of release 1.2 showed PROGRAMs and ERASEs for idle, empty dies missing
the 10-cycle bound in three sequences at the ports: writes sent around a fall of the throttle level
while 24 released PROGRAMs issue (12 cycles), an ERASE at level 1 picked beside a PROGRAM made
eligible by a grant after a completion took C5 ahead of a command in front of it (11 cycles), and an
ERASE sent as ``dop_ready`` returns from a stall while a READ is queued on 24 other dies (25 to 27
cycles). This run adds the three sequences to the top bench's run ``limits``, mends the slice's
scheduler, and measures every case again (``make limits``, seed 1, RTL simulation).

Cause and fix
-------------

The scheduler picked any eligible READ before any PROGRAM or ERASE, and the fresh turn ahead of the
round robin, which run limits-3 added, was for READs alone. A write for an empty die therefore waited
behind READs queued at a stall, behind PROGRAMs that a fall of the level released, or lost a pick to
a granted PROGRAM on top of the cycle that a completion takes at C5.

The scheduler now picks the eligible candidate of the die last loaded into a bypass entry ahead of
both round robins, whatever its kind, and keeps both pointers. A PROGRAM takes the turn only with the
credit, and the credit now falls on every program issue, the fresh one included. A fresh READ counts
a pass when another die has a READ eligible, a fresh PROGRAM or ERASE when any other die has a
candidate eligible, and after 31 passes in a row (``FRESH_PASSES``) the round robin picks once. A die
whose READ stays eligible is thus picked within 31 x 32 + 31 = 1,023 picks made while its candidate
may be read, and a die whose PROGRAM or ERASE stays eligible within as many such picks in which no
READ is eligible.

Run limits-3 had tried the same turn for PROGRAMs and ERASEs and left it out, because the last
PROGRAM loaded at level 2 stayed fresh until the level fell and then went first. Tried again here
without other change, it gave the same result: case C3 took 11 cycles, and in the round robin case
at level 1 the PROGRAM for die 43, last loaded while it waited for credit, issued at an earlier grant
than the one that the case sets up. The
bypass block now keeps a load fresh only up to the first cycle in which the scheduler may pick
(``bypass_new``, one flop), so a load that cannot be picked then, such as a PROGRAM without credit,
takes no later turn. Both cases are then back at 10 and 9 cycles.

A trace line of the grant case at offset -6 on the RTL of release 1.2 and after the mend (the ERASE
to die 52, taken 6 cycles before the grant)::

    release 1.2: erase to die 52 taken in 133818, issued after 11 cycles, completions of dies 44 and 45 3 and 3 cycles after their commands, 1 picks lost to a program
    mended:      erase to die 52 taken in 133842, issued after 10 cycles, completions of dies 44 and 45 3 and 3 cycles after their commands, 0 picks lost to a program, 1 picked ahead of eligible dies

Results
-------

Figures are the slowest command within the bound's conditions over each case's sweep.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - case (slice 1)
     - release 1.2
     - this run
     - state
   * - C3: READ behind one to six PROGRAMs released by a fall (``limits_write_buffer``)
     - 10
     - 10
     - met
   * - C4: ERASE at level 1 against a PROGRAM made eligible by a grant (``limits_round_robin_erase``)
     - 10
     - 9
     - met
   * - C4: READ after a ``dop_ready`` stall (``limits_round_robin_stall``)
     - 9
     - 9
     - met
   * - F7: READs behind a released ERASE whose die empties before C5 (``limits_release_empties``)
     - 9
     - 9
     - met
   * - input A: one to six PROGRAMs or ERASEs for dies 56 to 61 and a READ for die 63 after a fall
       from level 2 (RATE 16, both thresholds 0) while 24 PROGRAMs issue, from 4 cycles before the
       CTRL write's response to 12 after it (``limits_fall_writes``, 204 rounds)
     - 12
     - 10
     - met
   * - input B: PROGRAM for busy die 44, READ for busy die 45, ERASE for die 52 at level 1 (RATE 16)
       with dies 32 to 43 holding two PROGRAMs each, from 12 cycles before a grant to 1 after it,
       completions 2 to 4 cycles after the commands for their dies (``limits_grant_erase``, 42
       rounds)
     - 11
     - 10
     - met
   * - input C: PROGRAM for busy die 58, READ for busy die 59, ERASE for die 63 from r - 3 to r + 12
       around the return of ``dop_ready``, a READ queued on dies 32 to 55, completions 2 to 4 cycles
       after the commands for their dies (``limits_stall_erase``, 48 rounds)
     - 28
     - 10
     - met

The failing lines on the RTL of release 1.2 (the bench of this run on the RTL of commit cb28d5c)::

    limits fall_writes: PROGRAM cid 8289 to the idle, empty die 59 took 12 cycles within the bound's conditions, more than 10
    limits grant_erase: ERASE cid 13220 to the idle, empty die 52 took 11 cycles within the bound's conditions, more than 10
    limits stall_erase: ERASE cid 14119 to the idle, empty die 63 took 28 cycles within the bound's conditions, more than 10

Input C misses on the old RTL only when no pick was made in the ERASE's C5 cycle, so that its C5
write has left the command write buffer when it reaches the pick, the memory is free and every queued
READ goes first. With one completion lag (3 cycles) one round of 16 showed it (16 cycles), and the
sweep over three lags gives five rounds within the bound's conditions (28, 26, 21, 17 and 15 cycles).

Bench changes
-------------

The watcher records the first completion of named dies at ``cpl1`` and counts a pick as passing when
another die was eligible that reads first serves beside or ahead of the measured command. The round
robin case at level 1 asked that its ERASE lost a pick to a PROGRAM, which the fresh pick removes; it
now asks that the ERASE met the granted PROGRAM at the pick (1 round of 13). The slice bench's run
``r1`` sends a PROGRAM or an ERASE for an empty die 0 to 7 cycles after a stall with a READ queued on
each of dies 0 to 23 and holds it to 5 cycles from ``req`` to ``dop`` (6 on the slice of release 1.2
in the first round, 5 in all 16 after the mend). Its reads-first check lets a PROGRAM or ERASE taken
for an empty die pass an eligible READ when it shows within 6 cycles of being taken, stall cycles of
the port not counted. The scheduler's unit bench adds 31 fresh ERASEs passing a READ, fresh READs
beside an ERASE that do not count, a fresh ERASE ahead of a READ and an older ERASE, and a fresh
PROGRAM with and without the credit. The reference model's slice takes the same rule, with tests for
inputs A to C.

What was run
------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - check
     - release 1.2 RTL (cb28d5c)
     - this change
   * - ``make limits``
     - fails: 12, 11 and 28 cycles in the new cases
     - passes (10, 9, 9, 9, 10, 10, 10)
   * - ``make fresh-limit``, ``make fresh-limit-bad``
     - fails the new ERASE checks; bad case fails
     - pass; bad case fails on 'expected 31'
   * - top bench runs workload (seeds 1 and 2), merge, throttle, copies; ``make case5``
     - pass
     - pass
   * - top ``cmd_to_dieop_cycles`` (workload seeds 1 and 2, merge, copies)
     - 9, 9, 10, 10
     - 9, 9, 10, 10
   * - ``make case5`` figures (c2 stop, full queue, RATE 0, copy hold, residual, level step)
     - 224, 255, 209, 5,236, 208, 65
     - 224, 287, 209, 5,236, 210, 65
   * - slice bench, 12 runs in the sign-off's Verilator (``--only lock,design,bench,coverage``)
     - pass
     - pass; 100% lines, 99.55% branches; every run under 0.3 s
   * - slice ``workload_dieops_per_kcycle`` (seeds 1 and 2), ``burst_mixed_dieops_per_kcycle``
     - 395, 391, 897
     - 394, 388, 873
   * - top bench, 12 runs in the sign-off's Verilator (``--only lock,design,bench``)
     - not run
     - pass; merge 1.2 s, the slowest run (throttle) 5.2 s
   * - reference model tests
     - 70 pass (old tests)
     - 76 pass; six of the new ones fail on the old model
   * - slice placement (``make sqe_slice-place``, ideal clocks)
     - +28 ps, 20,973 cells, 54.5%
     - +17 ps, 21,072 cells, 54.6%

The placement's worst path runs from ``dop_ready`` to ``u_dop.spare_count[1]`` (+16.6 ps), which the
change does not touch, and the scheduler's worst endpoint in the report, ``u_sched.issue_slot[2]``,
has +48.7 ps. The base placement's own report was not kept, so the 11 ps between the two runs is not
traced to a path.

Not checked here: clock tree, routing, the ECO stage and sign-off of the slice (its +7.7 ps setup
margin at sign-off may not hold with 11 ps less at placement), equivalence, mutants, the gate-level
runs, and the top level with the new slice. The formal models do not hold the slice's scheduler.
