bound-1: command to die operation on an idle die, at the slice's C5
====================================================================

The requirement allows at most 10 cycles from a command to the die operation on an idle die. The top
bench's directed runs measure it for READs sent to idle, empty dies of one slice while other traffic
reaches that slice's C5, where commands and completions take the die state one a cycle. All runs are
the RTL simulation of the top bench, seed 1 (the top's sign-off bench run ``merge``, and at the second
change the run ``bound``). Three cases missed the bound at the release RTL of the previous sign-off runs. Three changes of the slice's
choice at C5 fixed them, one at a time. A fourth case, found later, missed the bound at 12 cycles, and a
fourth change fixed it (see Case C9). Every case now measures 9 cycles.

Cases and results
-----------------

.. list-table::
   :header-rows: 1
   :widths: 36 11 13 13 13 13

   * - case (slice 2 or 3, reads one a cycle)
     - release RTL
     - C5 change 1 (21c7dd7)
     - C5 change 2 (7d5d885)
     - C5 change 3 (e8c57b4)
     - C5 change 4
   * - 20 reads to idle dies among 8 completions (``bound_completions``)
     - 12
     - 9
     - 9
     - 9
     - 9
   * - 1 to 4 reads to die 96, then a read to an idle die (``bound_same_die``)
     - 9, 10, 11, 12
     - 9, 10, 11, 12
     - 9, 9, 9, 9
     - 9, 9, 9, 9
     - 9, 9, 9, 9
   * - reads to idle dies with one read to a busy die among them, 8 completions arriving
       (``bound_behind_busy``)
     - not run
     - 11 (die latencies 1 to 4)
     - 11
     - 9
     - 9
   * - two reads to die 122 around its completion, then a read to idle die 123, 21 offsets
       (``bound_own_die``)
     - not run
     - not run
     - not run
     - 12 (offset -4)
     - 9

Change 1: a completion passed over for three cycles took C5 for a cycle, and every READ behind it lost
that cycle. A command whose die was empty when it entered the C4 skid now goes ahead of any waiting
completion. The completion's wait stays bounded because no die empties while it waits (the
specification's Queue slice then derived at most 160 cycles), and the slice bench's run ``r1`` checked that
a completion among commands was freed within 8 cycles of the last command for an empty die. A slice whose
commands always go first fails that check (freed 34 cycles after it).

Change 2: a command to the die that C5 wrote in the previous cycle waited a cycle, because the die's
flops hold the write only from the next cycle. Three or four reads to one die ahead of a read to an idle
die therefore cost it one or two cycles. C5 now takes the update registers' state for that die (one
multiplexer level after the die multiplexer, its select made from flops), so such commands enter one a
cycle::

    3 reads to die 96, then die 100: 11 cycles      (change 1)
    3 reads to die 96, then die 100: 9 cycles       (change 2)

The third case came from the review of the C5 rule (design review, case C1). A command for a busy die
(one with a queued command) was not marked, so it gave way at C5 to the completions that arrived before
it, and a marked READ behind it in the C4 skid lost those cycles::

    ERROR: ... qid 120 cid 42 to idle die 120 took 11 cycles to its die operation
    reads behind a busy die among completions, die latency 1: slowest 11 cycles

Change 3: a command now goes ahead of a waiting completion unless it is a later command for the
completion's own die, whose slot the completion frees. The mark of a command for an empty die is no
longer needed and is gone (one bit less in the C4 skid). The completion's wait stays bounded, because
every command that passes it takes a free slot of another die and no slot frees while it waits: at most
284 cycles (the specification's Queue slice). The slice bench's run ``r1`` now checks that a completion
among two rounds of commands to the other dies is freed within 8 cycles of the last of them, and that a
command to its own die sent after it takes the slot that it frees. A slice whose commands always go first
fails it (command used slot 1, expected 0).

The choice compares the skid's die with the completion's die, both from flops. The slice's layout with
change 3 gave +13 ps setup and +4 ps hold at the end of the flow, against +8 ps and +12 ps with change 2,
whose sign-off timing passed. Completions now wait longer under back-to-back commands, and the slice
bench's mixed run reports 463 die operations a kcycle against 481 with change 2 (workload 389 against
385).

Case C9
-------

A reading of the slice's RTL after change 3 found a case that no run drove (design review, case C9). A
command for a die whose completion arrived just before it waits at C5 for that completion, because it must
not take the slot that the completion frees, and the C4 skid holds everything behind it. The top bench's
run ``bound`` (``make bound``, not one of the twelve sign-off runs) now sends a read to die 122, then two
more reads to die 122 and a probed read to the idle die 123 one a cycle, and sweeps the first read's
arrival against die 122's completion over 21 offsets. At offset -4 the first read and the completion are
accepted by slice 3 in one cycle::

    3243  C5 takes the first read (older than the completion)
    3244  C5 idle: the second read waits for the completion, which waits for the first read's die write
    3245  C5 takes the completion
    3246  C5 takes the second read
    3247  C5 takes the read to die 123, two cycles late
    3248  command write buffer full after the first read's u_cmd_ram read: no pick
    3250  the read to die 123 issues; its die operation is valid in 3252

=========  =========  ====  ========
offset     -16 to -5  -4    -3 to +4
slowest    9          12    9
=========  =========  ====  ========

The miss was first listed in the sign-off's open items as ``tarazed_sqe-bound`` (99b8b86), and ``make
bound`` passed only while that row listed it (it failed with the row removed). The trace was taken with a
probe module bound to the slice in a scratch build and is not committed.

Change 4
--------

A later command for the completion's own die now also goes first while the completion cannot take C5
anyway, because C5 wrote its die in the previous cycle. It takes another free slot, as it already did while
the response path was full, so C5 never stands idle with a command waiting. The completion's wait bound
grows by the die's 7 other slots, to 291 cycles. The change is one term of the C5 choice in the slice's
queue::

    assign command_turn = command_valid && (command_first || !retire_able || (command_die != retire_die) ||
                                            (update_valid && (update_die == retire_die)));

Every one of the 21 offsets now measures 9 cycles, so ``bound_own_die`` joins the run ``merge``, and the
run ``bound``, its make target and the pending row are gone again. The top bench's twelve sign-off runs
pass (every case of ``merge`` at 9 cycles), as do the slice bench's fifteen runs, its coverage and its
mutants (survivor 96 only; workload 387 die operations a kcycle against 389, mixed 463).

The first slice layout with the change failed sign-off hold at input ports (-8.4 ps at TT, cpl_data[11]
to u_completion_inlet.spare_data[10]), while the flow's ECO stage saw +10.4 ps. Run record eco-3 gives the
cause, a flow fault, and its fix. With it the slice's sign-off timing passes at +4.1 ps setup and +9.3 ps
hold (run c9-slack).

What was not run
----------------

The review's cases C3 (a full C5 write buffer after the throttle level falls) and C4 (the scheduler's
round robin at level 1 or after a ``dop_ready`` stall) have no directed run. They are known limits in the
design review and the README. The directed cases of the run ``bound`` are now part of the run ``merge``,
which keeps the top at the twelve bench runs that its limits allow.
