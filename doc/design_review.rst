Tarazed-SQE design review
=========================

The plan was reviewed before design work by readers who had only the
requirements and the plan, and who reported only faults they could show with a
failing case. A second review covered the plan as changed by the first. The
formal models then found further faults in the changed rules. Each table gives
the failing case, its severity, the fix now in the specification, and the run
that covers it. Bench runs are named by testbench and ``+test`` name (for
example ``top hazards``). Every bench run of the three sign-off lists passes at
commit a2cf52f, as do the model tests and both Murphi models, and the bench runs
pass again in the release run signoff-7 (commit 77229a6). Where a named run
does not drive the failing case, the result says so.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 24 16 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - R1
     - A command that took the slice bypass owned no slot, so its completion
       freed and reported another command's slot, and a second idle-die
       command overwrote the bypass register.
     - serious
     - Every command takes a slot and writes its context at C5. The bypass
       only replaces the C7 read and loads only while empty, and a completion
       frees the die's issued slot.
     - slice r1, slice order, model ``test_slice``
     - passes, bench check at a2cf52f, model passes
   * - R2
     - The single-port slice SRAMs could not take the C5 write and the C7 read,
       or the context write and a completion read, in one cycle, so an access
       was lost.
     - serious
     - Reads go first, and C5 writes wait in a two-entry write buffer with
       forwarding, whose ready returns through C4 and C3.
     - slice burst (``dieops_per_kcycle`` at least 1,000), slice mixed
     - passes, bench check at a2cf52f
   * - R3
     - A stall of a few cycles on ``cpi`` or ``cpo`` left fill and drain on
       the same staging bank for the rest of the page, corrupting data or
       raising a false CRC error.
     - serious
     - A bank arbiter lets the drain go first and the fill wait one cycle.
       The fill never overtakes the drain.
     - copy stalls, copy workload (1,000 words a kilocycle each way)
     - passes, bench check at a2cf52f
   * - R4
     - A copy declaring as many ranges as the table holds waited at C2 forever
       and froze all 256 queues.
     - serious
     - A copy has at most three source ranges. An invalid copy completes with
       COPY_RANGE and takes no entry.
     - top hazards with 8, 16 and 24 entries, Murphi case M9
     - passes, bench check at a2cf52f with 8 entries, Murphi passes. Runs
       t-haz16 and t-haz24 pass top hazards with 16 and 24 entries, set with
       ``+define+HAZ_ENTRIES`` on the simulator's command line (156 commands
       each, in 62,985 and 63,034 cycles against 63,130 with 8 in run t-top), and
       every other top run passes at both sizes.
   * - R5
     - A held write, a ninth command for a full die or a waiting copy's list
       beats stopped every queue at C2.
     - serious
     - Hold queues for each slice, per-die occupancy in the top, a separate
       copy path after C2, ``cmd_copy_ready`` and a circular list RAM.
     - top hazards, top workload (``cmd_to_dieop_cycles`` at most 10),
       ``sqe_pipeline.m``
     - passes, bench check at a2cf52f, Murphi passes
   * - R6
     - Clock gates opened only by ``wake`` or outstanding operations, so
       partitions saw no clock in reset, slept with throttled programs queued,
       and the copy partition slept mid-copy.
     - serious
     - The enable is ``wake`` or busy, and no handshake completes while a gate
       is closed.
     - top reset_x, slice r6, copy gate, Murphi case M10
     - passes, bench check at a2cf52f, Murphi passes
   * - R7
     - A level ``prog_allow`` let five programs through per window, and a
       one-cycle pulse was lost when the pick was a read.
     - serious
     - A ``prog_grant`` pulse sets a one-bit credit that a program clears, and
       ``prog_stop`` clears it at level 2.
     - slice r7, top throttle, model ``test_throttle``
     - passes, bench check at a2cf52f, model passes. Slice r7 sends one
       grant in a cycle whose pick is a read, and the program issues later
       with no further grant.
   * - R8
     - ``dop0`` crosses three slices in about 264 ps, so the 35% slice share
       missed the 555 ps port delay by 130 ps.
     - serious
     - The slices' edge flops are the port flops, and the slice budget is the
       port delay plus the crossing, about 260 ps inside the slice.
     - flat timing at SS with parasitics, top workload on dies of every slice
     - passes: top workload at a2cf52f, and flat timing of the assembled top
       (func SS setup +7.4 ps, worst on a copy port path).
   * - R9
     - An AXI4-Lite table access waited for a free C1 cycle, which a command
       burst never left.
     - minor
     - A pending access drops ``cmd_ready`` for one cycle and uses that bubble
       at C1.
     - top axi
     - passes, bench check at a2cf52f
   * - R10
     - Counters in ``axi_clk`` missed every other core event.
     - minor
     - Counters count in ``clk`` and are read as a synchronous path.
     - top axi, top workload (counters against the model)
     - passes in top axi, bench check at a2cf52f. Top workload reads no
       counter.
   * - R11
     - A core reset just after an ``axi_clk`` edge let the AXI side accept a
       write and then drop it.
     - minor
     - The AXI reset comes from the core synchronizer and is released no
       earlier. AXI readies are low while either domain is in reset.
     - top resets
     - passes, bench check at a2cf52f
   * - R12
     - Trim written just after disable reached the still-enabled sensor, and a
       stopped or disabled sensor left level 2 in force.
     - minor
     - Trim loads only while the synchronized enable is low, the first code
       is ignored, and a strobe watchdog sets a fault and level 1.
     - top sensor, model ``test_throttle``
     - passes, bench check at a2cf52f, model passes
   * - R13
     - The list loader got two entries a beat but the list RAM takes one write
       a cycle, shared with the walker.
     - minor
     - The loader holds every other beat, and the walker shares the port.
     - copy list
     - passes, bench check at a2cf52f
   * - R14
     - The 2% mesh share was allowed next to the sensor, whose pins need 1% in
       all, and a one-cut stack alone drops 5.7%.
     - minor
     - The sensor gets 0.7% on the mesh and 0.3% in its straps, at least 20
       cuts a rail, and a place between a VDD and a VSS bump site.
     - top static IR with the sensor pin drop
     - passes: 0.94% (VDD) and 0.66% (VSS) at the sensor's pins in the top's
       sign-off drop analysis, 1,040 cuts a rail.
   * - R15
     - With the copy partition on the south edge, a 33 um gap lay between it
       and the slices, over the 12 um channel limit.
     - minor
     - The copy partition sits 12 um under the slices, and the spare height
       lies along the south edge in the top region.
     - floorplan check in CI
     - passes on the routed top (``make tarazed_sqe-route-check``, channels
       9.7 to 12.0 um). CI checks the copy partition and a bad floorplan,
       since it places no top.

One reading held that the kit ships a simulation model of ``fakeram7_128x64``.
Its LEF and Liberty exist but its Verilog view is an empty stub, so the project
keeps its own behavioural model, checked against the LEF and Liberty pins.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 27 27 21 20

   * - Case
     - What held for the plan
     - Fix
     - Covered by
     - Result
   * - 1
     - A write held on copy A was released when A retired while a later copy
       B, admitted meanwhile, still read the same block.
     - A held write records every matching entry and leaves only when none is
       valid. No copy is admitted while any write is held.
     - top hazards, Murphi cases M7 and M8
     - passes, bench check at a2cf52f, Murphi passes. Top hazards offers a
       copy while a write is held on a running copy, and the write issues
       before the new copy touches the block.
   * - 2
     - A destination program that failed at the die went unreported, and the
       copy completed with success.
     - Any nonzero die status of a destination program gives COPY_PROGRAM.
     - copy errors, model ``test_copy``
     - passes, bench check at a2cf52f, model passes
   * - 3
     - After a reset with operations outstanding, a stale completion or page
       could meet a new operation of the same die or tag.
     - The channel side and the host front end discard all earlier
       operations, completions and pages before ``rst_n`` rises.
     - top resets, slice reset and copy reset, each with operations
       outstanding
     - passes, bench check at a2cf52f
   * - 4
     - A CRC failure found at drain could not stop the page, which was already
       on ``cpo``, and its program followed.
     - ``cpo_page_good`` at the page end, and the program only after a good
       page end.
     - copy errors, model ``test_copy``
     - passes, bench check at a2cf52f for a program only after a good page
       end, model passes. A page fails at drain only through a fault inside a
       staging bank, which no input at the ports can cause, so only the model
       test drives that case.
   * - 5
     - At level 2 stopped programs filled a die's eight slots, and reads of
       that die then filled the hold queue and stopped C2.
     - ``WRITE_SLOTS`` = 6 keeps two slots for reads, with ``cmd_wr_ready``.
       The models added three rules (cases M1, M2 and M4).
     - top throttle, top hazards, ``sqe_pipeline.m``
     - passes, bench check at a2cf52f, Murphi passes. Top throttle fills a
       die with stopped programs at level 2, then reads it and other dies,
       and ``cmd_wr_ready`` falls before the hold queue fills.
   * - 6
     - Hold releases could win the merge cycle after cycle, so a command for an
       idle die waited past ten cycles.
     - A late stream command goes first. The models first widened a window
       after a loss to three cycles (case M5), which still let reads waiting
       in the input skid lose twice.
     - top copies, top workload, model ``test_top``
     - failed on the three-cycle window (11 cycles in top copies' release
       burst with busy dies); passes with the late-first rule, bench check
       at a2cf52f (10 cycles at worst), model passes.

Case 5 kept a known limit in releases 1.0 and 1.1. Reads of the same die and
block as a write held at level 2 were held behind it, so a write and three such
reads filled a slice's hold queue and the fourth read stopped C2 until the level
fell. Release 1.2 removes it (Review of release 1.2 below).

Formal model cases
------------------

Each case is a counterexample that a model found with a rule as it stood
before, or with the stated fix taken out. The models pass with the rules of the
specification. The Murphi models run at two dies with two slots (one for
writes) and two hold entries, so a directed run scales each case to eight
slots, six write slots and four hold entries. Case M5 was also found by the
reference model, which has full sizes.

.. list-table::
   :header-rows: 1
   :widths: 5 45 26 24

   * - Case
     - Sequence
     - Expected with the fix
     - Test
   * - M1
     - Level 2. A PROGRAM fills die 0's write slots, and a copy is admitted
       whose source READ takes die 0's last slot. A PROGRAM to die 0 block 1
       is held for room, a READ of die 0 block 0 is held for room behind it,
       and then the copy's READ completes.
     - The READ leaves the hold queue past the waiting PROGRAM and completes
       while the level stays at 2.
     - top throttle, model
       ``test_read_leaves_hold_queue_past_a_stuck_write``
   * - M2
     - Level 2. A PROGRAM to die 1 takes its write slot, and a copy's
       destination PROGRAM to die 1 takes the last slot. A READ of die 1 is
       held for room and never leaves.
     - Copy programs stop at the write slots, and the READ completes at
       level 2.
     - top throttle, model ``test_copy_programs_keep_the_read_reserve``
   * - M3
     - A READ and a PROGRAM to die 0, then a COPY sent while
       ``cmd_copy_ready`` was high. The PROGRAM is held for room, and the COPY
       finds a held write at C2 and waits.
     - ``cmd_copy_ready`` is low while the PROGRAM is in C0 to C2.
     - top hazards, model ``test_copy_ready_counts_commands_ahead`` and
       ``test_ready_outputs_keep_their_promise``
   * - M4
     - READ, PROGRAM, READ, PROGRAM to die 0 block 0, back to back. The first
       READ leaves die 0 without room for writes, the first PROGRAM is held
       for room, and the second READ is held behind it and takes the last hold
       entry. The second PROGRAM, sent while ``cmd_wr_ready`` was high, stops
       C2.
     - ``cmd_wr_ready`` is low when the second PROGRAM is offered.
     - top hazards, model ``test_ready_outputs_keep_their_promise``
   * - M5
     - With a one-cycle stream priority, a copy's source READ, its
       destination PROGRAM and a PROGRAM held for room win the merge two
       cycles apart while READs stream back to back, and the second READ
       reaches C3 two cycles late. At full size, a copy that retires and
       releases four held writes of one slice delays a READ to an idle die to
       12 cycles, and a two-cycle priority still gives 11.
     - Every READ reaches its die operation within ten cycles.
     - top hazards, model
       ``test_stream_loses_at_most_one_cycle_to_hold_releases`` and
       ``test_one_cycle_priority_is_not_enough``
   * - M6
     - Copy A (die 0 to die 1) and copy B (die 1 to die 0) are in flight at
       once, and A's program of die 1 lands before B's read of die 1.
     - Both copies retire with SUCCESS, and the overlapping pages hold either
       copy's data.
     - top hazards, model ``test_overlapping_copies_both_retire``
   * - M7
     - A READ fills die 0 for writes, a PROGRAM to die 0 is held for room,
       then a COPY with its source on die 0 is admitted. The held PROGRAM
       carries no mask bit for the new entry and leaves as soon as the die has
       room, changing the copy's source before the copy reads it.
     - The COPY waits at C2 until the PROGRAM has left the hold queue.
     - top hazards, model ``test_copy_waits_for_a_write_held_for_room``
   * - M8
     - Two copies with their sources on die 0 are admitted and a PROGRAM to
       die 0 is held on both. The second copy ends at once with COPY_RANGE,
       and the PROGRAM leaves while the first copy has still to read die 0.
     - The PROGRAM leaves only after the first copy retires.
     - top hazards, model ``test_head_waits_for_every_matching_entry``
   * - M9
     - A copy with more ranges than the table can ever free waits at C2, and
       the stream never moves again.
     - The copy completes with COPY_RANGE and later commands pass.
     - top hazards, model ``test_invalid_opcode_and_invalid_copy``
   * - M10
     - The copy partition closes its clock gate once its source READ has left
       for the slice, and the READ's page and completion then reach a
       sleeping partition.
     - The partition stays busy from admission to retirement.
     - copy gate
   * - M11
     - A PROGRAM to a copy's source die is held on the copy, a READ of the
       same die and block is held behind it, and the READ leaves and issues
       first. In the pipeline model the same happens behind a PROGRAM held for
       room.
     - Entries of one die and block leave in order.
     - top hazards, model ``test_oldest_ready_entry_leaves_in_block_order``
   * - M12
     - With no write reserve, a host PROGRAM and a copy's destination PROGRAM
       stopped at level 2 fill die 1, and a READ of die 1 is held for room
       until the level falls.
     - The READ completes at level 2.
     - top throttle, model ``test_level_two_stops_programs_not_reads``

The model tests of this table pass. Every case has a bench run that drives it,
and all pass at commit a2cf52f: top hazards drives cases M3, M4, M7, M8, M9 and
M11, top throttle cases M1, M2 and M12, top copies cases M5 and M6, and copy
gate case M10. Case M5's release burst failed with the merge's fixed window
(see case 6 of the second review) and passes with the late-first rule.

Review of the late-first merge
------------------------------

The merge's late-first rule was reviewed by a reader who saw only the
requirements and the specification (sections Merge and latency, Top pipeline,
Hazard and hold rules, Queue slice and Formal models). Each case was then
checked against the RTL. Where the RTL does what the case asks, the fix is to
the specification's text. Run ``top merge`` is the top bench's directed case
for this review and is in the sign-off list.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - F1
     - Read as an age in every cycle at C2, "more than three cycles" lets a
       READ lose to a copy operation and then to a hold release, 11 cycles.
     - minor
     - None in the RTL. The router calls a command on time only in its first
       cycle at C2 and only when it reached C2 exactly three cycles after its
       transfer, so it loses at most one merge. The text now says so. The
       pipeline model already holds the spare entries and this rule.
     - top copies, release burst with busy dies (19 reads late, slowest 10
       cycles, at a2cf52f; since the empty-die rule of F7 only reads behind a
       read to a busy die can be late, 7 of 28 at 10 cycles). No case drives
       a copy operation and a hold release at once.
   * - F2
     - Other rules delay a command for an idle die under the same conditions:
       another die's READ eligible at the pick, throttle levels 1 and 2, copy
       list beats ahead in C0 and C1.
     - serious
     - The bound's conditions are now stated. The pick case does not occur,
       because a command for an idle die passes a waiting completion at C5,
       so no die comes free in its pick cycle. Driving it found a case that
       does break the bound: a completion passed over for three cycles takes
       C5, and a run of reads to idle, empty dies among completions of other
       dies of the slice takes 11 and 12 cycles. No RTL change at the freeze.
     - top merge, 13 offsets, 9 cycles each, passes. Top bound fails (26
       reads over 10 cycles, slowest 12), a listed miss.
   * - F3
     - "Never wait for the stream" contradicts late-first, and a write stopped
       at C2 that counted as a rival would block the copy it waits for.
     - minor
     - Only a command that C2 sends to the C3 skid in that cycle competes, and
       a copy operation waits for at most one run of late commands. The text
       now says so.
     - top merge, stopped write (four programs held on a copy fill the hold
       queue of slice 0, the fifth stops C2, the copy retires, ``CNT_HOLD``
       grows by 5), passes.
   * - F4
     - If the hold head left the same-die-and-block compare early, a READ of
       its block would issue before the older PROGRAM.
     - minor
     - An entry stays in the queue and in the compare until the C3 skid
       accepts it. The text now says so.
     - top hazards (case M11). No case sends the READ in the cycle the head
       becomes ready.
   * - F5
     - A command that lost a merge could use a stale room decision and send a
       ninth command to a full die.
     - minor
     - The hold decision is made again in every cycle at C2 from that cycle's
       occupancy. The text now says so.
     - the slices' slot assertion in every bench run. No directed case.
   * - F6
     - The registered view of the rivals could hold a rival granted in that
       cycle, so nothing would enter C3.
     - minor
     - A rival counts only when it was ready and not granted. The text now
       says so.
     - top copies, release bursts. No directed case.
   * - F7
     - "May be empty" is not defined, and the Queue slice section gives no
       rule for the cycle lost behind a bypass load.
     - minor
     - "May be empty" was defined (occupancy 0, or 1 with the die's free
       pulse, in the previous cycle), and no cycle is lost at the bypass,
       whose four entries take back-to-back commands for empty dies one a
       cycle. The run ``limits`` then found the case below, and a stream
       command for an empty die now goes ahead of every rival, so the term
       is gone. The rule saves the stream command its merge cycle at the
       rival's cost, keeps a rival for its own die from taking that die
       first, and keeps a rival whose die has an operation outstanding from
       meeting that operation's completion at C5 ahead of the stream
       command.
     - top copies, release bursts (9 cycles; with busy dies every fourth
       read of the run goes to a busy die, loses the merge to a release, and
       the reads behind it take 10). top limits (``limits_release_empties``): a
       released ERASE whose die emptied just before C5 won the merge over a
       READ to an empty die, the die's completion then took C5 ahead of the
       ERASE, and the READ behind it took 11 cycles. The ERASE now loses the
       merge to the run of READs and meets its die's completion behind
       them, and the READs take 9 cycles at every offset (run limits-2).

The review's other cases passed: a command with no rival, a rival arriving or
granted as the command reaches C2, two sources for one die, an empty-die
command against rivals, late runs on all four slices, a
rival waiting against repeated late runs, the stream behind a waiting COPY,
the wrap of the 4-bit count, reset in mid-traffic, throttle levels 0 to 2 for
READs, the AXI4-Lite bubble, ``cmd_wr_ready`` and ``cmd_copy_ready``, and a
host write against an admitted copy.

Review of the slice's C5 choice
-------------------------------

The review of the late-first merge found that a completion passed over for
three cycles at C5 delayed reads to idle, empty dies (finding F2). The C5 choice
was first changed so that a command for an empty die went ahead of any waiting
completion, and that rule was reviewed in the same way, by a reader who saw
only the requirements and the specification (Merge and latency, Queue slice).
Each case that the reader traced and the top bench could drive was then run,
and cases C1 and C2 led to the rule that stands now.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - C1
     - Reads to empty dies with a read to a busy die among them, while
       completions of other dies of the slice arrive before the busy die's
       read. That read waited at C5 for the older completions, and the read
       to an idle die behind it in the C4 skid lost those cycles.
     - serious
     - A command now goes ahead of a waiting completion of any other die, and
       the mark of a command for an empty die is gone. The completion's wait
       stays bounded by the slice's free slots (284 cycles).
     - top merge (``bound_behind_busy``): 11 cycles before the fix, 9 after.
   * - C2
     - Back-to-back commands to one die each waited a cycle for the die
       written before them, so a read to an idle die behind three or four of
       them took 11 or 12 cycles.
     - serious
     - C5 takes the state of the previous cycle's write for a command to
       that die (the update registers), so such commands enter one a cycle.
     - top merge (``bound_same_die``): 12 cycles before the fix, 9 after.
   * - C3
     - A full C5 write buffer stops C5 while the scheduler reads
       ``u_cmd_ram`` every cycle, for example when the throttle level falls
       from 2 to 0 with 24 programs queued, so a read to an idle die can
       wait about 31 cycles.
     - serious (minor until measured)
     - C5 writes now go ahead of the scheduler's reads. A die whose
       candidate needs a memory read is picked only while the buffer will
       have room for the C5 write of the read's cycle, a die whose candidate
       sits in a bypass entry at any time, and after three cycles of a die
       held back the scheduler reads once at the cost of a C5 cycle, which
       keeps the slice bench's 8-cycle work check. A full buffer takes a new
       write in the cycle that it writes its head. C5 waits only when a read
       picked with the memory open meets a full buffer (``issue_memory``).
     - top limits (``limits_write_buffer``): a READ behind five programs
       released by the level's fall took 16 cycles, and 11 to 13 behind one
       to four. It now takes 10 cycles at worst behind one to six programs
       (run limits-2). The one cycle over nine goes to the completion of a
       die of the programs ahead, or to a read that the scheduler makes after
       holding a die back for three cycles. top merge
       (``bound_write_buffer``, every slice): a read behind five erases for
       busy dies while queued erases issue from the memory takes 10 cycles,
       15 before the change.
   * - C4
     - The scheduler's round robin: at level 1 an ERASE to an idle die can
       lose the pick to a PROGRAM of another die that a grant made eligible
       in that cycle, and after a ``dop_ready`` stall a READ to an idle die
       waits its turn among up to 31 eligible READs.
     - serious (minor until measured)
     - While the READ's C5 write stands in the command write buffer, only
       dies in bypass entries are picked (case C3), which brings the stall
       case from 32 to 11 cycles. The READ last loaded into a bypass entry
       is then picked ahead of the read round robin, without moving its
       pointer, for at most 31 passes in a row (``FRESH_PASSES``). No
       scheduler with one operation a cycle can meet the bound for every
       stream of commands for empty dies without starving older commands,
       because each older operation that it issues makes every later command
       of the stream a cycle late. The limit equals the number of other dies,
       so it never holds back a READ of a stream of loads one a cycle. The same turn for
       PROGRAMs and ERASEs was tried and left out: it moved the issue times
       of the PROGRAMs released at a fall of the level, and a READ behind six
       of them took 11 cycles (case C3).
     - top limits: the ERASE at level 1 takes 10 cycles at worst
       (``limits_round_robin_erase``, offsets -12 to 0). A READ to an empty
       die sent from three cycles before ``dop_ready`` returns to 24 cycles
       after it took up to 32 cycles, then 11 behind the two older READs
       still in bypass entries (run limits-2), and now 9
       (``limits_round_robin_stall``, run limits-3). The scheduler's unit
       bench (``make fresh-limit``) checks the limit of 31 passes and the
       pointer. Release 1.3 gives the turn to every command kind, keeping a
       load fresh only up to the first cycle in which the scheduler may pick
       (run record limits-4).
   * - C5
     - The count behind the completion's wait bound left out the
       completion's own wait and the same-die waits, and said "three older
       commands" without saying where they stand.
     - minor
     - The text now counts the oldest completion only, names the four-entry
       order of arrival and bounds the commands that pass it by the free
       slots of the other dies (284 cycles with the C1 and C2 fixes).
     - slice ``r1`` (freed within 8 cycles of the last command for another
       die, and a later command to its own die takes the freed slot).
   * - C6
     - A bypass entry is not said to be dropped when its slot is freed.
     - minor
     - The text now states that an issue reads the entry that holds its slot
       and drops it, and that a load replaces the oldest entry. A slot is
       freed only by the completion of its issued operation, so its entry is
       gone by then and a later command in that slot is never read from it.
     - slice ``r1`` (a command written to slot 0 of die 6 after a command
       served from a bypass entry left that slot must issue as written, from
       ``u_cmd_ram``).
   * - C7
     - Terms: "idle, empty die", "die was empty when it entered the skid"
       and "empty die (occupancy 0)" are three different tests, the order of
       a command and a completion that arrive in one cycle is not given, and
       the C5 row of the stage table lists no completion work.
     - minor
     - The text now defines an empty die once, as occupancy 0 in the top
       (Hazard and hold rules), and uses it for the merge and for the
       latency bound, where it is the requirement's idle die. The C5 choice
       tests no empty die. The bypass takes a command when no slot of its die
       is in use at C5, which every command that entered C3 for an empty die
       meets. A command and a completion accepted in the same cycle are
       recorded command first, so the command takes C5 first, also for one
       die. The C5 row now lists a completion's work, and the interface
       specification's table of where requests meet gives the current rule
       in place of the removed one for a command whose die was empty when it
       arrived.
     - not driven by a directed case. Whether the random runs meet a
       command and a completion accepted in one cycle was not checked.
   * - C8
     - The RTL freeze section did not name this change or its reason, and
       no formal model covers the C5 choice.
     - minor
     - The RTL freeze section now names the four C5 changes and their
       failing runs. The bench runs are the only check of the rule.
     - slice ``r1``, top ``merge``.
   * - C9
     - A command for a busy die that arrived after a completion of its own
       die waits at C5 for that completion, and the commands behind it in the
       C4 skid wait with it. A command W for die D and D's completion are
       accepted in cycle t, a command X for D in t+1 and a READ Y to an empty
       die in t+2. C5 takes W in t+1, nothing in t+2 (the completion waits a
       cycle for W's write of D), the completion in t+3, X in t+4 and Y in
       t+5, so Y reaches C5 two cycles late. The scheduler loses a third
       cycle when the C7 read of ``u_cmd_ram`` holds the two pending C5 writes
       and the full command write buffer stops its pick (the effect of C3).
     - serious
     - A later command for the completion's own die now also goes first
       while the completion cannot take C5 because its die was written in the
       previous cycle. It takes another free slot, as it does while the
       response path is full, so C5 never idles with a command waiting. The
       completion's wait bound grows by the die's 7 other slots to 291
       cycles (specification, Queue slice).
     - top ``merge`` (``bound_own_die``, 21 offsets): 12 cycles at one
       offset before the fix, 9 at every offset after it.

The review's other cases passed: the run ``bound`` as first written (reads to
idle, empty dies among completions, now part of the run ``merge``), the bypass
depth for back-to-back reads, the slot of a command (it never passes a
completion of its own die), the order of one slice's host completions, one
outstanding operation a die, a full response path, a die whose completion
waits, reset, and the arithmetic of the bound.

Case C9 was found later, by reading the slice's RTL against the
specification. A directed case of the top bench then drove it from the top's
ports: the read to an idle die took 12 cycles where the reading had
traced 11, and a trace of the slice's C5 and scheduler signals showed the
third cycle, which the fix removes with the other two.

Review of release 1.2
---------------------

Release 1.2 lets the level-1 grant run at level 2 while a READ is held
(specification, section Reads held at level 2). The change was reviewed by a
reader who had only the specification, the interface specification and the
change (text and RTL), and who worked the cases by hand and with a small model
of the throttle's registers. No bench or RTL simulation was part of the review.
The table gives case 5 itself and the faults that the review found in the first
text of the rule, which are all fixed in the specification and the patch of
release 1.2. Runs are the top bench's ``case5`` run (in the sign-off list as part
of ``throttle``) and the reference model's tests.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L0
     - Case 5 (second review): at level 2, a write held for room and three
       READs of its die and block fill a hold queue, and the fourth READ stops
       C2 for every die until the level falls.
     - serious
     - While a READ is held, the level-1 grant runs at level 2, so the die's
       programs issue and the held entries leave. C2 stops for at most
       3 x (32 x N + t_op) + 40 cycles.
     - top ``case5`` (main case), model
       ``test_reads_held_at_level_two_complete`` and
       ``test_release_1_1_rule_stops_intake_until_the_level_falls``
   * - L1
     - A hold queue filled by four writes, each sent while ``cmd_wr_ready`` was
       high, and then a READ of one of their blocks: the READ waits at C2, no
       READ is in a hold queue, so no grant starts and C2 stops until the
       level falls.
     - serious
     - A READ at C2 for a slice whose hold queue is full counts as held.
     - top ``case5`` (full queue), model
       ``test_read_at_c2_for_a_queue_full_of_writes``
   * - L2
     - The interface specification still said that no PROGRAM issues at
       level 2, against the RTL.
     - serious
     - The interface's Throttle and Host command flow sections and the
       ``RATE`` row state the rule.
     - reading
   * - L3
     - A grant pulsed in the cycle of a level change, computed from the old
       level's count: at 2 to 1 the first level-1 grant came at once, not N
       cycles after level 1 began, and at 1 to 2 a slice could issue two
       programs where the cost allowed one.
     - minor
     - No grant pulses in the cycle of a level change, at any level but 0.
     - top ``case5`` (level changes), model
       ``test_grant_count_restarts_at_level_changes``
   * - L4
     - The text put the return of ``prog_stop`` one cycle early: it is
       registered from the held state, so it rises two cycles after the last
       held READ left, and a credit can be used in between.
     - minor
     - The text and the cost (one more program a slice) say so.
     - model ``test_level_two_grants_programs_while_a_read_is_held``
   * - L5
     - The bound on the C2 stop did not hold for ERASEs of other dies, which
       share the round robin with PROGRAMs, nor for copy operations of the
       same die, which go first at the merge.
     - minor
     - The text states the bound's conditions and what each of these adds,
       that a wait for a copy has no bound of its own, and that the bound
       grows with ``RATE``.
     - reading
   * - L6
     - ``read_held`` was used in the top before its declaration.
     - minor
     - Declared with the router's other outputs.
     - the simulator and synthesis read the patched RTL without a warning

The review's other cases came out as the specification states: the order of
reads behind a write of their die and block, in the hold queue and in the slice;
reads held for room behind reads that wait in the slice (the residual case); a
write held for a copy whose programs are in another slice; copies at level 2
with no held READ; the level falling to 0, a sensor fault and ``throttle_en``
= 0 while a READ is held; level 1 without a change; ``RATE`` = 0, 1 and 65535;
a gap of one cycle between held reads; the ``cmd_wr_ready`` and
``cmd_copy_ready`` promises; the 10-cycle bound; ``CNT_THROTTLE`` and
``prog_wait``; and the arithmetic of the cost. The residual case, the copy and
``RATE`` = 0 are runs of ``case5`` too.

Model runs
----------

.. list-table::
   :header-rows: 1
   :widths: 34 16 12 38

   * - Run
     - States
     - Time
     - Result
   * - ``make model``, ``sqe_pipeline.m`` with the fixed three-cycle window
     - 936,907
     - 92 s
     - no violation
   * - ``make model``, ``sqe_pipeline.m`` with the late-first merge (run
       t-formal, one thread)
     - 1,042,785
     - 122 s
     - no violation. With the late rule taken out, the model finds a stream
       command that reaches C3 more than one cycle late, the fault of case M5.
   * - ``make model``, ``sqe_messages.m`` (run t-formal, one thread)
     - 4,460,539
     - 138 s
     - no violation
   * - ``sqe_pipeline.m`` at five commands, safety properties only, with the
       fixed three-cycle window
     - 18,167,815
     - 465 s
     - no violation
   * - ``sqe_pipeline.m`` at five commands, safety properties only, with the
       late-first merge (run t-formal, one thread)
     - 18,341,675
     - 802 s
     - no violation
   * - ``sqe_messages.m`` at five commands, every property
     - 41,714,011
     - 1,511 s
     - no violation
   * - ``make model``, ``sqe_pipeline.m`` with a stream command for an
       empty die ahead of every rival (run limits-2, two threads)
     - 1,007,123
     - 80 s
     - no violation
   * - ``make model``, ``sqe_messages.m`` with the level-2 rule of release
       1.2 (run eco-1, four threads)
     - 4,460,539
     - 81 s
     - no violation. With the rule's first text (only READs in the hold queue
       held) the read liveness property fails after 17 steps (case L1); with
       the rule of release 1.1, after 28.
   * - ``make model``, ``sqe_pipeline.m`` with the level-2 rule of release
       1.2 (run eco-1, four threads)
     - 1,019,243
     - 137 s
     - no violation. With the rule's first text the read liveness property
       fails after 11 cycles (case L1); with the rule of release 1.1, 7 cycles
       after the rise.
   * - ``python3 -m pytest model/tests``
     - 55 tests
     - about 2 s
     - pass
   * - ``python3 -m pytest model/tests``, release 1.2
     - 70 tests
     - about 4 s
     - pass
