Tarazed-SQE specification
=========================

Tarazed-SQE is the per-die submission-queue and copy-offload engine of a
128-die open-channel SSD controller. It takes fetched host commands from 256
submission queues, binds each queue to one die, holds host writes that collide
with a copy in flight, and queues the commands in four identical slices of 32
dies each. Each slice issues one die operation a cycle to the channel
controllers, reads first. A copy partition moves vector copies between dies
through two staged 16 KiB pages and checks a CRC-32 on every 4 KiB sector on
the way in and again on the way out. The top throttles programs on the reading
of an on-die thermal sensor and is controlled over AXI4-Lite.

The design is built in ASAP7 at 900 MHz as a top level with five hardened
partitions (four slices and the copy partition), 18 SRAMs and one sensor
macro. The customer's requirements (Tarazed-SQE requirements) bind wherever this
document is silent or differs. Ports, formats and registers, and the outcome
wherever two requests meet, are given in the interface specification.

Names
-----

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Name
   * - top module
     - ``tarazed_sqe``
   * - queue slice, hardened, four instances
     - ``sqe_slice``, ``u_slice0`` to ``u_slice3``
   * - copy partition, hardened
     - ``sqe_copy``, ``u_copy``
   * - thermal sensor
     - cell ``tsense``, instance ``u_tsense``
   * - clocks
     - ``clk`` (1.111 ns), ``axi_clk`` (2.222 ns), ``sens_clk`` (40 ns)
   * - modes
     - ``func`` and ``shift``
   * - reset
     - ``rst_n``, active low
   * - sign-off configurations
     - ``signoff/tarazed_sqe.toml``, ``signoff/sqe_slice.toml``,
       ``signoff/sqe_copy.toml``

Slice ``s`` serves dies ``32s`` to ``32s+31``, so die bits [6:5] select the
slice and bits [4:0] the die within it.

Sizes
-----

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Parameter
     - Value
     - Meaning
   * - ``HAZ_ENTRIES``
     - 8
     - hazard-table entries (accepted range 8 to 24; started at 16). At most
       four copies are live with four entries each, so entries above 16 are
       never used
   * - ``SLOTS``
     - 8
     - command slots of a die (256 a slice)
   * - ``WRITE_SLOTS``
     - 6
     - slots of a die that programs and erases may hold
   * - ``HOLD_ENTRIES``
     - 4
     - hold-queue entries of a slice
   * - ``LIST_ENTRIES``
     - 128
     - copy list entries
   * - copy ranges
     - 1 + 3
     - one destination and at most three source ranges a copy

The hazard table is the parameter that moves the size most. Each entry is a
die, an inclusive block range, a source or destination mark and the copy
number, compared in one cycle against every command. An entry costs about 160
cells, so the accepted range moves the top by about 2,600 cells (run size-2).
The table has 8 entries, the smallest value of the range.

The synthesized counts of the sign-off runs replace the planned estimates:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Level
     - Planned cells
     - Synthesized cells
     - Difference
   * - slice, each of four
     - 20,000
     - 19,253
     - -747
   * - copy partition
     - 22,000
     - 11,992
     - -10,008
   * - top, own logic
     - 12,000
     - 24,453
     - +12,453
   * - all levels
     - 114,000
     - 113,457
     - -543

The counts are the sign-off's ``synth_cells`` of run signoff-15 (release 1.4).
The top synthesizes to 6,959 registers. After the tree, repair and scan the
routed top holds 34,879 cells.
The top's own logic is thus about 24,000 cells, twice its estimate. By register
count in the 8-entry netlist of run size-2 (6,861 registers in all), its
largest parts are the four hold queues with 2,176 (four entries each, holding
the 128-bit command image with its masks and order flags), the completion
merge with 1,084, the output stages towards the partitions with 972, the
per-die occupancy counters with 512 and the hazard table with 380. The copy partition is about 12,000 cells, near half its estimate, and
the total stays below the estimate of 114,000.

These counts are what the RTL needs for the function in this document. No
function was added or removed to bring a level to its estimate. The first
outlines (Floorplan) were sized from the planned counts, and the outlines for
the next layout (Outlines from the routed partitions) from the routed areas.

Clocks and modes
----------------

``clk`` runs the core at 900 MHz. ``axi_clk`` is the core clock divided by two
in the chip's clock unit, which balances both to this block's pins so that
every rising edge of ``axi_clk`` falls on a rising edge of ``clk``. The two are
timed as one synchronous pair, and ``axi_clk`` enters on its own port so that
the AXI4-Lite logic is clocked by the divided clock itself. ``sens_clk`` is the
25 MHz chip reference and is asynchronous to both. The partitions see ``clk``
only.

In ``shift`` mode ``scan_en`` is 1 and every clock runs at 10 ns. Only the two
modes exist.

Resets
------

One pin, ``rst_n``, asserts asynchronously and is synchronized in each domain
by a two-flop synchronizer (``sqe_reset_sync``). Every flop resets
synchronously, because ASAP7's scan flops have no asynchronous reset.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Domain
     - Source of its reset
     - Reset of this domain alone
   * - core (``clk``)
     - ``rst_n`` synchronized in ``clk``
     - does not occur, because the AXI domain is reset with the core
   * - AXI (``axi_clk``)
     - core synchronizer output, sampled by one ``axi_clk`` flop
     - does not occur, because it follows the core's reset
   * - sensor (``sens_clk``)
     - ``rst_n`` synchronized in ``sens_clk``
     - possible (see below)

The partitions receive the core synchronizer's output and keep no synchronizer
of their own. Every ready at every port is low while the logic behind it is in
reset and for two cycles of the partition after.

``rst_n`` must stay low for at least four ``sens_clk`` periods with
``sens_clk`` running, so that the sensor domain is reset too. Because its flops
reset synchronously, the sensor domain is reset only while ``sens_clk`` runs.
With ``sens_clk`` stopped through a reset, or idle from power-up, its flops keep
their state until ``sens_clk`` runs. The sensor domain alone is in reset for the
two ``sens_clk`` edges by which its release trails the core's. During that time
the synchronized enable is low, so the sensor is disabled, no code is taken and
the strobe watchdog does not run. The throttle then applies level 1 if
``CTRL.throttle_en`` is set, as for a disabled sensor. A sensor-domain reset
changes nothing else.

Before ``rst_n`` is released, the channel controllers and the host front end
must discard every die operation, completion and copy page from before the
reset. The design keeps no state across a reset that could match them.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 18 22 22 38

   * - Level
     - Instance
     - Macro
     - Contents
   * - top
     - ``u_bind_ram``
     - ``fakeram7_256x32``
     - die binding of each submission queue
   * - each slice
     - ``u_cmd_ram``
     - ``fakeram_256x128``
     - eight commands for each of 32 dies, address die x 8 + slot
   * - each slice
     - ``u_ctx_ram``
     - ``fakeram7_256x32``
     - context word of each slot
   * - copy
     - ``u_list_ram``
     - ``fakeram7_128x64``
     - source list of the copies in flight, circular
   * - copy
     - ``u_bank0`` to ``u_bank7``
     - ``fakeram_256x128``
     - staging, two 16 KiB page buffers

That is 1 + 4 x 2 + 9 = 18 SRAMs. Each macro sits behind a wrapper
(``sqe_ram_256x128``, ``sqe_ram_256x32``, ``sqe_ram_128x64``) whose macro
instance is ``u_macro``. The macros are single-port. Read data is valid only in
the cycle after the read and must be captured then. The kit's views of these
macros are typical-only, so SRAM timing carries a 10% derate, and every figure
in this document that rests on SRAM timing is an estimate. The kit's Verilog
view of ``fakeram7_128x64`` is an empty stub, so the project writes its
behavioural model from the LEF and Liberty pins.

Top pipeline
------------

The top moves one command a cycle through four stages.

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - Stage
     - Unit
     - Work
   * - C0
     - ``sqe_ingress``
     - two-entry skid buffer on ``cmd_*`` with a registered ready
   * - C1
     - ``sqe_bind``
     - ``u_bind_ram`` read at ``cmd_qid``
   * - C2
     - ``sqe_hazard``, ``sqe_router``
     - hazard compare, hold decision, copy admission, merge into C3
   * - C3
     - channel skid
     - two-entry skid buffer for each slice and for the copy partition

A command accepted in cycle 0 is in C0 in cycle 1, at C1 in cycle 2 and at C2
in cycle 3, enters the slice's C3 skid at the end of cycle 3, and its die
operation is valid at the ``dop`` port in cycle 9 for an empty die with nothing
else pending. That is nine flops, C0 to C8, for every slice.

An AXI4-Lite access to the binding table travels through C0 and C1 as a bubble
in the command stream. A write and a read can be pending at once. Each access
holds ``cmd_ready`` low for one cycle of its own, a read's first when both
arrive together, and uses C1 in the cycle that the missing command would have
used. While C0 cannot load, an access may use C1 earlier, unless it is a write
and a command of its queue accepted before its bubble is still in C0. The
accesses use C1 one a cycle. No accepted command is delayed by them, and a
binding write is seen by every command accepted after its bubble. A write waits
for a read whose bubble came earlier, and a read whose bubble came after the
cut of a write not yet made returns that write's word without waiting for it. A
write with strobes other than 0xF is two accesses, each with its own bubble: a
read of the old word, and the write of the merged word, whose bubble is given
after that read and is the cut.

A COPY occupies the stream for its header beat, its range beat and its list
beats. Beat 0 is decided at C2, and the later beats pass C2 one a cycle to the
copy partition's list loader.

Hazard and hold rules
---------------------

C2 compares every host READ, PROGRAM and ERASE against the hazard table as it
stands in that cycle. An entry allocated by the copy just ahead is part of it.
A command goes into the hold queue of its slice in three cases:

* it is a PROGRAM or ERASE whose die equals an entry's die and whose block lies
  in the entry's range. It records the mask of all matching entries.
* its die has no room. A PROGRAM or ERASE needs an occupancy below
  ``WRITE_SLOTS``, a READ below ``SLOTS``.
* an entry of its slice's hold queue has the same die and block, so the two
  stay in order. An entry stays in the queue, and in this compare, until the
  slice's C3 skid accepts it.

The decision is made again, from the occupancy of that cycle, in every cycle
that a command stands at C2. A command that lost a merge and now finds its die
without room therefore goes into the hold queue. Reads are never held by the
hazard table. A held command leaves when no entry
of its mask is still valid, its die has room, and no older entry of the same
die and block is in the queue. Of the entries that may leave, the oldest
leaves, one a cycle. The queue is not first in, first out across dies and
blocks, because a write held at throttle level 2 must not block a read behind
it (see Formal models). C2 stops only when the command needs the hold queue and
it is full, when the target C3 skid is full, when a copy waits for admission,
or when a completion of the top's own (INVALID or COPY_RANGE) cannot be handed
to the completion merge, which happens after a few of them while
``cmd_cpl_ready`` stays low.

Per-die occupancy (0 to 8 for each of 128 dies) lives in the top. It rises
when a slice's C3 skid accepts a command for the die, from the stream, a hold
release or the copy path, and falls on the slice's ``free_valid`` pulse. A die
is empty while its occupancy is 0. An empty die has no command queued or
outstanding and none on its way from C3. Because every route into a slice
checks room first, a slice never receives a command for a full die. Copy
programs count against ``WRITE_SLOTS`` like host programs, and copy reads need
an occupancy below ``SLOTS``. At most six slots of a die can therefore hold
programs and erases, and two always stay for reads.

A COPY is checked for validity at C2. A copy that fails completes at once with
COPY_RANGE and takes no hazard entry, and its later beats are dropped. A valid
copy is admitted when fewer than four copies are live, at least four entries
are free, the list RAM has 128 free entries and no hold queue holds a PROGRAM
or ERASE. It then takes one entry for
its destination range and one for each source range. A copy that cannot be
admitted waits at C2 and stops the stream, and no later copy is admitted ahead
of it. Because no write is held at admission, a held write can never be
overtaken by a later copy, and a held write that waits for several copies
leaves only when all of them have retired.

``cmd_copy_ready`` is high while the admission condition holds and, in
addition, no COPY and no host PROGRAM or ERASE is in C0 to C2. A copy sent
while it is high is then admitted in its first C2 cycle. ``cmd_wr_ready`` is
high in the cycle after every hold queue had at least one free entry more than
the host commands in C0, those in C1 and C2 bound for its slice, and one more
while ``cmd_ready`` was high. A write sent while it is high therefore never
stops C2. Both are registered.

Merge and latency
-----------------

Each slice's C3 skid takes one command a cycle from three sources: a copy die
operation, a hold-queue release and the stream command at C2. The stream
command competes only in a cycle in which C2 sends it to this slice's C3 skid,
so a command that is held or stopped at C2 is no rival. The copy path goes
first, then the hold queue, then the stream, except that the stream command
goes first in two cases.

* It is late. Each beat carries the 4-bit cycle count of its transfer at the
  port. A command is on time only in its first cycle at C2, and only when it
  reached C2 exactly three cycles after its transfer, counted modulo 16. Every
  command that waited on its way (in C0, C1 or their spare entries) is late,
  and so is every command in its second and later cycles at C2. A command
  therefore loses at most one merge, and every command that waited behind a
  loser is late until the gap that the input skid leaves at the port reaches
  C2. A command stopped for a multiple of 16 cycles may count as on time.
* It is for an empty die.

The stream sees its rivals as registered a cycle before. A copy operation or
hold head is a rival when in the previous cycle it had room and no hazard and
was not granted. A copy operation is not taken in its first cycle in the copy
path, and a hold head not in the cycle after the previous head left or after
it was pushed into an empty queue, so that the registered view names the same
rival. A hold head that becomes ready in place is first seen a cycle late, and
in that cycle an on-time stream command goes first.

The empty-die rule spares the stream command its cycle at the merge, which the
rival loses instead. A rival whose die still has an operation outstanding may
meet that operation's completion at the slice's C5, where the completion goes
ahead of it (Queue slice), and a stream command that had lost the merge to it
would then lose a second cycle there. The rule also keeps a rival for the
stream command's own die from taking that die first. The first design applied
the rule only against a rival whose die might be empty, which then would have
taken the slice's single bypass register.

A stream command for an empty die thus loses no cycle at the merge, and a
command ahead of it at most one. For a READ, an ERASE, or a PROGRAM at throttle
level 0, sent to an empty die (the requirement's idle die),
``cmd_to_dieop_cycles`` is at most 10 when ``dop_ready`` is high, no command
ahead of it in C0 to C2 was stopped (a full hold queue, a full C3 skid, a
waiting copy, a completion of the top's own that the completion merge cannot
take, or copy list beats, which the loader takes one every two cycles).
A command held in a hold queue, or stopped at C2 itself, is not a case of this
bound. Completions of other dies of the slice do not delay it at C5, nor do
back-to-back commands to one die, nor a command ahead of it for a busy die. A
command ahead of it that arrived just after a completion of its own die waits
while that completion takes C5, which costs one cycle (Queue slice). A read of
``u_cmd_ram`` that the scheduler makes after holding a die back for three
cycles also costs a cycle when the command write buffer is full (Queue slice).
The bound leaves room for one such cycle, not for both. The top bench's run
``merge`` sends back-to-back reads to empty dies among completions of other
dies of the slice, one to four reads to one die ahead of a read to an empty
die, and reads to empty dies behind a read to a busy die while completions
arrive, and a read to an empty die behind two reads to a die whose completion
arrives with the first of them, at 21 offsets. All measure 9 cycles. It also
sends, in every slice, a read to an empty die behind five erases for busy dies
while erases queued behind a ``dop_ready`` stall issue from ``u_cmd_ram`` (10
cycles). The run ``limits`` measures, over a sweep of the offset that decides
each, a READ behind one to six PROGRAMs that a fall of the throttle level from
2 to 0 released while the slice issues 24 queued PROGRAMs from ``u_cmd_ram``
(10 cycles at worst), a READ behind a released ERASE whose die empties just
before C5 (9 cycles), an ERASE at level 1 that meets at the pick a PROGRAM
made eligible by a grant in the same cycle (9 cycles), a READ sent from three
cycles before ``dop_ready`` returns from a stall to 24 cycles after it, while
every other die of the slice holds a READ (9 cycles), one to six PROGRAMs or
ERASEs and then a READ for empty dies sent around the fall of the level while
24 released PROGRAMs issue (10 cycles), and an ERASE behind a PROGRAM and a
READ whose dies' completions take C5 first, sent around a grant at level 1 (10
cycles) or around the return of ``dop_ready`` while a READ is queued on 24
other dies (10 cycles).

The scheduler picks the command last loaded into a bypass entry ahead of both
round robins, whatever its kind (Queue slice). Without this, a command for an
empty die would wait at the pick behind READs queued at a stall or read from
``u_cmd_ram`` while its own C5 write waits in the command write buffer, behind
PROGRAMs released by a fall of the level, or behind a PROGRAM made eligible by
a grant. This rule is limited to 31 passes in a row, and 31 is
the number of other dies of a slice. While commands for empty dies reach C5
one a cycle, each die can be loaded once before a completion takes C5, so the
limit holds a command back only where port stalls leave C5 time for
completions between loads. The scheduler's unit bench (``make fresh-limit``)
checks that exactly 31 fresh READs, and 31 fresh ERASEs, pass a waiting READ,
that fresh picks that pass no other die, or a fresh READ beside an ERASE, do
not count, that the pointers stay, and that a fresh PROGRAM goes first only
with the credit. A stream of commands longer than the limit would miss the
bound behind the older commands that the limit lets through, and no scheduler
that issues one die operation a cycle can serve such a stream within the bound
without starving the older commands.

Copy die operations enter the merge on their own path. They wait for a late
stream command and for a stream command for an empty die, at most for one run
of late commands, but never for a command held or stopped at C2, so a held
write never blocks the copy that it waits for. A copy operation for a die
without room waits in the copy path.

Completions
-----------

``sqe_cplmux`` merges onto ``cmd_cpl_*`` the host completions of the four
slices, the copy partition's retire completions and the top's own completions
(INVALID and COPY_RANGE from C2). It serves the six sources round robin, one a
cycle, and each source in its own order. Completions of copy die operations go
from the slices to the copy partition instead. The top frees a copy's hazard
entries in the cycle in which the copy's retire completion is handed over on
the copy partition's ``rsp`` port.

Wake
----

``wake`` of a partition is high in every cycle in which work for it is pending
at C2 or C3: a stream command at C2 for it, a non-empty hold queue of the
slice, a copy operation pending for the slice, or a copy beat or copy-operation
completion pending for the copy partition. It reaches the partition one cycle
before its first input.

Queue slice
-----------

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Stage
     - Work
   * - C4
     - input skid of the routed command, whose ready returns through C3
   * - C5
     - for a command, allocate the die's lowest free slot, write the command
       into ``u_cmd_ram`` and its context into ``u_ctx_ram``, append the slot
       to the die's age order, and copy the command into the next of four
       bypass entries when no slot of its die is in use. For a completion,
       free the die's issued slot and read that slot's context from
       ``u_ctx_ram``
   * - C6
     - scheduler picks one die
   * - C7
     - ``u_cmd_ram`` read of the chosen slot, or the bypass entry that holds
       that slot
   * - C8
     - ``dop_*`` output flop, which is the port flop, with three spare
       entries behind it

Every command takes a slot and writes its context at C5, also when it uses the
bypass. Each die keeps an 8-bit valid mask, the age order of its slots and the
slot of its one outstanding operation. A command that enters the C3 skid while
its die is empty finds no slot of the die in use at C5 and takes the bypass.
The four bypass entries are loaded in turn, and a load replaces the oldest
entry, which is safe because the command is also in ``u_cmd_ram``. An issue
reads the entry that holds its slot, else the memory, and drops that entry. A
slot is freed only by the completion of its issued operation, so by then its
entry has been dropped or replaced, and a later command in that slot is never
read from it.

An operation that reaches C8 while the port flop is full waits in one of three
spare entries, and operations leave in the order the scheduler picked them; an
issued operation is never handed back to its die. The scheduler picks only
while the spares can hold the pick and the operations ahead of it should the
port stay full, a condition made from flops alone, so ``dop_ready`` drives only
the port flop and the spares' pointers. A die with a READ eligible is thus
never passed over because another die's operation was stuck at the port.

A die is eligible when it has a queued command and no operation outstanding.
Its candidate is its oldest READ, unless an older PROGRAM or ERASE of the die is
for the same block. In that case, and when the die has no READ, the candidate
is its oldest command. A PROGRAM candidate is eligible only while the slice
holds a program credit. The scheduler picks among dies whose candidate is a
READ first, then among the others, round robin in each class with a pointer of
its own that moves past the die it picked. Ahead of both it picks the eligible
candidate of the die whose command was last loaded into a bypass entry
(``bypass_fresh``), whatever its kind, and both pointers stay where they were.
The load counts for this while its entry counts and up to the first cycle in
which the scheduler may pick. A fresh READ passes another die when that die
has a READ eligible, and a fresh PROGRAM or ERASE when that die has any
candidate eligible. After 31 passes in a row (``FRESH_PASSES``) the round
robin picks once. A die whose READ stays eligible is thus picked within
31 x 32 + 31 = 1,023 picks made while its candidate may be read, and a die
whose PROGRAM or ERASE stays eligible within as many such picks in which no
READ is eligible. The slice issues at most one operation a cycle. Note that a command of a die that stands behind a program
candidate waiting for credit waits with it. While the command write buffer
could not take a C5 write in the cycle of a memory read (Queue slice, SRAM
ports), only dies whose candidate sits in a bypass entry are picked, and the
same round robin runs among them.

A completion on ``cpl_*`` names the die. It frees exactly the die's issued
slot, reads that slot's context from ``u_ctx_ram``, sends the completion to
``sqe_cplmux`` and pulses ``free_valid`` with the die, at most once a cycle.

C5 takes one command or one completion a cycle. The slice records their order
of arrival at its ports, and a command and a completion accepted in the same
cycle are recorded with the command first. A command goes ahead of a waiting
completion unless the command is for the completion's own die and arrived
after it, since the completion frees the slot that such a command would take.
A completion never goes ahead of an older command, for the same reason. Of a
command and a completion that arrive in the same cycle, the command thus takes
C5 first, also when both are for one die, and then takes a free slot other
than the one that the completion frees. While the completion cannot be taken,
because the response path holds three completions or because C5 wrote its die
in the previous cycle, a command goes first whatever its die, and a later
command for the completion's own die then also takes a free slot other than
the one that the completion frees. C5 thus never stands idle while a command
waits in the C4 skid, and a completion delays only later commands for its own
die in a cycle in which it takes C5 itself. The choice is made from flops alone
(the skid's die, the completion's die and the update registers' die), because
it steers the die multiplexer. A command for the die written in the previous cycle takes the
state of that write, which the die's flops hold only from the next cycle, so
back-to-back commands to one die enter one a cycle. A completion for that die
waits a cycle.

The wait of the oldest waiting completion is bounded. Every command that goes
ahead of it takes a free slot, and no slot is freed while it waits, because
only a completion frees one and the slice takes its completions in order. At
most 31 x 8 = 248 commands for other dies and 7 for its own die can therefore
pass it, besides the three commands older than it (the slice's order of
arrival holds four entries). C5 writes wait for at most one C7 read of each
die while no completion is taken, and the completion waits one cycle more for
its own die's write. The wait is thus at most 3 + 248 + 7 + 32 + 1 = 291
cycles while the response path has room. The slice bench's run ``r1`` sends a completion among
two rounds of commands to the other 31 dies and then a command to its own
die. It checks that the completion is freed within 8 cycles of the last
command for another die (the skid, C5 and the response stage), and that the
command to its own die takes the slot that the completion frees.

Both slice SRAMs are single-port, and each has a port arbiter with a
two-entry write buffer. A read goes first (the C7 read of ``u_cmd_ram`` and the
completion's context read of ``u_ctx_ram``), and the oldest buffered C5 write
is made in a cycle without a read. A C7 read served from a bypass entry does
not use the memory. A read of a slot that is still in the buffer is taken from
the buffer, from the younger entry when both hold that slot. A full buffer
that writes its oldest entry takes a new write in the same cycle.

C5 writes go ahead of the scheduler's reads of ``u_cmd_ram``, so that commands
for busy dies do not hold C5 while the slice issues queued work. The scheduler
picks a die whose candidate must be read from the memory only while the command
write buffer is empty, or holds one write and no operation is at C7 in that
cycle. The buffer then has room for the C5 write of the read's cycle. A die
whose candidate sits in a bypass entry is picked at any time. An entry counts
for this until C5 takes another command for its die, and the entry that the
next load replaces does not count. After three cycles in a row in which a die
that needs the memory was held back (``MEMORY_WAIT``), the scheduler picks
among all eligible dies for one cycle. Its read may then meet a full buffer,
and C5 takes no command in that cycle, so a run of C5 writes never stops the
scheduler for more than three cycles. The choice is made from flops, and
whether C5 must wait is read from a flop set with the pick.

C5 takes no command while the context buffer is full, and no completion is
taken either. From queued work the slice issues one operation a cycle. With
arrivals, issues and completions together each SRAM gives one access a cycle,
and the slice bench's run ``mixed`` reports the rate that this allows.

The program credit is one bit. ``prog_grant`` sets it, a program issue clears
it, and ``prog_stop`` clears it with priority. A grant in the cycle of an issue
leaves it set. ``prog_wait`` is high in the cycle after one in which the slice
had a PROGRAM as its only eligible work and no credit.

Copy partition
--------------

A copy has a header beat, a range beat and ceil(count / 2) list beats, each
list beat carrying two 64-bit entries. The list loader writes the entries into
``u_list_ram``, a circular buffer shared by successive copies, behind the
walker. The RAM takes one write a cycle, so the loader holds every other beat
through its ready, and the walker's reads take their cycles from the same port.
The loader checks every entry against the copy's declared source ranges and
marks the first entry that lies outside all of them.

The walker issues the source READ of each list entry in list order, with the
copy flag and the tag ``{copy id, list index}``, as long as a page buffer is
free for the page. It may issue an entry's READ as soon as the loader has
written the entry, before the copy's last list beat is taken. It stops at the
first entry that the loader marked, and at the first page that fails. Source
pages return on ``cpi_*`` in the order in which the dies deliver them, which
differs from list order when an earlier READ waits longer at its die.

Ingest takes one word a cycle, computes the CRC-32 of each 256-word sector,
compares it with ``cpi_crc`` at the sector end, and takes the decoder status at
the page end. A page passes when every sector matched and the status is 0 or 1.
Ingest writes the page into staging.

Staging is eight single-port banks of 256 x 128 bits holding two page buffers.
A word's address is ``{buffer, word[9:0]}``, its bank is ``address[2:0]`` and
its row ``address[10:3]``. Fill and drain each make one bank access a cycle.
When both want one bank in a cycle, the drain goes first and the fill waits one
cycle, through the ingest skid and ``cpi_ready``. That moves the lag off the
clash for the rest of the page. The fill never overtakes the drain in a page
buffer. With no stall the lag is set by the check latency, which is chosen so
that no clash occurs, and both sides move one word a cycle.

A page drains only after its CRCs and decoder status have passed and every
earlier page of its list has been read out of staging or dropped, so a copy's
pages drain and are programmed in list order. A page that returns ahead of an
earlier page of its list waits in its buffer. Pages of different copies are not
ordered. The drain reads one word a cycle, registers the eight-bank 128-bit mux
output before any use, recomputes each sector's CRC-32 and compares it with the
stored one, and drives ``cpo_*``. At the page end it drives ``cpo_page_good``,
1 only when every sector matched and every earlier page of the list passed. A
page whose drain began before the page just before it in the list failed the
drain check is sent whole and ends with 0. After a good page end it issues the
destination PROGRAM for the list index ``i`` at block
``dest lo + ((first + i) >> 8)`` and page ``(first + i) & 255``. A page that
ends not good is not programmed.

The first failing page in list order ends the copy's programming. That page and
every later page are dropped, a later page whose READ was already issued is
still received, and the pages before it are drained and programmed. A copy
retires when its loader has taken its whole list, every source read and its
page have come back, every page before the end has drained, and every
destination PROGRAM issued has completed. Its status is chosen in this order:

#. COPY_RANGE when the loader marked any entry
#. COPY_DECODE when the first failing page had an uncorrectable decoder status
#. COPY_CRC when the first failing page failed a CRC at ingest or drain
#. COPY_PROGRAM when any destination PROGRAM completed with a nonzero status
#. SUCCESS

A failed destination PROGRAM does not stop the copy. The die status of a source
READ completion is not used, because the channel reports a failed read as an
uncorrectable page. The status is taken from the first failing page only, so
read-ahead timing never changes it. The partition is busy from a copy's
admission to its retirement. The copy partition moves one 128-bit word in and
one out every cycle (14.4 GB/s each way).

Throttle and sensor
-------------------

``sqe_therm`` captures ``code`` on ``strobe`` in ``sens_clk``, carries
``strobe`` into ``clk`` through a two-flop synchronizer and takes the code as
data qualified by it. ``en`` is synchronized into ``sens_clk``, and a
``sens_clk`` register loads ``trim`` only while the synchronized ``en`` is low,
so that the sensor never sees trim move while enabled. The synchronized ``en``
returns to ``clk`` as ``STATUS.sens_en_sync``. The first code after each enable
is ignored. When no strobe arrives for four conversion periods
(4 x 64 x 40 ns = 10.24 us = 9,216 ``clk`` cycles) while the synchronized
enable is high, the fault flag is set until software writes ``sens_en`` to 0.

The level follows each accepted code from the previous level with thresholds
T1 and T2 and hysteresis H, compared as plain integers.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - New code
     - Level
   * - code >= T2
     - 2
   * - previous level 2 and code >= T2 - H
     - 2
   * - code >= T1
     - 1
   * - previous level 1 or 2 and code >= T1 - H
     - 1
   * - otherwise
     - 0

The rows are taken in order. A fall from 2 below T1 - H goes straight to 0,
and a negative threshold is never crossed. With ``CTRL.throttle_en`` = 0 the
applied level is 0. With ``throttle_en`` = 1 and the sensor disabled, faulted
or without an accepted code since its enable, the applied level is 1. In those
three conditions the level register is held at 1, so that the next code is
taken from level 1. The sensor counts as disabled from the write of
``CTRL.sens_en`` = 0, ahead of ``sens_en_sync``.

At level 0 ``prog_grant`` is held high to every slice. At level 1 it is a
one-cycle pulse every N cycles (``RATE``, 0 taken as 1), the first one N cycles
after level 1 begins. At level 2 ``prog_stop`` is high while no READ is held
and C2 is not held by a command that a program's issue can release. Otherwise
the level-1 grant runs (Reads held at level 2 below). Reads and erases are
never throttled. Every program that a slice issues at level 1 uses a grant,
so a slice issues at most one program per grant plus the one credit it may hold
when level 1 begins. ``CNT_THROTTLE`` counts the cycles in which any slice
raises ``prog_wait``.

Reads held at level 2
~~~~~~~~~~~~~~~~~~~~~

Programs stop at level 2, but C2 must not stop for all 128 dies on the sensor's
time scale (one conversion is 2.56 us, and the die cools far more slowly). Reads
of the same die and block as a write held for room wait behind that write in
the hold queue, and a write and three such reads fill a slice's hold queue, so
the next command for that slice stops C2 (the second review's case 5). A COPY that waits for admission, or a
write sent while ``cmd_wr_ready`` is low that needs a full hold queue, stops C2
in the same way. In each case what ends the stop is the issue of programs, so
the grant must run while it lasts.

*Rule.* The level-1 grant runs at level 2 while a READ is held or while C2 is
held by a command that a program's issue can release.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Term
     - Condition
     - Made from
   * - READ held (``read_held``)
     - a READ in a hold queue, or at C2 for a slice whose hold queue is full
     - registers, in the same cycle
   * - C2 held (``c2_held``)
     - a READ, PROGRAM or ERASE at C2 that needs its slice's full hold queue,
       or a valid COPY at C2, its range beat at C1, that is not admitted
       because a hold queue holds a PROGRAM or ERASE, fewer than four hazard
       entries are free or the list has too few free entries
     - a flop, one cycle after the condition

The READ term counts every READ at C2 for a slice whose hold queue is full,
also one that passes C2 in that cycle. In the cycle in which a READ moves from
C2 into the queue, the queue is no longer full and the READ is not yet in it,
so no READ is held for that cycle. That happens as a C2 stop ends, so it does
not lengthen the stop. The C2 term leaves out stops that end without a program:
a full C3 skid, a header handed to the copy partition in the last three cycles,
a full copy skid and an invalid command waiting for its own completion. It is
registered to keep the router's stall logic off the throttle's input, so it
rises one cycle after the stop begins and falls one cycle after it ends.

While the level is 2 and either term is high, the throttle gives the level-1
grant to every slice: ``prog_stop`` is low, and ``prog_grant`` pulses once
every N cycles (N = ``RATE``, 0 taken as 1). The count starts when a term first
rises, and starts again whenever the level changes and whenever both terms are
low. No grant pulses in the cycle in which the level changes, at any level but
0, so the first grant of a level comes N cycles after it begins. Each slice
then issues at most one PROGRAM per grant, exactly as at level 1.
``prog_stop`` and ``prog_grant`` are registered from the terms of the cycle
before, so ``prog_stop`` is high again two cycles after the last held READ has
left or three cycles after the C2 stop has ended, and clears every unused
credit there. A credit of the last grant can be used in the cycles between.
``prog_stop`` and ``prog_grant`` stay one signal each for the four slices.

*Why it is enough.* A READ is never held by the hazard table, so it waits only
for room of its die, behind an older entry of its die and block, or for a free
entry. A command at C2 for a full hold queue waits until an entry leaves. A
COPY waits for held writes to leave and for the copies in flight to retire,
which frees their hazard entries and list space. Each of these waits for some
die to complete operations, and with programs stopped that die's queued work
can be programs alone. With the grant running, its programs issue in turn, its
occupancy falls, the entry leaves and the copies retire. Ordering is unchanged:
a held READ still leaves only when no older entry of its die and block is in
the queue, and in the slice it still waits behind an older PROGRAM or ERASE of
its die and block (Queue slice), so a READ never goes ahead of an earlier write
to its die and block.

*Bound on the C2 stop.* The bound holds while ``dop_ready`` and
``cmd_cpl_ready`` stay high and the slice has no READ or ERASE of another die
to issue. t_op is the die's longest operation time.

For a full hold queue none of whose entries waits for a copy (a hazard mask
bit), the oldest entry of some die D waits for room alone, and leaves once D's
occupancy is below what it needs: below ``SLOTS`` (8) for a READ, below
``WRITE_SLOTS`` (6) for a PROGRAM or ERASE. D's occupancy is at most 8, so at
most three of D's operations must complete. A READ or ERASE of D issues without
a grant. A PROGRAM of D is picked within 32 grants of D becoming eligible,
since the slice's round robin of PROGRAMs and ERASEs passes each of the other
31 dies at most once. With no copy operation of die D waiting, C2 then stops
for at most

    3 x (32 x N + t_op) + 40 cycles for a READ at C2, and
    3 x (32 x N + t_op) + 41 cycles for a PROGRAM or ERASE at C2,

where the 40 cycles cover three turns of pick, port, completion, occupancy
update and hold release, and the restart of C2, and the one cycle more is the
registered C2 term.

For a COPY that waits for admission, or a full hold queue with an entry that
waits for a copy, let P be the number of pages that the copies in flight have
still to program (at most 128, the list's size). Nothing enters C2 while it
stops, so P does not grow. Each such page needs its source read, which is not
throttled, and its program, picked within 32 grants, so the copies have retired
after at most P x (32 x N + 2 x t_op) cycles. The writes held in a slice's
queue then wait for room alone. Each needs at most three operations of its die
and one more for each older entry of that die, and the round robin serves
every die once in 32 grants, so the queues empty within six turns of
32 x N + t_op. C2 then stops for at most

    P x (32 x N + 2 x t_op) + 6 x (32 x N + t_op) + 41 cycles.

Each ERASE of another die that the round robin picks ahead of D can add up to
31 x N, each READ of another die one cycle, and each copy operation of D one
operation of D. The bounds grow with N: at ``RATE`` = 65535 the first is about
6.3 million cycles (7 ms) plus three operation times.

*Cost to the thermal control.* Programs issue at level 2 only while a READ is
held or C2 is held, and then at most one a slice per N cycles, which is the
level-1 rate. Over T such cycles the four slices issue at most
4 x (floor(T / N) + 1) programs, the one more for a credit of the last grant
used after the terms fell. Over one C2 stop for a full hold queue that is at
most 4 x (97 + (3 x t_op + 41) / N) programs, and over one stop for a copy at
most 4 x (32 x P + 193 + ((2 x P + 6) x t_op + 41) / N). While neither term is
high, level 2 lets no program through. A workload that keeps reads held at
level 2 (reads of blocks just written, or reads of dies whose two read slots
are busy), or that sends copies and writes while their hints are low, therefore
sees level 2 act as level 1 for that time. A larger ``RATE`` stops programs
harder at level 2 and lengthens the bounds in proportion.

*What stays.* A READ that has entered the slice behind a PROGRAM of its die and
block waits in the slice with it at level 2 (Queue slice). It holds one of its
die's slots but no hold entry, so it does not stop C2. It issues once that
PROGRAM has issued: when the level falls, or after enough grants while other
reads are held or C2 is held. In case 5 the last reads leave the hold queue as
the die's occupancy falls, and then wait in the slice until the level falls.
The die is full at that point, so a further READ of it is held and starts the
grant again, and C2 never stops past the bound because of it. A write that has
left its hold queue, and a copy admitted at C2, wait for grants in the slice
and do not stop C2.

Power and clock gating
----------------------

The design has one always-on supply, ``VDD`` and ``VSS``. Idle standard-cell
power must stay at or below 15% of full load at TT and 25 C, with the queues
empty and AXI4-Lite and the sensor live. Each partition therefore has an ICG
(``sqe_clock_gate``) at its clock root, enabled by a flop next to it that
samples ``wake | busy``. The enable flop sits beside the gate because the
enable path loses the clock tree's insertion delay. The ICG's test enable is
``scan_en``.

A partition is busy during reset and for two cycles after it, while any valid
is in its pipeline or port flops, while any die has a queued command or an
outstanding operation, and in the copy partition from a copy's admission to its
retirement. Every ready of the partition is ANDed with the enable flop, so no
handshake completes at its pins while its gate is closed. Every register group
with an enable is clock gated. SLVT leakage counts against the same idle
figure.

Floorplan
---------

The outlines follow from the cell estimates at 0.15 um2 a cell with 15% growth
through clock tree and repair, plus the macro areas (``fakeram_256x128``
16.72 x 84 um = 1,404.5 um2, ``fakeram7_256x32`` 8.36 x 42 um = 351.1 um2,
``fakeram7_128x64`` 16.72 x 21.6 um = 361.2 um2, ``tsense``
24 x 18 um = 432 um2). Utilization counts cells and macros.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 12 20

   * - Block
     - Cells (um2)
     - Macros (um2)
     - Area (um2)
     - Aspect
     - Outline (um)
   * - slice
     - 20,000 x 0.1725 = 3,450
     - 1,755.6
     - 5,205.6 / 0.55 = 9,465
     - 2:3
     - 79.4 x 119.2
   * - copy partition
     - 22,000 x 0.1725 = 3,795
     - 11,597.0
     - 15,392.0 / 0.52 = 29,600
     - 2:1
     - 243.3 x 121.7
   * - top, own
     - 12,000 x 0.1725 = 2,070
     - 783.1
     - 2,853
     -
     -

The die is sized so that the partition outlines and the top's own cells and
macros take 70% of it, so its area is (4 x 9,465 + 29,600 + 2,853) / 0.70 =
100,446 um2, which at 4:3 is 366.0 x 274.5 um. The outlines are taken as
366 x 275 um for the top, 80 x 120 um for the slices and 243 x 122 um for the
copy partition, and are set again from the first synthesis.

Outlines from the routed partitions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The signed-off partitions (runs signoff-1) give the area that cells, taps and
macros take after scan, clock tree and repair. Their outlines were sized
before layout from the synthesized area with an allowance for growth, and they
route at 53.0% (slice) and 53.1% (copy partition) utilization. At the target
utilization and aspect, with the same core margins, the outlines become:

.. list-table::
   :header-rows: 1
   :widths: 20 18 18 16 28

   * - Block
     - Used (um2)
     - Core (um2)
     - Aspect
     - Die (um), area (um2)
   * - slice
     - 6,134.0
     - 6,134.0 / 0.55 = 11,152.7
     - 2:3
     - 88.39 x 131.50, 11,623
   * - copy partition
     - 14,634.9
     - 14,634.9 / 0.52 = 28,143.9
     - 2:1
     - 239.41 x 120.79, 28,917
   * - top
     - the partitions, channels and the top's own region
     -
     - 4:3
     - 403.9 x 302.9, 122,340

The top's width is four slices, three channels of 10.1 um and the 20 um that
the west edge's margin and the east strip of port buffers take. Its height
at 4:3 holds the slice row, the 12 um channel and the copy partition
(264.3 um) with the top's own region along the south edge. The current
layouts keep the first outlines (slice 89.69 x 134.46 um, copy partition
238.09 x 119.07 um, top 409.10 x 306.99 um); the outlines above are for the
next layout, and their die areas can join the limits as goals on
``die_area_um2``.

The four slices form the north row, 4 x 79.4 + 3 x 12 = 353.7 um wide with
12 um channels. The copy partition sits below them at the east edge, 12 um
under the slice row. 119.2 + 12 + 121.7 = 252.9 um of height is used, and the
21.6 um left lies along the south die edge in the top's region, never between
partitions. The top logic, ``u_bind_ram`` and ``u_tsense`` fill the south-west
region beside the west ports, about 117 x 144 um.

.. code-block:: text

    north +---------------------------------------------------------+
          | u_slice0 | u_slice1 | u_slice2 | u_slice3  -> dop, cpl   |
          +--------- 12 um channel: command bus, completions --------+
    west  | top logic        |  u_copy: u_bank0..7 along north       | east
    cmd,  | u_bind_ram       |  ingest, CRC, drain, u_list_ram       | cpi,
    axil  |     [u_tsense]   |  south and east of the banks          | cpo
    south +---------------------------------------------------------+

* Channels between partitions are at most 12 um wide and hold only the top's
  repeaters and pipeline flops.
* Command and AXI4-Lite ports are on the west edge. Die-operation, completion
  and copy-data ports are on the east edge.
* Partitions route on M1 to M5, the top on M1 to M7, and M8 and M9 carry power.
  The top routes over the partitions on M6 and M7. The ``dop`` and ``cpl`` nets
  of ``u_slice0`` to ``u_slice2`` cross the slices to the east on M6, with a
  repeater in each channel.
* Slices take the command bus and ``wake`` on their south edge and put
  ``dop_*`` and ``cpl_*`` on their east edge. The copy partition takes its
  command and operation interfaces on its north and west edges and ``cpi_*``
  and ``cpo_*`` on its east edge.
* The staging banks stand in a row along the copy partition's north edge in
  mirrored pairs whose pins face a shared channel, starting with ``u_bank0`` at
  the west edge. ``u_bank0`` is mirrored so that its pins face east, which
  keeps its clock wiring out of the sensor's zone.
* ``u_tsense`` sits in the top region against the copy partition's west edge,
  level with ``u_bank0``, with its center about 25 um from that bank (the limit
  is 40 um) and about midway between a VDD and a VSS bump site.
* Around the sensor there is a 4 um hard placement halo, routing blockages on
  M1 to M5 over the sensor and halo, and a 10 um zone from its outline in
  which no clock net other than ``sens_clk`` is placed or routed.

Power grid and IR drop
----------------------

In the partitions, M1 and M2 follow the rows, with M5 straps over the logic and
over the SRAMs, whose pins are on M4. The M5 straps are the partition's supply
pins, and nothing above M5 is used. The top has the same in its own regions, an
M8 and M9 mesh over the whole die, and via stacks from M8 to the partitions'
M5 straps and to the sensor's M5 pins. M6 and M7 carry power only in those
stacks and as short straps over the sensor, where M1 to M5 stay empty.

Supply enters from the chip's bump array, each rail on a 50 um pitch in both
directions with the two rails offset by 25 um. Each bump is given to the IR
analysis as the points of its 16 um pad on the M9 straps. The sensor is fed
from the regular array and has no bump of its own.

The static drop limit is 3% of the 0.7 V supply on each rail, 21 mV. Because
the drops of the levels add, it is shared out as 2% (14 mV) from the bumps to
any partition pin and 1% (7 mV) inside a partition. At the sensor's pins the
whole drop is at most 1%, split as 0.7% (4.9 mV) on the mesh above it and 0.3%
(2.1 mV) in its straps and via stacks. The sensor draws 1 mW / 0.7 V =
1.43 mA. One cut of each via from M8 to M5 gives about 28 ohm, which alone
would drop 40 mV (5.7%), so each rail needs at least 28 ohm x 1.43 mA / 2.1 mV
= 19.1, that is 20, parallel cuts to its pins. The IR analysis takes 3 mW for
each 256 x 128 SRAM, 1 mW for each smaller SRAM and 1 mW for the sensor.

Timing budgets
--------------

Every constraint file carries 33 ps setup and 8 ps hold uncertainty and 5%
derates, with scan flops and clock gates from the first run. Setup is closed at
SS, 0.63 V, 100 C, and hold at SS and FF. The port delays are 500 ps for the
command interface, 555 ps for die operations and completions, 445 ps for copy
data and 1,000 ps for AXI4-Lite.

A net between the top and a partition that meets top logic has one period,
1,111 ps. The partition takes at most 35% of it, 389 ps, between its pin and its
flop, and the top takes the rest less a 10% margin of 111 ps, 611 ps.

The slices' ``dop_*`` and ``cpl_*`` pins do not meet top logic. Their flops are
the slices' own edge flops, which are the port flops for every slice, and the
nets of ``u_slice0`` cross the other three slices to the die edge in about
264 ps at SS. With the 35% share the slice path would be 389 + 264 = 653 ps,
over the 1,111 - 555 - 33 = 523 ps that the port delay leaves. The slice
budget for these pins is therefore the port delay plus the worst crossing,
about 820 ps outside the slice and 1,111 - 33 - 820 = 258 ps, about 260 ps,
inside it, and every slice is hardened to that budget. A top flop at the die
edge would instead make slices 0 to 2 take ten cycles. A flat timing run of the
assembled design with extracted parasitics (SS setup, SS and FF hold) is the
arbiter of all budgets.

The paths to fix in RTL first are the C2 hazard compare and stall, the 32-die
scheduler pick, the 128-bit CRC-32 of each cycle and the staging read mux after
the SRAM's clock-to-output. The last rests on the typical-only SRAM views and
its slack is an estimate.

Vt and scan
-----------

RVT is the base for flops, clock tree and logic, with LVT and SLVT where timing
needs them. SLVT is at most 35% of the cells at every level and in all.

Every flop is a scan flop (``SDFH``, QN only). Chains stay within one clock,
hold at most about 1,500 flops, and never end on a synchronizer's first stage.

.. list-table::
   :header-rows: 1
   :widths: 35 15 50

   * - Level
     - Chains
     - ``scan_in`` / ``scan_out`` bits at the top
   * - slice ``s``
     - 5
     - [5s+4:5s]
   * - copy partition
     - 4
     - [23:20]
   * - top, ``clk``
     - 6
     - [29:24]
   * - top, ``axi_clk``
     - 1
     - [30]
   * - top, ``sens_clk``
     - 1
     - [31]

Partitions declare their scan ports in RTL, with outputs tied low until the
chains are stitched.

RTL freeze
----------

The RTL is frozen at commit a2cf52f, the one the signed-off partitions and the
top's sign-off run were built from. Its last change before the freeze, the
merge's late-first rule, came from a failing top bench run. After the freeze an
RTL change needs a reason from a sign-off report, a review or a failing test.
The partitions' assertions that fired in the top's gate simulation before the
reset synchronizer had brought the partitions' reset low were mended in the
top bench, without an RTL change. The slice's choice at C5 changed four times,
each for a failing top bench run on the 10-cycle bound. A completion passed
over for three cycles no longer takes C5 ahead of reads to idle dies (12
cycles before), a command for the die written in the previous cycle takes
that write's state instead of waiting a cycle (12 cycles before), a command
goes ahead of a waiting completion of another die, so that a read to an idle
die no longer waits behind a command for a busy die that gives way to
completions of other dies (11 cycles before), and a later command for the
completion's own die goes first while the completion cannot take C5 (12
cycles before). All four are in the design review's table of the C5 review
and in run record bound-1.

Two changes followed release 1.0 for the top bench's run ``limits``. In the
slice, C5 writes of ``u_cmd_ram`` go ahead of the scheduler's reads, and a die
whose candidate sits in a bypass entry is picked while the write buffer is
busy (16 cycles before, 10 after). In the router, a stream command for an
empty die goes ahead of every rival (11 cycles before, 9 after). Both are in
the design review (C3 and F7) and in run record limits-2. A third change, for
the READ after a stall (C4), picks the READ last loaded into a bypass entry
ahead of the read round robin, for at most 31 passes in a row (11 cycles
before, 9 after, run record limits-3).

Release 1.3 changed the RTL for seven failing cases, each now a case of a
bench that fails on the RTL of release 1.2 (``make faults-1.2``). The top's
binding access takes the place of its own ``cmd_ready`` bubble, and binding
writes merge their byte strobes (run record bind-1). The level register is held
at 1 while no code applies, the level table is taken in row order, and the
level-2 grant also runs while C2 is held (run record level-1). The copy drain
takes a copy's pages in list order (run record drain-1). The slice's scheduler
gives the fresh turn to every command kind (run record limits-4).

In release 1.4 the binding window takes a write and a read on handshakes of
their own, so that each is answered within eight ``axi_clk`` cycles of the cycle
from which it counts (interface specification, Where requests meet), also
beside the other and during a COPY's list beats (run record bind-2).

Reference model
---------------

The Python model in ``model/`` is the executable form of this specification. It
holds the formats and validity checks, the hazard table and hold-queue rules,
per-die occupancy, the merge, the slice's slots, bypass entries and scheduler
(the command last loaded into a bypass entry first, for at most 31 passes in
a row), the copy walk, destination addresses, CRC-32 checks, retirement and
status, the throttle with its level register and level-2 rule (Reads held at
level 2) and the register file. Two flags take the grant away for held reads
and for C2 stops, for the tests that show case 5 and the stops of a copy or
write at C2 without it. It is cycle-approximate where this document leaves timing
free, but its decisions (held or not, order within a die and block, status,
destination address, level) follow the rules above exactly. Its tests run with
``python3 -m pytest model/tests``.

Formal models
-------------

The hazard, hold-queue and copy-retire protocol is model-checked in Murphi with
Rumur (``make model``). ``formal/sqe_messages.m`` holds the messages between
front end, top C2, hold queue, slice, dies and copy partition, and a message
that a state does not expect is an error. ``formal/sqe_pipeline.m`` runs C0 to
C3 cycle by cycle with its tables, its stalls and the merge. Both check that
no write passes C2 or leaves the hold queue into a valid range, that a held
write keeps a mask bit for every entry that covers it, and that commands of one
die and block leave in stream order. The message model also checks that every
command completes exactly once, that a copy reads the source data of its
admission, that no host write lands between a copy's admission and its
program, and that no completion, page or command reaches a sleeping partition.
The pipeline model also checks that a write sent under ``cmd_wr_ready`` never
stops C2, that a copy sent under ``cmd_copy_ready`` never waits, and that a
stream command that met no other stop reaches C3 at most one cycle late.
Liveness properties check that all work drains when the level can fall, and
that reads drain while the level stays at 2. Each model runs in the two start
states "free level" and "level latched at two". The pipeline model holds the
merge's late-first rule as the router has it. A stream command that waited
anywhere goes first, and so does one for an empty die, and the rivals are seen
as registered a cycle before, so a copy operation or hold head is not taken in
its first cycle. The model has no slice bypass, so its one-cycle bound is
checked where a command enters C3. That a stream command for an empty die
loses no cycle to a rival in the slice is checked by the top bench (copies
run, release bursts in slices 2 and 3, and the run ``limits``). The
model's command age stops at seven cycles where the router's wraps after 16,
which changes only commands stopped longer.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Size
     - Value in the models
   * - dies, blocks
     - 2 dies in one slice, with 2 blocks (pipeline) or 1 (messages)
   * - slots, write slots
     - 2, 1
   * - hold entries
     - 2
   * - hazard entries, entries a copy
     - 2 (pipeline) or 4 (messages), 2
   * - commands, copies
     - 4 commands in a run, 2 copies at most

The models found the following faults in the earlier rules, and each is fixed
in the rules above. The design review lists them, with the counterexamples that
the models give when an earlier fix is taken out, as test cases M1 to M12.

* A write held for room at level 2 stood at the head of a first-in, first-out
  hold queue, and a read held for room behind it in the same slice waited until
  the level fell. The oldest entry that may leave now leaves.
* Copy programs could take the two slots that ``WRITE_SLOTS`` keeps for reads.
  At level 2 a copy's stalled programs filled the destination die and host
  reads of that die waited until the level fell. Copy programs now count
  against ``WRITE_SLOTS``.
* ``cmd_copy_ready`` counted only held writes and a copy waiting at C2. A
  write still in C0 or C1 could be held in the cycle before the copy reached
  C2, and a copy sent while ``cmd_copy_ready`` was high then waited. It now
  counts writes and copies in C0 to C2.
* ``cmd_wr_ready`` counted only writes in C0 to C2. Reads ahead of a write can
  be held (same die and block, or no room) and take the last hold entry, so a
  write sent while ``cmd_wr_ready`` was high stopped C2. It now counts every
  host command in C0 to C2.
* With a one-cycle stream priority after a lost merge, the command behind the
  loser, already one cycle late, could lose the next merge as well. The
  pipeline model shows it with a copy's operations and a held write against two
  READs, and the reference model at full size with four hold releases, where a
  READ to an idle die took 12 cycles (11 with a two-cycle priority). A fixed
  window of three cycles still let reads waiting in the input skid lose
  twice. A late stream command now goes first (Merge and latency).
* Two copies in flight where one's destination is the other's source do not
  order their die operations, and the second copy can read either the old or
  the copied data. The rules do not order copies against each other, and the
  interface specification states that outcome.

The writer of the models had to decide the following, and the rules above
follow those decisions.

* Copies are not ordered against each other.
* A copy's status comes from its first failing page, and the die status of a
  source read is not used.
* An AXI4-Lite table access is a bubble in the command stream.
* A hold entry behind an older entry of its die and block stays behind it.
* A read of the same die and block as a write that waits at level 2 waits
  with it. A held READ, and a C2 stop that a program's issue can release, run
  the level-2 grant, and the read liveness property allows only a READ that has
  entered the slice behind a program of its die and block while the grant does
  not run (Reads held at level 2, What stays).

.. list-table::
   :header-rows: 1
   :widths: 22 16 14 48

   * - Model
     - States
     - Time (1 thread)
     - Result
   * - ``sqe_pipeline.m``
     - 1,042,785
     - 122 s
     - no violation
   * - ``sqe_messages.m``
     - 4,460,539
     - 138 s
     - no violation

Both figures are from ``make model`` in run t-formal. With the empty-die rule
as it stands now (a stream command for an empty die goes ahead of every rival),
``sqe_pipeline.m`` explores 1,007,123 states in 80 s on two threads and
``sqe_messages.m`` is unchanged, neither with a violation (run limits-2). With
the level-2 rule of release 1.2, ``make model`` with four threads, beside other
runs, gives ``sqe_pipeline.m`` 1,019,243 states in 137 s and ``sqe_messages.m``
4,460,539 states in 81 s, neither with a violation (run eco-1). With the
level-2 rule as it stands now and a third start state, ``make model`` with four
threads gives ``sqe_pipeline.m`` 1,571,816 states in 146 s and
``sqe_messages.m`` 6,259,929 states in 90 s, neither with a violation (run
level-1).

Both models were also run once at five commands, which takes longer than
``make model`` allows. ``sqe_messages.m`` with every property took 41,714,011
states in 1,511 s, and ``sqe_pipeline.m`` with the late-first merge and its
safety properties only 18,341,675 states in 802 s on one thread (run
t-formal). Neither found a violation.

The models leave out resets, the AXI4-Lite side, the slice's SRAM arbitration,
the copy's staging banks and CRC arithmetic, and the exact grant timing, as
``formal/README.rst`` sets out.

Both models hold the level-2 rule of Reads held at level 2. A program, host or
copy, may issue at level 2 only while a READ is held (in the hold queue, or at
C2 while the hold queue is full) or while C2 is stopped by a host command that
needs the full hold queue or by a copy that waits for admission, as a free
choice, since grant timing is left out. Each model has three start states: the
level free to rise and fall, the level latched at 2 with the front end keeping
to ``cmd_wr_ready`` and ``cmd_copy_ready``, and the level latched at 2 with
writes and copies sent while their hint is low. The read liveness property has
one exception: a READ that has entered the slice behind a program of its die and
block waits while the level is 2 and the grant does not run. It arises only in
``sqe_messages.m``, since ``sqe_pipeline.m`` does not order work inside the
slice. Reads in the hold queue, at C2 and on their way to the slice must drain
while the level stays at 2, and in ``sqe_messages.m``, which has no C0 or C1,
C2 must empty. With the first text of the rule, which counted only READs in
the hold queue, both models found a READ stopped at C2 by a hold queue full of
writes (sent while ``cmd_wr_ready`` was high) or of writes held for a copy,
which started no grant and waited until the level fell; that is the review's
case L1. With the rule of release 1.1 both models find a held READ that waits
for good (28 steps after the rise in ``sqe_messages.m``, 7 cycles in
``sqe_pipeline.m``). With the grant for held READs alone, both fail in the
third start state: ``sqe_pipeline.m`` in 11 steps, with a copy sent while
``cmd_copy_ready`` is low waiting at C2 for a copy in flight whose program is
stopped and a READ behind it in C0, and ``sqe_messages.m`` in 11 steps, with a
copy waiting at C2 behind a write held for room of a die whose program is
stopped (run level-1).
