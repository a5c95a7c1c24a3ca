bind-1: binding accesses at their cmd_ready bubble, and byte strobes on binding writes
=====================================================================================

Two faults of the binding window in the RTL of release 1.2 broke rules of the interface specification.
A command taken before a binding write's ``cmd_ready`` bubble could use the new binding (Tarazed-SQE
interface specification, Where requests meet), and a binding write with strobes other than 0xF was
dropped with an OKAY response (Tarazed-SQE interface specification, Registers). This run mends both in
``sqe_bind`` and ``sqe_regs``, with the port wiring in ``tarazed_sqe``, and adds directed cases to the
top bench's run ``axi``.

Cause
-----

``sqe_bind`` took the binding RAM for a table access in the first cycle that it saw the request and
only kept C0 from loading in that cycle. Up to two commands already taken stood in the C0 skid buffer
and read the RAM after the write. The ``cmd_ready`` bubble appeared only once the skid had filled, two
cycles after the access in a running stream, and not at all with C0 empty. Behind a stopped C2 (a full
hold queue, or a COPY waiting for admission) the commands in C0 read the new binding however long
before the write they had been taken.

The register file passed a binding write to the table only with strobes 0xF. The binding macro has no
byte mask, and any other strobe made the write a local one, which stores nothing in the binding window.

Mend
----

``sqe_bind`` now takes the bubble out of the port handshake itself. It lowers ``cmd_ready`` for one
cycle (the ingress sees ``cmd_valid`` gated in that cycle) and notes how many commands stand in C0 at
the bubble. The RAM access waits until those have left C0, and then takes the cycle that the missing
command would have used, holding a later command at C0 for that cycle. While C0 cannot load (C1 full),
the access may go earlier, since no command is held by it then, except that a write waits while a
command of its own queue taken before the bubble is still in C0. The queue compares behind that
decision are registered and count once C0 has stood still for a cycle. ``cmd_ready`` keeps a flop of
its own: ``sqe_bind`` works out the ingress's ready for the next cycle together with the next bubble,
and the assertion ``ready_copy`` holds the flop equal to the ingress's ready without the bubble.

A write with strobes other than 0xF is two accesses, each with its own bubble. The first reads the old
word, which is merged with the strobed bytes in the next cycle, and the second writes the merged word
and is the write's cut. A whole write is answered as it reaches the RAM, so its response time is that of
release 1.2. A read is answered once its word is out of the RAM, one ``axi_clk`` cycle later than in
release 1.2. A write with no strobe set writes nothing. The Tarazed-SQE specification (Top pipeline)
and the interface specification (Where requests meet, Registers) now state the two bubbles of a
partial write, the earlier access while C0 cannot load, and that a write waits beyond the eight-cycle
response while a command of its queue stands in C0 behind a stop at C2.

Cases
-----

The cases run at the end of ``test_axi``. A port monitor moves the bench's binding model at the first
``cmd_ready`` low cycles after a write's handshake (one bubble, or two with strobes other than 0xF) and
fails a binding write answered before them. Each case judges the die at the ``dop`` ports and the
read-back data at the AXI port. Results of ``+test=axi`` at seed 1 in the simulator:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - case
     - RTL of release 1.2 (cb28d5c)
     - this run
   * - running stream, queue 200 rebound from die 3 to die 70 by a whole word, reads of the queue taken
       one to four cycles before the bubble (``bind_cut_running``, four offsets)
     - fails: a read taken one or two cycles before the bubble issues on die 70 (4 of 4)
     - passes
   * - the same by the die byte alone (strobes 0x1, four offsets)
     - fails: no bubble, write dropped (4 of 4)
     - passes, two bubbles, cut at the second
   * - write while the third read of queue 200 waits in C0 behind a full hold queue
       (``bind_cut_stopped(0)``)
     - fails: the read issues on die 82
     - passes, answered after 18 clk cycles
   * - write while two reads of queue 200 wait in C0 behind a COPY waiting for admission
       (``bind_cut_stopped(1)``)
     - fails: both reads issue on die 82
     - passes, answered after 20 clk cycles
   * - write while a read of queue 201 and one of queue 200 stand in C0 behind a full hold queue
       (``bind_cut_stopped(2)``)
     - fails: the read of queue 200 issues on die 82
     - passes, answered after 18 clk cycles
   * - every strobe from 0x1 to 0xE on 0x4e672b1e, read back (``bind_strobes``)
     - fails: reads 0x4e672b1e (14 of 14)
     - passes, answered after at most 10 clk cycles
   * - die byte alone (strobes 0x1) moving queue 200 from die 45 to die 82
     - fails: reads after the answer issue on die 45, entry reads 0x4e672b2d
     - passes
   * - every binding write answered after its bubble (port monitor, all runs)
     - fails: 87 writes in the run ``axi`` answered with no bubble (idle C0)
     - passes

Lines of the failing run on the RTL of release 1.2::

    cycle 13608: binding cut, strobes f, bubble in cycle 13540: queue 200 cid 1742 taken in cycle 13538 issued on die 70 at dop2, expected die 3
    cycle 13997: binding write with strobes 1: cmd_ready low in 0 cycles of the stream, expected 2
    cycle 14498: binding write behind a full hold queue, taken before the write: queue 200 cid 1911 taken in cycle 14367 issued on die 82 at dop2, expected die 45
    cycle 16716: binding write behind a waiting COPY, taken before the write: queue 200 cid 1922 taken in cycle 14567 issued on die 82 at dop2, expected die 45
    cycle 16915: binding write behind a full hold queue, another queue first in C0, taken before the write: queue 200 cid 1942 taken in cycle 16768 issued on die 82 at dop2, expected die 45
    binding written with strobes 2 (748) reads 4e672b1e, expected 4e671d1e
    die byte write, read taken after its answer: queue 200 cid 1928 taken in cycle 17180 issued on die 45 at dop1, expected die 82

The reference model took one bubble for every binding write. It now queues a read bubble ahead of a
partial write, and its new test (a die-byte write while six reads of the queue wait) fails on the
previous model (one bubble instead of two) and passes now.

What was run
------------

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - check
     - release 1.2 (cb28d5c)
     - this run
   * - top bench ``axi`` (simulator)
     - passes without the new cases (13,433 cycles); fails with them
     - passes, 17,457 cycles, 1.1 s
   * - top bench ``workload`` (seed 1), ``hazards``, ``resets``, ``merge``, ``copies``, ``idle``
     - pass
     - pass (``copies`` 73,730 cycles, as before)
   * - ``make case5``, ``make limits``
     - pass
     - pass, same figures
   * - four-state check of the top (``make tarazed_sqe-xcheck``), ``make random-start`` (six starts)
     - not run here
     - pass
   * - sign-off lock, design and bench (12 runs in Verilator)
     - not run here
     - pass; ``axi`` 0.53 s of its 40 s limit
   * - sign-off mutants (30 drawn over all modules, 20 in control logic)
     - not run here
     - pass: 29 of 30 caught, the known survivor 15 of the copy walker; one of the drawn mutants, in
       ``sqe_bind``, and four in ``sqe_regs``, all caught
   * - reference model tests
     - 70 pass
     - 71 pass
   * - top synthesis alone (4 threads)
     - 24,545 cells, 6,876 registers, area 72,781.9, met by 4 ps
     - 25,137 cells, 6,933 registers, area 72,810.1, met by 3 ps
   * - RAM pins of ``u_bind_ram`` and ``cmd_ready`` on the synthesized netlist (slow corner, no wires)
     - ``addr_in`` 349 ps, ``cmd_ready`` 140 ps
     - ``wd_in`` 501 ps, ``addr_in`` 416 ps, ``cmd_ready`` 167 ps (budget 578 ps)
   * - lint of the top RTL with the synthesis tool's chip rules
     - passes, 4 warnings outside ``rtl/top``
     - passes, the same 4 warnings

Earlier syntheses of the mend in this run gave 24,367 and 24,201 cells for nearly the same logic, so the
cell count moves by several hundred cells from run to run. The lint has no target in the tool setup,
and it was run by hand with the clock gate, sensor and SRAMs as black boxes.

Not checked
-----------

* No layout, flat timing, equivalence, gate-level simulation or coverage run was made on this RTL. The
  timing figures above are of the synthesized netlist without wires or clock tree. The mutants are a
  draw over the whole top, and only one of them fell in ``sqe_bind``.
* The earlier access while C0 cannot load was taken by a write once, in the run ``resets``, with only
  other queues in C0 (queues that no command of that run uses), and never by a read. No case judges it at
  the ports, because the RTL of release 1.2 gives the same result there.
* The port monitor takes the first ``cmd_ready`` low cycles after a write's handshake as its bubbles.
  That is exact only while nothing else lowers ``cmd_ready`` between the handshake and the bubble.
* The bench's AXI master fails any access answered after 32 clk cycles. A write behind its own queue in
  a stopped C0 is answered only once that command leaves C0, and the stopped cases release the stop four
  cycles after the handshake to stay within that limit.
* The interface specification's Host command flow still gives one low ``cmd_ready`` cycle for each
  access to the binding table. A partial write is two accesses, which that sentence covers, but it does
  not name them.
* The reference model places the two bubbles of a partial write in adjacent cycles, the RTL one cycle
  apart. The formal models hold no binding access and were not run.
