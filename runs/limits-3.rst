limits-3: the READ after a stall picked ahead of the read round robin
======================================================================

Run limits-2 left one case of the top bench's run ``limits`` over the 10-cycle bound: a READ to the
idle, empty die 63 sent around the return of ``dop_ready`` after a stall, while one READ queues on each
of dies 32 to 62 (design review C4, 11 cycles). This run adds the rule that limits-2 had tried outside
the RTL, with a limit and a unit bench for it, and measures all four cases again (``make limits``, seed 1,
RTL simulation).

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - case (slice 1)
     - limits-2
     - this run
     - state
   * - C3: READ behind one to six PROGRAMs released by a fall of the level from 2 to 0
       (``limits_write_buffer``)
     - 10
     - 10
     - met
   * - C4: ERASE at level 1 against a PROGRAM made eligible by a grant (``limits_round_robin_erase``)
     - 10
     - 10
     - met
   * - C4: READ after a ``dop_ready`` stall (``limits_round_robin_stall``)
     - 11
     - 9
     - met, row removed
   * - F7: READs behind a released ERASE whose die empties before C5 (``limits_release_empties``)
     - 9
     - 9
     - met

Cause and fix
-------------

While the READ's C5 write waits in the command write buffer and older READs are read from
``u_cmd_ram``, only dies whose candidate sits in a bypass entry can be picked. Under the round robin
alone the READ waited there for the older READs of dies 61 and 62, which still sat in bypass entries.

The bypass block now names the die of the last load while its entry counts (``bypass_fresh``, from
the load pointer and the entries' flops). The scheduler picks that die's READ ahead of the read round
robin and leaves the round robin's pointer where it was. A pick that passes another die with a READ
asking counts, and after 31 in a row (``FRESH_PASSES``) the round robin picks once, which clears the
count. While loads arrive one a cycle each die can be loaded only once before a completion takes C5, so
31 passes need port stalls that leave C5 time for completions between loads. The trace of the stall
case at offset 5 shows the READ for die 31 of slice 1 entering C5 into a bypass entry in cycle 42615
and picked in the next cycle, with the write buffer holding one write::

    cycle 42615: ... | c5 entry 1 bypass 1 completion 0 die 20 | buffer 00 | pick 1 die 11 class read | issue 1 die 10 memory 1
    cycle 42616: ... | c5 entry 0 bypass 0 completion 0 die 20 | buffer 10 | pick 1 die 31 class read | issue 1 die 11 memory 1

The same turn for PROGRAMs and ERASEs was run first. It brought the ERASE of C4 to 9 cycles, but the
PROGRAM last loaded at level 2 was then issued first when the level fell, which moved the issue times of
the 24 released PROGRAMs by a cycle. In C3 with six PROGRAMs ahead (offset 8) two completions then took
C5 ahead of younger PROGRAMs of their dies, and the READ took 11 cycles. The turn is therefore for READs
only, which the design review's C4 row and the specification's Queue slice section state.

Bench changes
-------------

The check that the stall case reached its state asked that the READ lost a pick to another read,
which the new rule removes. It now asks that the READ was picked while another die of the slice had a
READ eligible (25 of 28 rounds). The scheduler's unit bench (``tb_sqe_slice_sched``, ``make
fresh-limit``) drives the scheduler's inputs directly. Die 0 keeps a READ eligible while a fresh READ of
dies 1 to 31 arrives every cycle, and exactly 31 fresh READs go first (from two start dies). Fresh
READs with nothing else asking do not count (100 in a row), a fresh pick leaves the pointer (picks 3,
20, 7), and a fresh ERASE waits its turn. Built with a limit of 30 (``make fresh-limit-bad``) the bench
fails, as it must.

What was run
------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - check
     - limits-2 RTL (1e2f203)
     - this change
   * - ``make limits``
     - passes, 1 listed miss
     - passes, no miss
   * - ``make fresh-limit``, ``make fresh-limit-bad``
     - not present
     - pass
   * - slice bench, 12 sign-off runs
     - pass
     - pass
   * - top bench, 12 sign-off runs
     - pass
     - pass
   * - slice ``workload_dieops_per_kcycle`` (seeds 1 and 2)
     - 399, 394
     - 395, 391
   * - slice ``mixed_dieops_per_kcycle``, ``dieops_per_kcycle``, ``slice_req_to_dop_cycles``
     - 499, 1,000, 5
     - 499, 1,000, 5
   * - top ``cmd_to_dieop_cycles`` (workload seeds 1 and 2, copies, merge), ``workload_end_ns``
     - 9, 9, 10, 10; 16,754 and 16,765
     - 9, 9, 10, 10; 16,754 and 16,765
   * - slice placement (ideal clocks)
     - +19.6 ps, 21,230 cells, 54.5%
     - +28 ps, 20,973 cells, 54.5%
   * - slice after the ECO stage (flow report, main's build folder)
     - +16.7 ps, hold +10 ps, 55.7% (run signoff-10)
     - +6 ps, hold +9 ps, 55.9%

The sign-off runs, coverage and mutants of every level and the layouts at this RTL are those of run
signoff-11 (``make signoff`` at 8d56d7c): both partitions SIGNOFF PASS, the slice at +7.7 ps setup, +8.7
ps hold and 55.9% utilization, with 100% lines, 99.5% branches and mutants at 100% and 95% (survivor 96,
as before). Its ``make limits`` gave the figures above. The reference model has no bypass entries and
was not changed, and the formal models do not hold the slice's scheduler, so neither was run again.
