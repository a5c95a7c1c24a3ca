Tarazed-SQE integration notes
=============================

Tarazed-SQE sits between the host front end, which fetches commands from 256
submission queues, and the channel controllers of the 128 dies. It is one hard
block, ``tarazed_sqe``, 403.9 x 302.9 um in ASAP7 (run signoff-15), with its
command, AXI4-Lite, clock, reset and scan ports on the west edge and its
die-operation, completion and copy-data ports on the east edge. It holds four
hardened slices (``sqe_slice``), a hardened copy partition (``sqe_copy``), the
binding RAM and the thermal sensor ``u_tsense``. These notes give what the chip
must provide and respect around it. Signals, formats, registers and the port
delays of the block are in the interface specification (Ports, Port timing).

The views handed off are those of release 1.4 (``make handoff``), built from the
tree. For the firmware, release 1.3 changes four behaviours. A binding write
with byte strobes other than 0xF is merged into the stored word, and it takes
two ``cmd_ready`` bubbles. At throttle level 2, programs issue at the level-1
rate of ``RATE`` while a READ is held or while C2 is stopped by a command that
only a program's issue can release (a write for a full hold queue, or a COPY
waiting for admission), so such stops end while the die stays hot. A larger
``RATE`` lets fewer programs through at level 2 and lengthens those stops in
proportion (interface specification, Throttle). With ``throttle_en`` set, the
level is 1 from the write of ``sens_en`` = 0 and until the first code after an
enable, and the first code is taken from level 1. A copy's pages are drained
and programmed in list order. Since release 1.4 a binding write and a binding
read are served side by side, neither waiting for the other's response; the
cycle from which each counts, the word a read returns beside a write and the
eight-cycle bound are in the interface specification (Where requests meet,
Registers).

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Clock
     - Period
     - Relation and delivery
   * - ``clk``
     - 1.111 ns
     - core clock, 900 MHz
   * - ``axi_clk``
     - 2.222 ns
     - ``clk`` divided by two in the chip's clock unit, balanced with ``clk``
       to the block's pins so that every rising edge of ``axi_clk`` is on a
       rising edge of ``clk``
   * - ``sens_clk``
     - 40 ns
     - 25 MHz chip reference, asynchronous to both
   * - all, ``shift`` mode
     - 10 ns
     - scan shift with ``scan_en`` = 1, ``clk`` and ``axi_clk`` still with
       aligned rising edges

The block times ``clk`` and ``axi_clk`` as one synchronous pair. The skew
between them at the pins must stay within the uncertainty of the block's
constraints (33 ps setup, 8 ps hold). ``axi_clk`` must come from the divider,
in the phase above, and must not be regenerated inside the block. The
AXI4-Lite master on the chip side must run on ``axi_clk`` or its phase. The
partitions see ``clk`` only, gated at each partition's root by its own clock
gate.

Reset
-----

``rst_n`` is active low and may be asserted asynchronously. The block
synchronizes it in each domain, so the chip needs no synchronizer of its own.
Hold it low for at least four ``sens_clk`` periods (160 ns) with all three
clocks running, so that the sensor domain sees the reset as well. The core
leaves reset two ``clk`` edges after the release, and ``cmd_ready`` is first
high after the third (the other readies are in the interface specification,
section Resets). An AXI4-Lite transaction in flight at reset gets no response and
must be restarted by the master. The partitions take the core synchronizer's
output. In ``func`` mode ``rst_n`` has no hold check,
and its delay to both synchronizers is bounded to one core period.

Channel-side rules
------------------

* Before ``rst_n`` is released, the channel controllers discard every die
  operation they took, every completion not yet delivered and every copy page.
  The host front end discards every command not yet completed. No completion
  or page from before a reset may reach the block after it.
* A die has at most one operation outstanding. The channel returns exactly one
  completion on ``cpl<s>_*`` for each operation taken from ``dop<s>_*``.
* Source pages of copies return on ``cpi_*`` in the order in which their READs
  were taken from the ``dop`` ports, across all four slices. A READ that fails
  at the die still returns its page, with ``cpi_dec_status`` 2 or 3.
* ``cpi_tag`` equals the READ's ``{copy id, list index}``, that is
  ``{dop_data[47:40], dop_data[55:48]}``, and stays constant over the page.
  ``cpi_crc`` is the stored CRC-32 of the sector on each sector end.
* A page sent on ``cpo_*`` that ends with ``cpo_page_good`` = 0 is dropped by
  the channel side. Its PROGRAM is never issued.
* The host front end keeps the beats of one COPY back to back and sends a COPY
  only while ``cmd_copy_ready`` is high, and a PROGRAM or ERASE only while
  ``cmd_wr_ready`` is high, if it must never stop the command stream. Both are
  hints. Commands sent while they are low are still handled correctly.
* Completions return to the host in any order across dies and copies.

Partition budgets
-----------------

Each partition was hardened to the port delays below, counted from the mean
clock arrival at its registers. Inside the partition a path has the period
less the delay and the 33 ps setup uncertainty. A pin that meets top logic has
one period, of which the partition takes 35% (389 ps) and the top the rest less
a 10% margin of 111 ps (611 ps). In ``shift`` the same 65% of the 10 ns period
lies outside.

.. list-table::
   :header-rows: 1
   :widths: 14 30 11 11 17 17

   * - Partition
     - Port group
     - ``func``
     - ``shift``
     - Split
     - Left to the top
   * - slice
     - top logic, south edge: ``req_valid``, ``req_data``, ``req_ctx``,
       ``wake``, ``rst_n``, ``prog_grant``, ``prog_stop``, ``rsp_ready`` in;
       ``req_ready``, ``rsp_valid``, ``rsp_data``, ``free_valid``,
       ``free_die``, ``prog_wait`` out
     - 722 ps
     - 6,500 ps
     - 65% outside, 35% inside
     - 611 ps of top logic and wire, 111 ps margin
   * - slice
     - scan: ``scan_in[4:0]``, ``scan_out[4:0]``
     - hold only
     - 6,500 ps
     - as top logic
     - the chain's wire to the block's scan port
   * - slice
     - channel, east edge: ``dop_ready``, ``cpl_valid``, ``cpl_data`` in;
       ``dop_valid``, ``dop_data``, ``cpl_ready`` out
     - 820 ps
     - 2,265 ps
     - port delay (555 ps, 2 ns in ``shift``) plus 265 ps crossing, 258 ps
       inside
     - the M6 crossing of the slices to the east, about 264 ps at SS, with a
       repeater in each channel and no flop
   * - copy
     - top logic, north and west edges: ``req_valid``, ``req_data``,
       ``req_copy``, ``req_qid``, ``req_first``, ``op_ready``,
       ``opc_valid``, ``opc_data``, ``wake``, ``rst_n``, ``rsp_ready`` in;
       ``req_ready``, ``list_free``, ``op_valid``, ``op_data``,
       ``opc_ready``, ``rsp_valid``, ``rsp_data``, ``rsp_copy``,
       ``crc_err``, ``dec_err`` out
     - 722 ps
     - 6,500 ps
     - 65% outside, 35% inside
     - 611 ps of top logic and wire, 111 ps margin
   * - copy
     - scan: ``scan_in[3:0]``, ``scan_out[3:0]``
     - hold only
     - 6,500 ps
     - as top logic
     - the chain's wire to the block's scan port
   * - copy
     - copy data, east edge: ``cpi_valid``, ``cpi_data``, ``cpi_tag``,
       ``cpi_sector_end``, ``cpi_crc``, ``cpi_page_end``,
       ``cpi_dec_status``, ``cpo_ready`` in; ``cpi_ready``, ``cpo_valid``,
       ``cpo_data``, ``cpo_tag``, ``cpo_page_end``, ``cpo_page_good`` out
     - 465 ps
     - 2,020 ps
     - port delay (445 ps, 2 ns in ``shift``) plus 20 ps, 613 ps inside
     - 20 ps for the top's port buffer and wire

In ``func`` the scan ports of the partitions have no setup check, because the
scan inputs of the flops are not selected with ``scan_en`` low. A flat timing
run of the assembled block with extracted parasitics (run signoff-15: ``func`` SS
setup +36.3 ps, FF hold +10.4 ps, ``shift`` met) is the arbiter of these
budgets.

Scan
----

``scan_en`` selects the scan inputs of every flop and holds every clock gate
open. The block has 32 chains on ``scan_in[31:0]`` and ``scan_out[31:0]``.
Each chain stays within one clock and never ends on a synchronizer's first
stage. In ``func`` the tester holds the scan ports still, and they carry a
token 50 ps outside. In ``shift`` every port has 2 ns outside.

.. list-table::
   :header-rows: 1
   :widths: 30 18 18 34

   * - Chains
     - Ports
     - Clock
     - Flops a chain
   * - slice ``s``, five each
     - [5s+4:5s]
     - ``clk``
     - 1,465 (four), 1,461
   * - copy partition, four
     - [23:20]
     - ``clk``
     - 978, 978, 978, 977
   * - top, six
     - [29:24]
     - ``clk``
     - 1,110 (five), 1,109
   * - top, one
     - [30]
     - ``axi_clk``
     - 199
   * - top, one
     - [31]
     - ``sens_clk``
     - 22

The 40,075 scan flops were traced in the routed netlists by the chain script
(``make scan-shift`` in signoff-7). Every flop is in exactly
one chain, and every chain shifts intact.

Supply and bumps
----------------

The block has one always-on supply, ``VDD`` and ``VSS``, taken from the chip's
bump array on its M8 and M9 mesh. The grid assumes this array, with the origin
and mesh of the layout that the drop analysis of signoff-7 read.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - pitch of each rail
     - 50 um in x and y
   * - VSS against VDD
     - offset by 25 um in x and in y
   * - first VDD bump
     - (17.58, 14.0) um from the block's lower-left corner
   * - pad
     - 16 um on M9
   * - mesh
     - M9 straps of 1.6 um, each rail's 5.556 um apart (a ninth of the bump
       pitch), so that every bump lies on a strap of its rail; M8 straps of
       0.56 um, one VDD and two VSS in each 5.556 um pitch, 1.292 um apart

The grid generator keeps one strap set a layer, so the M8 straps are drawn as
one set whose nets repeat. An earlier grid script asked for a bundle of three
straps a rail and got one (run record ir-3).

The array places the sensor's center midway between a VDD and a VSS bump site,
within 5 um. A change of the bump array near the sensor
must be analysed again.

Static drop is at most 3% of each rail in all (21 mV at 0.7 V). The top takes
at most 2% from the bumps to any partition pin and a partition at most 1%
inside. At the sensor's pins the whole drop is at most 1%.

.. list-table::
   :header-rows: 1
   :widths: 36 20 20 24

   * - Level
     - Limit
     - Measured
     - Run
   * - top, sign-off analysis (each partition loaded at one pin row)
     - 2%
     - 1.62% VDD, 1.71% VSS (u_copy)
     - signoff-15
   * - top, at the partitions' pin landings
     - 2%
     - 1.62% (u_copy, VDD)
     - signoff-15, ``make targets``
   * - top, own instances
     - 2%
     - 1.50%
     - signoff-15, ``make targets``
   * - slice
     - 1%
     - 0.51%
     - signoff-15
   * - copy partition
     - 1%
     - 0.66%
     - signoff-15
   * - top and partition, summed at the worst pin
     - 3%
     - 2.03% (u_copy, VDD)
     - signoff-15, ``make targets``
   * - sensor pins, VDD and VSS
     - 1%
     - 0.45%, 0.23%
     - signoff-15, ``make targets``

Power at TT, 0.7 V, 25 C:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Level
     - Full load
     - Idle
     - Run
   * - slice, each
     - 15.60 mW
     - 4.37 mW
     - signoff-15
   * - copy partition
     - 58.28 mW
     - 26.31 mW
     - signoff-15
   * - block, partitions included
     - 135.40 mW
     - 131.7 mW
     - signoff-15
   * - top's own cells, binding RAM and sensor
     - 14.7 mW
     -
     - signoff-15 less its partitions

Idle standard-cell power is 13.3% of full load over all levels, against 15%
(signoff-15, ``make targets``).
Idle has empty queues with AXI4-Lite and the sensor live, and each partition
stops its own clock at the root when it has no work. For drop analysis each
256 x 128 SRAM takes 3 mW, each smaller SRAM 1 mW and the sensor 1 mW.

Sensor
------

``u_tsense`` (24 x 18 um) is placed in the top's region against the copy
partition's west edge, level with the staging bank ``u_bank0``, where the chip
thermal model puts the hot spot. In signoff-7 it stands at (118.080, 117.504) um,
unmirrored, with its center at (130.080, 126.504) um, midway between a VDD and
a VSS bump. It draws 1 mW from the
core supply through two VDD and two VSS bars on M5, fed by via stacks from the
mesh, and has no bump of its own. Its signal pins are on M6 along its west
edge.

The block keeps these keep-outs around it:

* A 4 um hard placement halo around the outline.
* Routing blockages on M1 to M5 and M7 over the sensor and a 10 um margin,
  and on M6 everywhere there but the corridor to the signal pins.
* A 10 um zone from the outline in which no clock net other than
  ``sens_clk`` is placed or routed, inside the copy partition as well.

The chip must keep the same 10 um clock zone for its own nets above the block
and must not route on M1 to M5 over the sensor and its halo.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Item (``make sensor-measure``, layout of signoff-7)
     - Limit
     - Measured
   * - instances in the halo
     - none
     - none, nearest ``u_copy`` at 4.13 um
   * - M1 to M5 wires over sensor and halo
     - none
     - none besides the sensor's own supply stacks, nearest at 7.91 um
   * - other clock nets within 10 um
     - none
     - none, nearest ``clk`` net at 10.13 um and the copy partition's tree at
       22.38 um
   * - center to nearest staging bank's center
     - 40 um
     - 28.4 um (``u_bank0``)
   * - drop at VDD and VSS pins
     - 1%
     - 0.45%, 0.34%

The sensor's drop is shared as 0.7% on the mesh above it and 0.3% in its
straps and via stacks, with at least 20 cuts a rail onto its bars (420 a rail
in signoff-7).

Hand-off views
--------------

``make handoff`` writes one folder a level in ``build/handoff`` and one for the
sensor. Every file is a view of the routed layouts, and nothing reads the
sign-off installation.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - View
     - Contents
   * - GDS
     - layout of each level; the top's holds the partitions' streams, and the
       sensor and the kit's SRAMs are black boxes that the chip fills
   * - LEF
     - abstract of each level with pins and obstructions
   * - Liberty
     - timing model of each level at slow (SS), typical (TT) and fast (FF),
       from the routed database
   * - netlist
     - Verilog of each routed level with its scan chains stitched
   * - SPEF
     - extracted parasitics of each level at the three corners
   * - SDC
     - constraints of each level in ``func`` and ``shift``, written by the
       timer after the clock tree with every port delay a number against its
       reference register
   * - sensor
     - ``tsense`` LEF (its abstract), Liberty at SS, TT and FF, LVS netlist and
       behavioural model

Each SDC is read into a fresh timer session at each corner with the netlist,
Liberty and SPEF of its folder, the partitions' and sensor's views, and the
kit's cells and SRAMs. In signoff-7 (as in run handoff-1) every constraint
matched its object at every corner: 1,254 and 1,252 constraints in the slice, 2,316 and 2,314 in the
copy partition and 4,117 in each mode of the top, with one clock in each
partition and three in the top. The reference registers of the port delays
were chosen at the slow corner.

The kit's SRAM views are typical-only, and the sensor's timing is its design
estimate, so both carry a 10% derate. Timing figures that rest on them are
estimates, and the chip team should repeat them with characterized views when
those exist.

Not checked
-----------

* The hand-off views were not run through the sign-off command.
* The sign-off drop analysis loads each partition's current at one row of its
  pins (run ir-2). The figures above also take the top's drop where its stacks
  land on the partitions' pins from that analysis and add the partitions' own
  runs.
* The sign-off DRC reads a drawn fifth of the top's 10 um windows (255 of
  1,271). The project's ``make drc-whole`` runs every rule of the deck on the
  whole top stream in parts, with its own latch-up reach check in place of
  ACTIVE.LUP.1 (run drc-whole-13 on the layout of signoff-12).
* The hand-off streams are copies of the flow's. They were neither merged with
  the chip nor compared.
* The figures of run handoff-1 are of the top of top-v7 with the partitions at
  their target outlines; those of signoff-7 are of the release layouts.
