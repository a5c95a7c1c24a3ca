Tarazed-SQE integration notes
=============================

Tarazed-SQE sits between the host front end, which fetches commands from 256
submission queues, and the channel controllers of the 128 dies. It is one hard
block, ``tarazed_sqe``, about 366 x 275 um in ASAP7, with its command and
AXI4-Lite ports on the west edge and its die-operation, completion and copy-data
ports on the east edge. These notes list what the chip must provide and respect
around it. Signals, formats and registers are in the interface specification.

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
     - scan shift with ``scan_en`` = 1

The block times ``clk`` and ``axi_clk`` as one synchronous pair. The skew
between them at the pins must stay within the uncertainty of the block's
constraints (33 ps setup, 8 ps hold). ``axi_clk`` must come from the divider and
not be regenerated inside the block. The AXI4-Lite master on the chip side must
run on ``axi_clk`` or its phase.

Reset
-----

``rst_n`` is active low and may be asserted asynchronously. The block
synchronizes it in each domain, so the chip needs no synchronizer of its own.
Hold it low for at least four ``sens_clk`` periods (160 ns) with all three
clocks running, so that the sensor domain sees the reset as well. The core
leaves reset two ``clk`` edges after the release and every ready rises two
cycles later. An AXI4-Lite transaction in flight at reset gets no response and
must be restarted by the master.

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

Hand-off views
--------------

The block is handed over with these views, built by ``make`` from a clean
checkout.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - View
     - Contents
   * - GDS
     - merged layout of the top with its five partitions and the macros
   * - LEF
     - abstract of the top with pins, obstructions on M1 to M7, and the M8
       and M9 supply straps
   * - Liberty
     - timing model of the top at SS (setup) and at SS and FF (hold), from
       the routed database
   * - netlist
     - Verilog of the routed top and partitions with scan stitched
   * - SPEF
     - extracted parasitics of each level
   * - SDC
     - constraints of each level by mode, ``func`` and ``shift``
   * - partition budgets
     - the pin budgets each partition was hardened to
   * - sensor views
     - the project's LEF, Liberty and netlist views of ``tsense``

The SRAM views of the kit are typical-only. Timing figures that rest on them
are estimates, and the chip team should repeat them with characterized views
when those exist.

Sensor
------

``u_tsense`` is placed inside the block against the copy partition's west edge,
with its center about 25 um from the staging banks, where the chip thermal
model puts the hot spot. It draws 1 mW from the core supply through its M5
pins and has no bump of its own. The block keeps a 4 um placement halo around
it, keeps M1 to M5 free over the sensor and halo, and keeps every clock net
other than ``sens_clk`` 10 um away from its outline. The chip must keep the
same 10 um clock keep-out for its own nets above the block, and must not route
on M1 to M5 over the sensor.

The sensor's supply drop must stay within 1% at its pins. The block's share of
that is 0.7% on its M8 and M9 mesh and 0.3% in the straps and via stacks down
to the pins. This assumes the chip's bump array as the block was analysed, with
each rail on a 50 um pitch in both directions, the two rails offset by 25 um,
and the sensor about midway between a VDD and a VSS bump site. A change of the
bump array near the sensor must be checked again.

What the top gives the partitions
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - Provided by the top
   * - clock
     - ``clk`` only, gated at each partition's root by the partition's own ICG
   * - reset
     - the core synchronizer's output, already synchronous to ``clk``
   * - ``wake``
     - one cycle before the partition's first input, high while work for it
       is pending at C2 or C3
   * - throttle
     - ``prog_grant`` and ``prog_stop`` to every slice
   * - scan
     - ``scan_en`` and the partition's chains (five a slice, four in the copy
       partition) on its ``scan_in`` and ``scan_out``
   * - supply
     - via stacks from the M8 and M9 mesh to every M5 strap of the partition
   * - routing
     - only M6 and M7 above a partition, and channels of at most 12 um between
       partitions holding only repeaters and pipeline flops
   * - budgets
     - 35% of the period between pin and flop for pins that meet top logic,
       and for the slices' ``dop`` and ``cpl`` pins the port delay plus the
       crossing of the other slices, about 260 ps inside the slice

Power
-----

The block has one always-on supply. Idle standard-cell power, with empty queues
and AXI4-Lite and the sensor live, is at most 15% of full load at TT and 25 C,
because each partition stops its own clock at the root when it has no work.
Static IR drop is at most 3% of each rail in all, of which 2% is the top's and
1% the partition's. For IR analysis each 256 x 128 SRAM takes 3 mW, each
smaller SRAM 1 mW and the sensor 1 mW.
