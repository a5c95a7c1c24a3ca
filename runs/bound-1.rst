bound-1: command to die operation on an idle die, at the slice's C5
====================================================================

The requirement allows at most 10 cycles from a command to the die operation on an idle die. The top
bench's directed runs measure it for READs sent to idle, empty dies of one slice while other traffic
reaches that slice's C5, where commands and completions take the die state one a cycle. All runs are
the RTL simulation of the top bench, seed 1 (``make bound`` and the top's sign-off bench run ``merge``).
Three cases missed the bound at the release RTL of the previous sign-off runs. Two are fixed in the RTL,
and one is a listed miss.

Cases and results
-----------------

==============================================  =============  ==========================  ===========
case (slice 2 or 3, reads one a cycle)           release RTL    C5 change 1 (21c7dd7)       C5 change 2
==============================================  =============  ==========================  ===========
20 reads to idle dies among 8 completions        12             9                           9
(``bound_completions``, run ``merge``)
1 to 4 reads to die 96, then a read to an        9, 10, 11, 12  9, 10, 11, 12               9, 9, 9, 9
idle die (``bound_same_die``, run ``bound``)
reads to idle dies with one read to a busy die   not run        11 (die latencies 1 to 4)   11
among them, 8 completions arriving
(``bound_behind_busy``, run ``bound``)
==============================================  =============  ==========================  ===========

Change 1: a completion passed over for three cycles took C5 for a cycle, and every READ behind it lost
that cycle. A command whose die was empty when it entered the C4 skid now goes ahead of any waiting
completion. The completion's wait stays bounded because no die empties while it waits (the
specification's Queue slice derives at most 160 cycles), and the slice bench's run ``r1`` checks that a
completion among commands is freed within 8 cycles of the last command for an empty die. A slice whose
commands always go first fails that check (freed 34 cycles after it).

Change 2: a command to the die that C5 wrote in the previous cycle waited a cycle, because the die's
flops hold the write only from the next cycle. Three or four reads to one die ahead of a read to an idle
die therefore cost it one or two cycles. C5 now takes the update registers' state for that die (one
multiplexer level after the die multiplexer, its select made from flops), so such commands enter one a
cycle::

    3 reads to die 96, then die 100: 11 cycles      (change 1)
    3 reads to die 96, then die 100: 9 cycles       (change 2)

The third case came from the review of the C5 rule (design review, case C1) and is not fixed. A command
for a busy die (one with a queued command) is not marked, so it gives way at C5 to the completions that
arrived before it, and a marked READ behind it in the C4 skid loses those cycles::

    ERROR: ... qid 120 cid 42 to idle die 120 took 11 cycles to its die operation
    reads behind a busy die among completions, die latency 1: slowest 11 cycles

A fix that keeps the completion's wait bounded must let the marked command leave the C4 skid's spare
entry ahead of the busy die's command, for another die only. That changes the skid and adds a
multiplexer level to the select of the die multiplexer, the slice's longest path (+47 ps after
placement, +22 ps at the last sign-off). It was not tried. The case stands in ``signoff/pending`` as
``tarazed_sqe-bound``, and ``make bound`` runs it in CI and passes only while it is listed.

What was not run
----------------

The review's cases C3 (a full C5 write buffer after the throttle level falls) and C4 (the scheduler's
round robin at level 1 or after a ``dop_ready`` stall) have no directed run. They are known limits in the
design review and the README.
