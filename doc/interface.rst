Tarazed-SQE interface
=====================

This document gives what is seen at the ports of ``tarazed_sqe`` and in its
registers: the signals, the formats on them, the handshakes, the outcome
wherever two requests meet on one address or resource, and what each reset
does. Rules that decide whether a command is held, and the merge and scheduler
order, are given in the specification (sections Hazard and hold rules, Merge
and latency, Queue slice, Copy partition). The reference model in ``model/``
implements both documents and is the golden model for testbenches.

Every valid/ready interface transfers a word in a cycle in which both valid and
ready are high at a rising edge of its clock. Valid does not depend on ready,
and data are stable while valid is high and ready low. Unless a table says
otherwise, signals are in ``clk``.

Ports
-----

West edge
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 58

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - core clock, 1.111 ns
   * - ``axi_clk``
     - in
     - 1
     - AXI4-Lite clock, 2.222 ns, each rising edge on a rising ``clk`` edge
   * - ``sens_clk``
     - in
     - 1
     - sensor clock, 40 ns, asynchronous
   * - ``rst_n``
     - in
     - 1
     - reset, active low, asserted asynchronously
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, also the clock gates' test enable
   * - ``scan_in``
     - in
     - 32
     - scan chain inputs
   * - ``scan_out``
     - out
     - 32
     - scan chain outputs, low until the chains are stitched
   * - ``cmd_valid``
     - in
     - 1
     - host command beat valid
   * - ``cmd_ready``
     - out
     - 1
     - host command beat accepted, registered
   * - ``cmd_data``
     - in
     - 128
     - command beat
   * - ``cmd_qid``
     - in
     - 8
     - submission queue of the beat
   * - ``cmd_copy_ready``
     - out
     - 1
     - a COPY sent now is admitted without waiting, registered
   * - ``cmd_wr_ready``
     - out
     - 1
     - a PROGRAM or ERASE sent now cannot stop C2, registered
   * - ``cmd_cpl_valid``
     - out
     - 1
     - host completion valid
   * - ``cmd_cpl_ready``
     - in
     - 1
     - host completion accepted
   * - ``cmd_cpl_data``
     - out
     - 64
     - host completion
   * - ``axil_awvalid``, ``axil_awready``
     - in, out
     - 1, 1
     - write address handshake, ``axi_clk``
   * - ``axil_awaddr``
     - in
     - 12
     - write byte address
   * - ``axil_wvalid``, ``axil_wready``
     - in, out
     - 1, 1
     - write data handshake
   * - ``axil_wdata``, ``axil_wstrb``
     - in
     - 32, 4
     - write data and byte strobes
   * - ``axil_bvalid``, ``axil_bready``
     - out, in
     - 1, 1
     - write response handshake
   * - ``axil_bresp``
     - out
     - 2
     - always OKAY (0)
   * - ``axil_arvalid``, ``axil_arready``
     - in, out
     - 1, 1
     - read address handshake
   * - ``axil_araddr``
     - in
     - 12
     - read byte address
   * - ``axil_rvalid``, ``axil_rready``
     - out, in
     - 1, 1
     - read data handshake
   * - ``axil_rdata``, ``axil_rresp``
     - out
     - 32, 2
     - read data, always OKAY (0)

``scan_in`` and ``scan_out`` bits [5s+4:5s] are the chains of slice ``s``,
[23:20] those of the copy partition, [29:24] the top's ``clk`` chains, [30] its
``axi_clk`` chain and [31] its ``sens_clk`` chain.

East edge
~~~~~~~~~

``s`` is 0 to 3. Every east port meets a partition's own edge flop.

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 58

   * - Port
     - Dir
     - Width
     - Function
   * - ``dop<s>_valid``, ``dop<s>_ready``
     - out, in
     - 1, 1
     - die operation handshake of slice ``s``
   * - ``dop<s>_data``
     - out
     - 128
     - die operation
   * - ``cpl<s>_valid``, ``cpl<s>_ready``
     - in, out
     - 1, 1
     - die completion handshake into slice ``s``
   * - ``cpl<s>_data``
     - in
     - 32
     - die completion
   * - ``cpi_valid``, ``cpi_ready``
     - in, out
     - 1, 1
     - source page word handshake
   * - ``cpi_data``
     - in
     - 128
     - page word
   * - ``cpi_tag``
     - in
     - 16
     - ``{copy id, list index}``, constant over the page
   * - ``cpi_sector_end``
     - in
     - 1
     - last word of a sector (words 255, 511, 767, 1023)
   * - ``cpi_crc``
     - in
     - 32
     - CRC-32 of the sector as stored, valid with ``cpi_sector_end``
   * - ``cpi_page_end``
     - in
     - 1
     - last word of the page (word 1023)
   * - ``cpi_dec_status``
     - in
     - 2
     - decoder status, valid with ``cpi_page_end``
   * - ``cpo_valid``, ``cpo_ready``
     - out, in
     - 1, 1
     - destination page word handshake
   * - ``cpo_data``
     - out
     - 128
     - page word
   * - ``cpo_tag``
     - out
     - 16
     - ``{copy id, list index}``, constant over the page
   * - ``cpo_page_end``
     - out
     - 1
     - last word of the page
   * - ``cpo_page_good``
     - out
     - 1
     - every sector's recomputed CRC matched and every earlier page of the
       copy's list passed, valid with ``cpo_page_end``

Port timing
~~~~~~~~~~~

Budgets count from the mean clock arrival at the registers. Every input is
driven by ``BUFx4_ASAP7_75t_R`` and every output loaded with 5 fF. No
combinational path runs from an input port to an output port.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Ports
     - Input delay
     - Output delay
   * - ``cmd_*``
     - 500 ps
     - 500 ps
   * - ``dop*``, ``cpl*``
     - 555 ps
     - 555 ps
   * - ``cpi_*``, ``cpo_*``
     - 445 ps
     - 445 ps
   * - ``axil_*`` (on ``axi_clk``)
     - 1,000 ps
     - 1,000 ps
   * - every port in ``shift`` mode
     - 2.0 ns
     - 2.0 ns

Formats
-------

Host command
~~~~~~~~~~~~

``opcode = cmd_data[7:0]``. READ, PROGRAM and ERASE are one beat. Their die is
the binding of ``cmd_qid`` (``BIND[qid][6:0]``).

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field of READ (0x01), PROGRAM (0x02), ERASE (0x03)
   * - [7:0]
     - opcode
   * - [23:8]
     - cid
   * - [35:24]
     - block
   * - [43:36]
     - page (ignored by ERASE)
   * - [63:44]
     - 0
   * - [127:64]
     - host buffer address

Any other opcode completes with status INVALID without a die operation.

Copy
~~~~

A COPY (opcode 0x10) is beat 0, then beat 1, then ceil(count / 2) list beats,
all with the same ``cmd_qid``. Idle cycles may fall between the beats, but no
other command may. Only beat 0 carries an opcode.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field of beat 0
   * - [7:0]
     - 0x10
   * - [23:8]
     - cid
   * - [31:24]
     - count, list entries (valid 1 to 128)
   * - [35:32]
     - nsrc, source ranges (valid 1 to 3)
   * - [42:36]
     - destination die
   * - [54:43]
     - destination block lo
   * - [66:55]
     - destination block hi
   * - [74:67]
     - destination first page
   * - [127:75]
     - 0

Beat 1 holds four source range slots, slot ``k`` at [32k+31:32k]. Within a
slot the die is at [6:0], block lo at [18:7], block hi at [30:19] and 0 at
[31]. Slots ``k >= nsrc`` are ignored. List beat ``j`` holds entry ``2j`` at
[63:0] and entry ``2j+1`` at [127:64]. An entry has die at [6:0], block at
[18:7], page at [26:19] and 0 above. An odd count leaves the upper half of the
last beat unused.

A copy is valid when count is 1 to 128, nsrc is 1 to 3, lo <= hi in every used
source range, lo <= hi in the destination, and the destination walk fits.
Destination page ``i`` (0 to count - 1) is block ``lo + ((first + i) >> 8)``,
page ``(first + i) & 255``, and its block must not exceed hi. An invalid copy
completes with COPY_RANGE, takes no hazard entry and no list space, and its
later beats are consumed and dropped.

Die operation
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field of ``dop<s>_data``
   * - [3:0]
     - op: 1 READ, 2 PROGRAM, 3 ERASE
   * - [4]
     - 1 for a copy operation
   * - [11:5]
     - die (slice ``s`` issues only dies 32s to 32s+31)
   * - [23:12]
     - block
   * - [31:24]
     - page
   * - [34:32]
     - slot within the die
   * - [39:35]
     - 0
   * - [47:40]
     - qid of a host operation, copy id of a copy operation
   * - [63:48]
     - cid of a host operation, list index of a copy operation
   * - [127:64]
     - buffer address of a host operation, 0 for a copy operation

Copy operations are source READs and destination PROGRAMs. A source READ
carries the list entry's die, block and page. A destination PROGRAM carries the
destination die, and the block and page of its list index.

Die completion
~~~~~~~~~~~~~~

``cpl<s>_data`` holds the die at [6:0], 0 at [7], the status at [11:8] (0 OK, 1
program or erase failed, 2 read uncorrectable) and 0 at [31:12]. A die has one
operation outstanding at a time, so the die names the operation. The status of
a copy's source READ is not used (see Copy data).

Host completion
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field of ``cmd_cpl_data``
   * - [15:0]
     - cid
   * - [23:16]
     - qid
   * - [27:24]
     - status
   * - [31:28]
     - die status as reported for READ, PROGRAM and ERASE, else 0
   * - [38:32]
     - die of a READ, PROGRAM or ERASE, destination die of a COPY, 0 for
       INVALID
   * - [63:39]
     - 0

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Code
     - Status
     - Meaning
   * - 0
     - SUCCESS
     - the operation or the whole copy succeeded
   * - 1
     - DIE_FAIL
     - the die completion status was nonzero
   * - 2
     - INVALID
     - unknown opcode
   * - 3
     - COPY_RANGE
     - invalid copy, or a list entry outside every source range
   * - 4
     - COPY_DECODE
     - the first failing page was uncorrectable
   * - 5
     - COPY_CRC
     - the first failing page failed a sector CRC at ingest or drain
   * - 6
     - COPY_PROGRAM
     - a destination PROGRAM completed with a nonzero status

Copy data
~~~~~~~~~

A page is 1,024 words of 16 bytes, four 4 KiB sectors of 256 words. Word ``k``
holds page bytes 16k to 16k+15, and byte ``j`` of a word is
``data[8j+7:8j]``. The CRC is CRC-32 as in IEEE 802.3 (reflected, initial value
0xFFFFFFFF, final XOR 0xFFFFFFFF), the value of ``zlib.crc32`` over the
sector's 4,096 bytes. A decoder status of 0 is clean, 1 corrected, 2 or 3
uncorrectable.

The channel side returns source pages in the order in which their READs were
issued at the ``dop`` ports, and returns a page for every source READ, also
for a failed one, which it marks uncorrectable. ``cpi_tag`` names the page and
must match the READ's ``{copy id, list index}``.

On ``cpo_*`` a page is sent only after its ingest checks passed. The
destination PROGRAM of a page is issued at a ``dop`` port only after its page
end was sent with ``cpo_page_good`` = 1. The channel side drops a page that
ends with ``cpo_page_good`` = 0, and no PROGRAM follows for it.

With ``cpi_valid`` and ``cpo_ready`` held high, the copy partition takes one
word and sends one word every cycle with no bubble between the pages of a copy.
The figures ``copy_in_words_per_kcycle`` and ``copy_out_words_per_kcycle`` are
floor(1000 x (N - 1) / (t_last - t_first)) over the N words of a multi-page
copy, and must be at least 1,000.

Host command flow
-----------------

``cmd_ready`` is registered. It is low in reset, for the two cycles after, for
one cycle for each AXI4-Lite access to the binding table (two for a write
with strobes other than 0xF), and while C0 is full
because C2 stops. C2 stops when a command needs a full hold queue, when the C3
skid of its target is full, while a COPY waits for admission, or while a
completion of the top's own (INVALID or COPY_RANGE) cannot be handed to the
completion merge, which happens after a few of them while ``cmd_cpl_ready``
stays low.

``cmd_copy_ready`` is high while fewer than four copies are live, at least
four hazard entries are free, the list RAM has 128 free entries, no hold queue
holds a PROGRAM or ERASE, and no
COPY, PROGRAM or ERASE is in C0 to C2 (a COPY waiting at C2 included). A COPY
whose beat 0 is accepted while it is high is admitted when beat 0 reaches C2. A
COPY sent while it is low may wait at C2 and stop the stream until it is
admitted, and no later COPY is admitted ahead of it.

``cmd_wr_ready`` is registered. It is high in the cycle after every hold queue
had at least one free entry more than the host commands in C0, those in C1 and
C2 bound for its slice, and one more while ``cmd_ready`` was high. A
PROGRAM or ERASE accepted while it is high never stops C2. One accepted while it
is low may stop C2 until room appears.

At throttle level 2 a C2 stop for a full hold queue none of whose entries
waits for a copy lasts at most 3 x (32 x ``RATE`` + t_op) + 40 cycles for a
READ and 41 for a PROGRAM or ERASE, where t_op is the die's longest operation
time. A COPY that waits for admission, or a full hold queue with an entry that
waits for a copy, stops C2 for at most P x (32 x ``RATE`` + 2 x t_op) +
6 x (32 x ``RATE`` + t_op) + 41 cycles, where P is the number of pages the
copies in flight have still to program. The conditions are in the
specification, section Reads held at level 2.

For a READ, PROGRAM or ERASE on an idle, empty die with nothing else pending
(``cmd_cpl_ready`` high, so that no completion of the top's own stops C2),
``dop<s>_valid`` rises nine cycles after the cycle of the command handshake.
A command that meets copy operations or hold releases at the merge reaches its
die operation within ten cycles. ``cmd_to_dieop_cycles`` is the largest such
count on idle dies over a run and must be at most 10.

Every accepted command completes exactly once on ``cmd_cpl_*``. A COPY
completes once, when it retires or at C2 when it is invalid.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Meeting
     - Outcome
   * - AXI4-Lite binding write and a command at C1
     - The write takes a C1 cycle of its own. A command accepted after the
       write's ``cmd_ready`` bubble uses the new binding, and every command
       accepted before it the old one. A write with strobes other than 0xF
       first reads the old word under a bubble of its own, and its cut is the
       second bubble.
   * - AXI4-Lite binding read and a command at C1
     - The read takes a bubble in the same way and returns the binding as
       left by every write whose bubble came earlier.
   * - AXI4-Lite write and read of one binding entry
     - Each binding access counts from the later of its own handshakes
       (address, and data for a write) and the handshake of the previous
       response on its channel (R for a read, B for a write); with no
       response waiting, that is its own later handshake. A read that counts
       no later than the write returns the old value. One that counts after
       the write returns the written value for strobes 0xF, also while the
       write waits behind a stop; for other strobes it returns the old or the
       written value until the write's response, and the written value after
       it.
   * - PROGRAM or ERASE and a copy's source or destination range
     - A write accepted after the copy's beat 0 (same die, block in range) is
       held and issues only after every copy that covered it at C2 has
       retired. A write accepted before beat 0 issues before the copy's
       operations on that block.
   * - READ and a copy's range
     - The read is never held by the copy and returns the data from before or
       after the copy's program (order free).
   * - two copies whose ranges overlap with a destination
     - The copies are not ordered against each other. Pages in the overlap
       take either copy's data (order free), and each copy completes with its
       own status.
   * - held write and a later COPY
     - The COPY is not admitted while any PROGRAM or ERASE is held, so it
       never overtakes the held write.
   * - commands of one die and block
     - They leave C2 and issue at the die in stream order when one of them is
       a PROGRAM or ERASE. Two READs may issue in either order.
   * - commands of one die, other blocks
     - READs go before older PROGRAMs and ERASEs, and the rest go oldest
       first.
   * - commands of different dies
     - Order free, round robin among reads and then among programs and
       erases.
   * - a die with no room
     - The command is held until a slot frees. A PROGRAM or ERASE needs fewer
       than six occupied slots, a READ fewer than eight.
   * - stream command, hold release and copy operation for one slice in a
       cycle
     - One enters the slice a cycle, the copy operation first, then the hold
       release, then the stream, except that a late stream command, and one
       for an empty die, goes first (specification, Merge and latency).
   * - command and die completion of one slice at C5
     - One a cycle. A command goes ahead of a waiting completion unless it is
       for the completion's die and arrived after it, and even then while the
       response path holds three completions. A completion never goes ahead of
       an older command, and of the two accepted in one cycle the command goes
       first (specification, Queue slice).
   * - completions from several slices and the copy partition
     - Order free across sources, in order within each source.
   * - two completions for ``cmd_cpl_*`` in one cycle
     - One is sent and the other waits, round robin among the six sources.
   * - die completions of one slice
     - One ``cpl<s>`` word a cycle, and the slice's host completions leave in
       the order in which their die completions arrived.
   * - C5 write and C7 read of one slot in a slice
     - The read is forwarded from the write buffer, so the issued operation
       carries the command as written.
   * - fill and drain of one staging bank
     - The drain goes first and the fill waits one cycle through
       ``cpi_ready``. Data and CRC results are unchanged.
   * - list loader and walker on ``u_list_ram``
     - One access a cycle. The loader holds every other beat through
       ``cmd_ready``, and the order of entries is unchanged.
   * - pages of one copy back on ``cpi_*`` out of list order
     - A page waits in staging until every earlier page of its list has been
       read out or dropped, so a copy's pages drain and are programmed in list
       order. Pages of different copies are not ordered.
   * - ingest failure and later pages of the same copy
     - The first failing page and every later page are dropped, and earlier
       good pages are programmed. The status comes from the first failing
       page.
   * - failure of a destination PROGRAM
     - The copy goes on, and its status is COPY_PROGRAM unless a status above
       it applies.

Throttle
--------

The applied level is 0, 1 or 2 and is read in ``STATUS[3:2]``. At level 0
programs are not limited. At level 1 each slice may issue one PROGRAM (host or
copy) per grant, and grants come every ``RATE`` cycles (0 taken as 1), the
first one ``RATE`` cycles after level 1 begins. Over any stretch at level 1 a
slice issues at most the number of grants plus one programs. At level 2 no
PROGRAM issues while no READ is held and C2 is not held. A READ is held while it
stands in a hold queue, or at C2 for a slice whose hold queue is full. C2 is
held from the cycle after a READ, PROGRAM or ERASE at C2 needs a full hold
queue, or a COPY at C2 waits for admission for a held PROGRAM or ERASE, for
hazard entries or for list space, to the cycle after that ends. While a READ or
C2 is held, the grants of level 1 run at level 2 too, counted from the first
cycle of either, and each slice issues at most one PROGRAM per grant. A C2 stop
at level 2 then ends within the bounds of the specification, section Reads
held at level 2. No grant comes in the cycle of a level change. READs and
ERASEs are never throttled. ``CNT_THROTTLE`` counts
the cycles in which at least one slice has a PROGRAM as its only eligible work
and no credit. The level rules are in the specification, section Throttle and
sensor.

Sensor macro
------------

``u_tsense`` has the pins ``clk`` (``sens_clk``), ``en``, ``trim[5:0]``,
``code[9:0]``, ``strobe``, ``VDD`` and ``VSS`` (on M5). While ``en`` is high it
converts every 64 ``sens_clk`` cycles and raises ``strobe`` for one cycle with
``code`` valid, both 3 ns after its clock edge. ``en`` and ``trim`` are set up
2 ns before its clock. It draws 1 mW from the core supply.

Registers
---------

AXI4-Lite in ``axi_clk``, 12-bit byte address, 32-bit data. Every response is
OKAY. Unmapped addresses read 0 and ignore writes. Write strobes select bytes.
The counters count in ``clk``, reset to 0, wrap at 2^32 and are read as a
synchronous path.

.. list-table::
   :header-rows: 1
   :widths: 14 16 8 14 48

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x000
     - ID
     - RO
     - 0x53514501
     - [31:0] identification
   * - 0x004
     - CTRL
     - RW
     - 0
     - [0] sens_en, [1] throttle_en
   * - 0x008
     - TRIM
     - RW
     - 0x20
     - [5:0] sensor trim
   * - 0x00C
     - STATUS
     - RO
     - 0
     - [0] sens_en_sync, [1] sens_fault, [3:2] level, [4] code_valid
   * - 0x010
     - TEMP
     - RO
     - 0
     - [9:0] last accepted code
   * - 0x014
     - THRESH1
     - RW
     - 0x300
     - [9:0] T1
   * - 0x018
     - THRESH2
     - RW
     - 0x380
     - [9:0] T2
   * - 0x01C
     - HYST
     - RW
     - 0x010
     - [9:0] H
   * - 0x020
     - RATE
     - RW
     - 64
     - [15:0] N, cycles between grants at level 1, and at level 2 while a READ or C2 is held.
       A write takes effect at once, since the running count is compared with the new value
   * - 0x030
     - CNT_CMD
     - RO
     - 0
     - commands that left C2, a COPY counted once
   * - 0x034
     - CNT_HOLD
     - RO
     - 0
     - commands that entered a hold queue
   * - 0x038
     - CNT_THROTTLE
     - RO
     - 0
     - cycles in which any slice raised ``prog_wait``
   * - 0x03C
     - CNT_CRC_ERR
     - RO
     - 0
     - sectors failing a CRC at ingest or drain
   * - 0x040
     - CNT_DEC_ERR
     - RO
     - 0
     - pages with an uncorrectable decoder status
   * - 0x400 to 0x7FC
     - BIND[q]
     - RW
     - undefined
     - [6:0] die of queue q = (address - 0x400) / 4, [31:7] stored but unused

Unused bits read 0, except ``BIND[q][31:7]``, which read back as written. The
binding RAM is not initialized, so software writes every entry it uses.
``sens_en_sync`` is ``sens_en`` as seen by the sensor domain, carried back into
``clk``. Software waits for it to read 0 before it writes ``TRIM``. A TRIM
write while the synchronized enable is high is stored and reaches the sensor at
the next disable. ``code_valid`` is 1 once a code has been accepted since the
last enable. It falls one cycle after ``sens_en_sync``, so a disable clears it.
With ``throttle_en`` set, a write of ``sens_en`` = 0 applies level 1 at once,
ahead of ``sens_en_sync``, so a read can show level 1 with ``sens_en_sync`` =
1. ``sens_fault`` is set when no strobe arrives for 9,216 ``clk``
cycles while the synchronized enable is high, and is cleared by writing
``sens_en`` = 0.

A counter read returns the count of the ``clk`` cycle in which the read is
sampled. ``CNT_CMD`` counts every one-beat command (an invalid opcode included) and
every COPY beat 0 as it leaves C2. ``CNT_HOLD`` counts when
a command enters a hold queue. ``CNT_CRC_ERR`` counts every failing sector of
every page that arrives, also pages dropped after a copy's first failure, and
sectors failing at drain. ``CNT_DEC_ERR`` counts every arriving page with
status 2 or 3.

A binding access takes one C1 cycle, and a write with strobes other than 0xF
takes two, the first reading the word that the strobes merge into. A binding
write and a binding read are served at the same time, and neither waits for the
other's response. The response of each is given within eight ``axi_clk`` cycles
of the cycle from which it counts (Where requests meet), also during
back-to-back commands and the list beats of a COPY. A write waits longer while a command of
its queue accepted before its bubble stands in C0 behind a stop at C2, until
that command leaves C0. A read is not held by such a write.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Reset
     - Seen at the ports
   * - ``rst_n`` low (core and AXI)
     - Hold ``rst_n`` low for at least four ``sens_clk`` periods with
       ``sens_clk`` running. Readies and valids can stay high up to the fourth
       ``clk`` edge after ``rst_n`` falls, and a transfer at one of those
       edges completes (the channel-side reset rule below discards it). After
       the fourth edge every ready is low (``cmd_ready``, ``cmd_copy_ready``,
       ``cmd_wr_ready``, ``cpl<s>_ready``, ``cpi_ready`` and the AXI readies),
       and every valid is low (``cmd_cpl_valid``, ``dop<s>_valid``,
       ``cpo_valid``, ``axil_bvalid``, ``axil_rvalid``). Registers, counters,
       queues, the hazard table, hold queues, occupancy and copies are
       cleared. The binding RAM keeps its contents.
   * - release of ``rst_n``
     - The core leaves reset two ``clk`` edges after the release, the AXI
       domain one ``axi_clk`` edge after the core and the sensor domain two
       ``sens_clk`` edges after the release. Counted in ``clk`` edges after the
       release, ``cmd_ready`` and ``cmd_wr_ready`` are first high after the
       third, ``cmd_copy_ready`` and ``cpl<s>_ready`` after the fourth,
       ``cpi_ready`` after the fifth, and the AXI readies after the sixth or
       seventh, depending on the phase of ``axi_clk`` (top bench run ``resets``).
   * - AXI4-Lite transaction in flight at reset
     - It gets no response, and the master restarts it after the reset.
   * - sensor domain alone
     - For the two ``sens_clk`` edges by which its release trails the
       core's, the sensor is disabled, no code is taken, the watchdog stops
       and ``STATUS.sens_en_sync`` reads 0. The throttle applies level 1 if
       ``throttle_en`` is set. Nothing else changes. The sensor domain's flops
       reset only while ``sens_clk`` runs. With ``sens_clk`` stopped through a
       reset, or idle from power-up, they keep their state
       (``STATUS.sens_en_sync`` can read 1 with ``CTRL`` = 0, and after
       ``sens_en`` is set the watchdog can set ``sens_fault``) until
       ``sens_clk`` runs.
   * - AXI domain alone
     - Does not occur, because the AXI domain is reset only with the core.
   * - core domain alone
     - Does not occur, because the core reset always resets the AXI domain.

No port accepts a transfer while the logic behind it is in reset. A transfer
in the first cycle after a ready rises is taken normally.

Channel-side reset rule
~~~~~~~~~~~~~~~~~~~~~~~

Before ``rst_n`` is released, the channel controllers must discard every die
operation they took from a ``dop`` port, every completion they have not yet
delivered, and every copy page, and the host front end must discard every
command it has not yet had completed. After the release the design expects no
completion and no page for an operation from before the reset. A completion for
a die with no outstanding operation, or a page whose tag names no source READ
in flight, is a protocol error of the channel side and its effect is undefined.
