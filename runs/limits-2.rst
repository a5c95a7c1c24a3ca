limits-2: the write buffer and release cases of the 10-cycle bound fixed in the RTL
====================================================================================

Run limits-1 measured three cases of the top bench's run ``limits`` over the 10-cycle bound from
command to die operation on an idle die (design review C3, C4 and F7). This run changes the slice and
the router at the causes of C3 and F7 and measures all four cases of the run again, with the same
bench, seed 1, in RTL simulation (``make limits``).

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - case (slice 1)
     - limits-1
     - limits-2
     - state
   * - C3: READ behind one to six PROGRAMs released by a fall of the level from 2 to 0
       (``limits_write_buffer``)
     - 16
     - 10
     - met, row removed
   * - C4: ERASE at level 1 against a PROGRAM made eligible by a grant (``limits_round_robin_erase``)
     - 10
     - 10
     - met
   * - C4: READ after a ``dop_ready`` stall (``limits_round_robin_stall``)
     - 32
     - 11
     - miss, listed
   * - F7: READs behind a released ERASE whose die empties before C5 (``limits_release_empties``)
     - 11
     - 9
     - met, row removed

In C3 the worst by PROGRAMs ahead is now 9, 10, 9, 10, 10 and 10 cycles for one to six. A sixth
PROGRAM stops C2 at a full C3 skid in one of 33 rounds, where it did in 20 before.

C3: cause and fix
-----------------

The scheduler read ``u_cmd_ram`` at C7 in every cycle of the burst, so the C5 writes of the PROGRAMs
ahead waited in the two-entry command write buffer, and ``command_write_full`` held C5 and stopped
the pick for two cycles after every two commands. The READ reached C5 late and lost its first two
pick cycles to its own write.

C5 writes now go ahead of the scheduler's reads. The scheduler picks a die whose candidate needs a
memory read only while the buffer is empty, or holds one write and no operation is at C7
(``memory_free``), so the buffer has room for the C5 write in the cycle of the read. A die whose
candidate sits in a bypass entry (``bypass_ready``) is picked at any time: an entry counts until C5
takes another command for its die, and the entry that the next load replaces does not count. A full
buffer that writes its head takes the new write in the same cycle. A die held back for three cycles
in a row (``MEMORY_WAIT``) gets one read, and C5 waits in that cycle only if the read meets a full
buffer (``issue_memory``). Without that limit the slice bench's ``workload`` and ``reset`` runs found
no die operation for 8 cycles with work eligible, and ``r7`` found no ``prog_wait`` in a grant
period. A sweep of the limit on an earlier form of the change, which held C5 on the C7 read itself,
gave 11 cycles in C3 for 2, 4 and 5, and 10 for 3 and 6. The earlier form also matched each die's
candidate slot against the entries, which cost 880 cells in synthesis and put the C7 read on a new
worst path (+17.5 ps, ``issue_die`` to ``u_order.kind``), so the final form reads flops only.

At five PROGRAMs ahead the cycle over nine goes to a completion that takes C5 ahead of a younger
PROGRAM of its die (offset 8), or to the read after three held cycles (offset -4, trace of slice 1,
the router's columns left out). Die 0's PROGRAM is picked in cycle 28490 after three held cycles, its
read meets the full buffer in 28491 and C5 waits, and the READ to die 63 enters C5 in 28492 and is
picked from its bypass entry in 28493 with the buffer still full::

    cycle 28490: s1 c4 1 cid 3778 die 4 ready 1 | c5 entry 1 bypass 0 completion 0 die 2 | buffer 11 | pick 1 die 0 class program | issue 1 die 23 memory 0
    cycle 28491: s1 c4 1 cid 3779 die 31 ready 0 | c5 entry 0 bypass 0 completion 0 die 2 | buffer 11 | pick 0 die 0 class other | issue 1 die 0 memory 1
    cycle 28492: s1 c4 1 cid 3779 die 31 ready 1 | c5 entry 1 bypass 1 completion 0 die 2 | buffer 11 | pick 0 die 0 class other | issue 0 die 0 memory 0
    cycle 28493: s1 c4 0 cid 3779 die 31 ready 0 | c5 entry 0 bypass 0 completion 0 die 2 | buffer 11 | pick 1 die 31 class read | issue 0 die 0 memory 0

F7: cause and fix
-----------------

The ERASE released from the hold queue won the merge over the on-time READ to die 44, because the
router's rule for a stream command for an empty die applied only against a rival whose die might be
empty, and die 36's completion still waited at the slice's inlet. At C5 the completion then went
ahead of the younger ERASE of its die, so the READ lost a second cycle.

A stream command for an empty die now goes ahead of every rival (``pick_stream``). The ERASE loses the
merge to the run of READs and meets the completion behind them. The occupancy's ``empty_soon`` and the
router's ``rival_empty`` are gone. The run's check that the case reached its state now asks that the
ERASE stood as a rival against an on-time READ with die 36 busy and then found the die empty at C5
(10 rounds), since it can no longer win that merge.

Bench changes
-------------

The top sign-off's mutants left two survivors in the new slice logic (``memory_turn`` inverted in
slice 1, and in slice 3 the compare of die 20 in ``bypass_ready`` inverted) and one in the ingress count
(``u_ingress.cycle[0]`` stuck at 0), which the copies run had caught through its release burst with
busy dies before the change. The run ``merge`` now has ``bound_write_buffer``: in every slice, erases
queued on dies 0 to 23 behind a ``dop_ready`` stall issue from ``u_cmd_ram`` when it returns, while
five erases for those dies and a read to the idle, empty die 31 arrive, at five offsets. The order of
the queued erases turns from round to round, so that each die is once read from the memory while the
bypass entries hold others. The read takes 10 cycles at worst (15 on main's RTL). With ``memory_turn``
inverted it takes 21, and with die 20's compare inverted a lost C5 write makes a die operation that no
command asked for. In the copies release burst with busy dies every fourth read of the run now goes
to one of the busy dies. On time and for a busy die, it loses the merge to a release, so the check that
some read met a release (a read at 10 cycles) holds again under the new rule: 7 of 28 reads are late
(14 on main's RTL), and with the ingress count stuck none is, so the run fails. A check that the copy
had retired before the last read was sent was added.

C4 after a stall
----------------

While the READ's C5 write stands in the command write buffer and the older READs are read from the
memory, only dies in bypass entries are picked, and the READ waits for the two older READs still
held there (dies 61 and 62). It takes 11 cycles at offsets -1 to 20. A rule that picks a command just
loaded into a bypass entry first, without moving the pointer and with a limit of 31 passes in a row,
gave 9 cycles in all four cases of the run. It is not in the RTL: its limit has no test, and the
run's checks that the READ and the ERASE lost a pick must be restated for it as they were for F7.

What was run
------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - check
     - main (a9a019a)
     - this change
   * - ``make limits``
     - passes, 3 listed misses
     - passes, 1 listed miss
   * - slice sign-off bench, coverage, mutants
     - pass; 100% lines, 99.5% branches; mutants 100% and 95%
     - pass; 100% lines, 99.5% branches; mutants 100% and 95%
   * - top sign-off bench, coverage, mutants
     - pass; 99.7% lines, 98.8% branches; mutants 96.7% and 100%
     - pass; 99.7% lines, 98.8% branches; mutants 96.7% and 100% (survivor 15, the walker's count, as
       on main)
   * - slice placement, worst setup slack (ideal clocks)
     - +22.6 ps, ``dop_ready`` to ``u_dop.spare_count[0]``
     - +19.6 ps, ``dop_ready`` to ``u_dop.spare_count[1]``
   * - slice placement, cells and utilization
     - 20,541, 54.0%
     - 21,230, 54.5%
   * - model tests, formal models, xcheck, random start
     - 56 model tests pass; ``sqe_pipeline.m`` 1,042,785 states and ``sqe_messages.m`` 4,460,539, no
       violation; xcheck and six random starts pass
     - 56 model tests pass; ``sqe_pipeline.m`` 1,007,123 states and ``sqe_messages.m`` 4,460,539, no
       violation; xcheck and six random starts pass

The benches' figures changed as follows (sign-off bench runs, seed 1 unless named).

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - main
     - this change
   * - slice ``dieops_per_kcycle``, ``burst_write``, ``burst_mixed``
     - 1,000, 1,000, 897
     - 1,000, 1,000, 897
   * - slice ``mixed_dieops_per_kcycle``
     - 463
     - 499
   * - slice ``workload_dieops_per_kcycle`` (seeds 1 and 2)
     - 387, 387
     - 399, 394
   * - slice ``slice_req_to_dop_cycles``, ``slice_batch_req_to_dop_cycles``
     - 5, 5
     - 5, 5
   * - top ``cmd_to_dieop_cycles`` in ``workload`` (both seeds), ``copies``, ``merge``
     - 9, 9, 10, 9
     - 9, 9, 10, 10
   * - top ``workload_end_ns`` (seeds 1 and 2)
     - 16,724, 16,726
     - 16,754, 16,765
   * - top ``copy_in`` and ``copy_out_words_per_kcycle``, idle figures
     - 1,000, 1,000, 409 and 6,015 ns
     - unchanged

The ``merge`` figure is 10 from its new case ``bound_write_buffer``. The top's workload ends 30 ns
later.

The worst path of the placement is the same ``dop_ready`` path as before, whose logic is unchanged,
and no path through the new logic is among the 20 worst. The scheduler's worst path to
``issue_slot`` has 93 ps (100 ps before). The copy partition was not touched and not run. The
slice's routing, sign-off timing at SS and the top's layout were not rebuilt.
