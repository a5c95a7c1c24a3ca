limits-1: the design review's traced cases C3, C4 and F7 against the 10-cycle bound
====================================================================================

The design review traced three cases in which a command to an idle die could take more than the
requirement's 10 cycles, and none had a run. The top bench's run ``limits`` now drives each one on the
release RTL (tag v1.0, unchanged since 77229a6), seed 1, in RTL simulation (``make limits``). Every
measured command is judged against each condition of the bound in the specification (Merge and
latency): the command type, an empty die at the router when the command is taken, ``dop_ready`` high
from the next cycle, no stop at C2 ahead of it, and not held. A round that breaks a condition is
printed with the condition and is not counted. Each case also checks once that it reached the state
its review row describes (a full command write buffer while the READ waits, a lost pick, a die that
empties before C5), so that a figure cannot come from a round that missed its state.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 24 10 26

   * - case (slice 1)
     - sweep
     - worst
     - state
   * - C3: 24 PROGRAMs queued at level 2, the level falls to 0, then PROGRAMs for busy dies and a READ
       to an empty die (``limits_write_buffer``)
     - 1 to 6 PROGRAMs ahead, offsets -8 to 24 cycles from the fall
     - 16
     - miss, listed
   * - C4: an ERASE to an empty die at level 1 against a PROGRAM that a grant makes eligible
       (``limits_round_robin_erase``)
     - offsets -12 to 0 from the grant
     - 10
     - meets the bound, no margin
   * - C4: a READ to an empty die after a ``dop_ready`` stall, with a READ on each other die of the
       slice (``limits_round_robin_stall``)
     - offsets -3 to 24 from the return of ``dop_ready``
     - 32
     - miss, listed
   * - F7: a released ERASE whose die empties just before C5, ahead of READs to empty dies
       (``limits_release_empties``)
     - the busy die's completion -12 to 6 cycles from the release
     - 11
     - miss, listed

In C3 the worst by PROGRAMs ahead is 11, 12, 13, 13 and 16 cycles for one to five. With six, a full
C3 skid stops C2 in 20 of 33 rounds, which leaves the bound's conditions, and the rest give 15. The
review's trace of about 31 cycles was therefore not reached inside the conditions.

Causes
------

The causes below were read from the simulator's trace of slice 1.

C3 (five PROGRAMs ahead, offset 8). The scheduler issues a PROGRAM of the burst in every cycle, and
each C7 read takes ``u_cmd_ram``'s port, so the C5 writes wait in the command write buffer. After
every two commands ``command_write_full`` holds C5 (``command_hold``) for two cycles. The pick stops
(``pick_enable`` low) only once the buffer is full, and the C7 read of the last pick still holds the
port in the next cycle, so each stop lasts two cycles. One more C5 cycle goes to die 35's completion
ahead of the later PROGRAM for its die. The READ enters C5 five cycles late, its own write fills the
buffer again, and the pick is stopped in its first two eligible cycles: 16 cycles.

C4 after a stall. Before the stall the scheduler picked four dies. The READ to die 63 reaches C5 on
time and is eligible from C6, but ``read_grant`` serves the READs still eligible above the read
class's pointer one a cycle, and die 63 is last among them: 23 picks go first, 32 cycles. With
``dop_ready`` high in the cycle that the READ is taken too (offset 0) it takes 31.

C4 at level 1. At the grant the ERASE reaches C5 through the bypass. In the next cycle the other
class's requests are die 11 (the PROGRAM that now has credit) and die 20 (the ERASE), and the pointer
stands past die 10, so the PROGRAM wins. The ERASE is picked one cycle later and takes 10 cycles.

F7 (offset -3). Die 36's completion is accepted but waits at the inlet while commands of other dies
take C5, so no ``free_valid`` reaches the router and ``rival_empty`` stays low. The released ERASE
wins the merge over the on-time READ to die 44. At C5 the ERASE is younger than the completion of its
own die, so the completion goes first, and the ERASE then loads a bypass entry. The READ to die 44
behind it in the C4 skid loses one cycle at the merge and one at C5: 11 cycles.

What was changed
----------------

No RTL. The run, its watcher (``tb/top/tb_limits_watch.sv``, bound into the bench and named only in
the RTL file list, since it reads the router and slice 1 by hierarchical names that the top's gate
netlist lacks) and the make target were added. The three misses stand in ``signoff/pending`` as
``tarazed_sqe-limits-write_buffer``, ``-round_robin_stall`` and ``-release_empties``. ``make limits``
passes only while each miss it sees is listed there, and fails on any other error. It was seen to fail
with the rows left out.

Each fix would change the slice's order of work, so none was made on the signed-off layout. The
review's proposal for C4 (a command just loaded into a bypass entry picked first) would also serve
the stall case. C3 needs the command write buffer to drain while the scheduler reads from memory
every cycle, and F7 a C5 rule for a younger command of the completion's die when a command for an
empty die waits behind it. None of these was written or run.

What was run
------------

``make limits`` (the run ``limits``, 90,012 cycles), the same run with the trace for the causes, and the
runs ``merge`` and ``room``, which still pass (``merge`` at 9 cycles). The top's sign-off bench,
coverage and mutant checks ran on the changed bench (run lim-top, see the run table). Other seeds and
the gate-level bench were not run for ``limits``.
