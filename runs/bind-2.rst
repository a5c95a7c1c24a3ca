bind-2: a binding write and a binding read served side by side, each answered within eight axi_clk cycles
==========================================================================================================

The interface specification (Tarazed-SQE interface specification, Registers) bounds the response of a
binding access by eight ``axi_clk`` cycles after the later of its handshakes, also during back-to-back
commands. The only exception is a write whose queue has a command accepted before its bubble standing
in C0 behind a stop at C2. The RTL of release 1.3 (rtl/ at b9fe509) broke the bound when a write and a
read of the table were handshaked beside each other, and during the list beats of a COPY. This run
mends ``sqe_regs`` and ``sqe_bind``, with the port wiring in ``tarazed_sqe``, and adds cases to the top
bench's run ``axi``.

Cause
-----

``sqe_regs`` served one binding access at a time, because ``table_idle`` gated both ``write_issue`` and
``read_issue``. An access handshaked while another was served waited for the whole round trip of the
first. ``sqe_bind`` then gave the bubble and kept the access pending until no command taken before the
bubble was left in C0, or until C0 had stood still for a cycle. While the copy loader holds every other
list beat, C0 empties only at that pace, and a partial write waited twice, once for the read of the old
word and once for the write. A read handshaked with the data of a partial write on an idle stream was
answered after 9 cycles, a read beside a whole write during list beats after 10, and a write whose read
came one cycle ahead of its data after 9.

Mend
----

``sqe_regs`` issues a binding write and a binding read as soon as each is handshaked, each on a toggle
handshake of its own (``table_write_req``/``table_write_ack`` and ``table_read_req``/``table_read_ack``).
``sqe_bind`` holds a pending write, with the merge read of a partial write, and a pending read at once.
Each access has its own bubble, one a cycle with a read's first when both arrive together, and its own
count of the commands taken before its bubble that are still in C0. The accesses use the RAM one a
cycle, the merge read first, then the write, then the read.

* A read, and the merge read of a partial write, takes the RAM as soon as its count is zero or in any
  cycle in which C0 does not load, since the RAM's C0 read is used only in the cycle after a load.
* A write keeps the rule of release 1.3 and also waits for a read whose bubble came earlier. Its second
  bubble is given after the merge read and is the cut, as before.
* A read whose bubble came after the cut of a write not yet made returns that write's word (the whole
  word, or the merged one) instead of the RAM's, so that it never waits for the write. The two indices
  are compared in a register.

Whether each access is due at the head of C0, or may go while C0 cannot load, is registered a cycle
ahead, and the counts are kept in a thermometer code, so that the RAM's pins see flops and
``ready_held`` only. The strobe decode of a partial write is registered when the write is taken.
``cmd_ready`` keeps its flop. A read handshaked in the same cycle as a write now takes the first bubble
and returns the old word, where release 1.3 served the write first.

The reference model is not changed. It places a write's bubbles, two adjacent ones for a partial write,
and answers a register read from the binding as queued. It holds no read bubble and no AXI timing, so
nothing it decides depends on the two handshakes. Its tests pass.

Worst case
----------

A request reaches ``sqe_bind`` one ``axi_clk`` cycle after its handshake, and without a wait a whole
write takes the RAM two ``clk`` cycles later. It is then answered 4 ``axi_clk`` cycles after its later
handshake, a read 5 and a partial write 5, and every two ``clk`` cycles of wait add one. The bound thus
leaves a write 8 ``clk`` cycles of wait and a read 7.

The worst case is a partial write of the COPY's own queue during its list beats, with a read of the
entry taken in the same cycle. There C0 loads every other cycle and holds at most two commands. The read
takes the first bubble and the merge read the second. The merge read goes in the first cycle without a
load, and the cut follows it, in a cycle with a load, so that at most one command is ahead of the cut
and leaves C0 two cycles later. The write then reaches the RAM 5 or 6 ``clk`` cycles late, an answer
after 7 ``axi_clk`` cycles. The read loses the first cycle without a load to the merge read and goes at
the next one, 3 ``clk`` cycles late, an answer after 6. A read handshaked after the write waits no
longer, since it never waits for the write. The bench saw exactly these figures, 7 and 6, in that pair.

Cases
-----

A port monitor of the top bench measures every AXI4-Lite response in ``axi_clk`` cycles from the later
of its handshakes and fails any above eight, in every run. The cases that stop a write behind its own
queue at C2 allow that write alone to take longer. The AXI master can now start a read along with a
write, with each channel delayed by its own count of cycles. The run ``axi`` pairs a binding write
(strobes 0xF or 0x4, address with the data or two cycles ahead) with a read of its entry from two cycles
before to two after the write's later handshake, on an idle stream, under back-to-back reads, and under
the list beats of a COPY of another queue and of the written queue, in both phases of ``axi_clk``. Two
reads follow each pair back to back. A read taken no later than the write must return the old word, one
taken after a whole write the new word. The writes stopped at C2 now carry a read one cycle behind them,
of the written entry or of another one, and a fourth such case writes the die byte of a queue with none
of its commands in C0, which must be answered while the stop lasts. Results of ``+test=axi`` at seed 1
in the simulator, in ``axi_clk`` cycles (write, read):

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - case
     - RTL of release 1.3 (b9fe509)
     - this run
   * - partial write (strobes 0x4), address two cycles ahead, read with the data, idle stream
     - 5, 9 (fails)
     - 6, 5
   * - whole write, address, data and read in one cycle, list beats
     - 5, 10 (fails)
     - 5, 5
   * - whole write, address two cycles ahead, read one cycle ahead of the data, list beats
     - 9 (fails), 6
     - 5, 5
   * - 140 pairs, worst on an idle stream and under back-to-back reads
     - 8, 9 (fails)
     - 6, 5
   * - 140 pairs, worst under list beats
     - 11, 12 (fail)
     - 7, 6
   * - read behind a write stopped at C2 (three cases)
     - 12 to 13 (fail)
     - 5
   * - die byte write beside a stop, none of its queue in C0, with a read behind it
     - 5, 8
     - 6, 5
   * - every access of the run
     - writes 11, reads 13
     - writes 7, reads 6

Lines of the failing run on the RTL of release 1.3::

    cycle 14303: axi read of 720 answered 12 axi_clk cycles after its handshake, more than 8
    cycle 17651: axi read of 770 answered 9 axi_clk cycles after its handshake, more than 8
    cycle 17729: axi read of 770 answered 10 axi_clk cycles after its handshake, more than 8
    cycle 17879: axi write of 770 answered 9 axi_clk cycles after its handshakes, more than 8
    cycle 17731: binding write (strobes f, address with data) and read 0 axi_clk cycles after it, list beats of another queue: read 47aa76df, expected 620144dd
    binding responses over 140 pairs, in axi_clk cycles (write, read): idle 8 9, back-to-back reads 8 9,
      list beats of another queue 11 12, list beats of its own queue 11 12

The same run after the mend::

    binding write behind a full hold queue: answered after 18 clk cycles, 9 axi_clk cycles after its handshakes, the read behind it after 5
    binding write of the die byte beside a full hold queue, none of its queue in C0: answered after 12 clk cycles, 6 axi_clk cycles after its handshakes, the read behind it after 5
    binding responses over 140 pairs, in axi_clk cycles (write, read): idle 6 5, back-to-back reads 6 5,
      list beats of another queue 7 6, list beats of its own queue 7 6
    axi responses at the port: writes at most 7, reads at most 6 axi_clk cycles after their handshakes

A wider sweep run by hand (read offsets from six cycles before to six after, four phases of the stream,
832 pairs) gave the same worst figures, 7 and 6.

What was run
------------

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - check
     - release 1.3 (b9fe509)
     - this run
   * - top bench ``axi`` (simulator)
     - fails with the new cases (98 errors)
     - passes, 36,402 cycles
   * - top bench runs ``workload``, ``idle``, ``hazards``, ``throttle``, ``case5``, ``sensor``,
       ``resets``, ``reset_x``, ``stress``, ``room``, ``copies``, ``merge``, ``limits`` (seed 1)
     - pass with the new monitor
     - pass, with the same figures and cycle counts
   * - ``make case5``, ``make xcheck``, ``make ci-model``
     - not run here
     - pass (88 model tests)
   * - ``make faults-1.2``, ``make faults-1.2-bad``
     - not run here
     - pass: 21 of 21 cases fail on release 1.2 after ``make release-1.2-patch``, 21 missing on the tree
   * - sign-off lock, design, bench, coverage and mutants (``-j 4``)
     - not run here
     - pass: bench 17 of 17 (``axi`` 1.5 s of its 40 s in the sign-off simulator), coverage 3 of 3,
       mutants 29 of 30 over all modules (the known survivor 15 of the copy walker) and 20 of 20 in
       control logic. A first draw left survivor 96 in ``sqe_bind`` (a write not waiting for a read whose
       bubble came earlier), which the stricter read-back of the pairs now catches
   * - top synthesis alone (4 threads, placeholder partitions)
     - 24,273 cells, 6,934 registers, area 72,770.1, met by 2 ps
     - 24,478 cells, 6,959 registers, area 72,789.9, met by 3 ps
   * - RAM pins of ``u_bind_ram`` and ``cmd_ready`` on the synthesized netlist (slow corner, no wires)
     - ``ce_in`` 414 ps, ``we_in`` 437 ps, ``addr_in`` 433 ps, ``wd_in`` 477 ps, ``cmd_ready`` 167 ps
     - ``ce_in`` 300 ps, ``we_in`` 296 ps, ``addr_in`` 321 ps, ``wd_in`` 407 ps, ``cmd_ready`` 167 ps
   * - lint of the top RTL with the synthesis tool's chip rules
     - passes, 4 warnings outside ``rtl/top``
     - passes, the same 4 warnings

The pin arrivals come from the static timer on the synthesized netlist with the functional constraints.
A first version of the mend, with the decision in front of the pins left unregistered, gave 504 ps at
``addr_in``, and it was reworked to the figures above.

Not checked
-----------

* No layout, flat timing, equivalence or gate-level simulation was made on this RTL. The timing figures
  are of the synthesized netlist without wires or clock tree.
* The worst case above assumes that C0 loads every other cycle during list beats, as the loader holds
  every other beat. A stream that loaded less often without stopping C2 was not built.
* The bench's rebinding monitor takes the first ``cmd_ready`` low cycles after a write's handshake as its
  bubbles, which a read's bubble or a list beat held by the loader can take. The pairs therefore judge no
  die at the ``dop`` ports, only the words read back.
* Reads of the same entry handshaked after a partial write may return the old or the new word, and the
  bench accepts both there.
* The reference model holds no read bubble, and the formal models hold no binding access.
