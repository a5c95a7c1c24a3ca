drc-whole-1 to -9: the kit's DRC deck on the whole top stream
==============================================================

The sign-off's drc runs the flow's KLayout deck on a drawn fifth of the top's 10 um windows (255 of
1,271), and the release run and a second draw (drc-s2) found no class beyond a stock block's. These
runs put the same deck on the whole stream of the release layout (``views/tarazed_sqe.gds`` of the
build of run signoff-7 at 77229a6, SHA-256 ``ce95a517...``), to check the windows that no draw reached.
A marker counts against a class only when the top's release sign-off run did not list that class among
the markers that stock blocks break too (``scripts/drc_rules.py``, ``make drc-whole``).

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 12 40 18 30

   * - run
     - mode and rules
     - time
     - result
   * - drc-whole-1
     - the deck as shipped: one hierarchical pass, 8 threads, every rule
     - stopped after 2 h 55 min
     - 43 of 272 outputs. It stood about two hours at the latch-up rule ACTIVE.LUP.1 (active area sized
       by 30 um), at 38 GB. No report is written before the end.
   * - drc-whole-2
     - flat, 100 um tiles with 32 um borders, 14 threads, every rule (``scripts/drc_tiled.drc``)
     - stopped after 14 min
     - 15 outputs, the front-end rules on 17.7 million fin polygons at the same pace as run 1; stopped
       for run 3.
   * - drc-whole-3
     - as run 2 on three columns of the die side by side, 5 threads each
     - stopped after 30 min
     - 15 outputs in each column, half the pace of run 2, and 37 GB together; stopped.
   * - drc-whole-4
     - as run 2, with the layers below M1 read as empty (front end, LIG, LISD, V0)
     - stopped after 21 min
     - 115 outputs; the M1 spacing rules had run 15 minutes on one thread.
   * - drc-whole-5
     - as run 2, 8 threads, with the layers below M2 read as empty (V1 kept)
     - stopped after 1 h 45 min
     - 144 outputs, in the V1 rules (about 30 minutes on one enclosure rule) after the M2 and M3 rules
       had taken about 40 minutes; stopped at the end of the session with no report.
   * - drc-whole-6
     - as run 2, 8 threads, with the layers below M4 read as empty (M3 and V3 kept)
     - 8 min 25 s, 3.2 GB
     - finished; only stock classes, and V3.AUX.1 (V3 inside M3 and M4) on every V3, because M3 was
       read as empty.
   * - drc-whole-7
     - as run 6 with V3 read as empty too (``make drc-from-m4``)
     - 5 min 48 s, 2.6 GB
     - finished; only stock classes.

Results of the back-end runs
----------------------------

Run drc-whole-7 checks M4 to M9, V4 to V9 and the pad layer on the whole die, which holds the partitions'
upper routing, the top's routing on M4 to M7 and the whole supply grid with its M5-to-M8 stacks:

::

    STOCK M4.S.3                        214  in tarazed_sqe
    STOCK M4.S.4                        120  in tarazed_sqe
    STOCK M4.S.5                      14100  in tarazed_sqe
    STOCK M5.S.5                        266  in tarazed_sqe
    STOCK V4.M5.AUX.2                109631  in tarazed_sqe
    STOCK V5.M6.AUX.2                 54166  in tarazed_sqe
    STOCK V6.M7.AUX.2                   504  in tarazed_sqe
    STOCK V7.M8.AUX.2                 44745  in tarazed_sqe
    258 rules: 250 without a marker, 8 with stock markers only, 0 beyond the stock classes

No marker of M6.W.2, V7.M8.EN.1 or any other class beyond a stock block's was found on the whole die,
so the classes that the grid's stacks once broke are absent everywhere, not only in the drawn windows.
The same eight classes appear in the sign-off's windows. Run drc-whole-6 gave the same markers on these
layers.

Runs by part
------------

Run drc-whole-8 splits the deck's rules into parts by layer and runs the parts side by side on the same
release stream (``scripts/drc_deck.drc``). Each part keeps the deck's lines that define layers and the
rule lines of its own layers, and blanks the others. On a sign-off window the parts together gave the
same 384 markers as one run of the whole deck. The deck's hierarchical mode handles most parts in
minutes, since the kit's cells are checked once per cell, but three rules that relate a cell's layers to
the top's wiring stood for over an hour in it. Those parts run flat in 100 um tiles with 2 um borders
instead, where these rules are split by tile.

.. list-table::
   :header-rows: 1
   :widths: 22 16 22 40

   * - part (rules)
     - mode
     - time, memory
     - result
   * - ``well_fin_gate`` (WELL, FIN, GATE)
     - hierarchical, 2 threads
     - 42 min, 7.8 GB
     - 24 rules; GATE.S.1 only, a stock class
   * - ``active`` (ACTIVE but the latch-up rule, SRAM.ACTIVE)
     - hierarchical, 2 threads
     - 2 min
     - 19 rules, no marker
   * - ``m1`` (M1)
     - hierarchical, 2 threads
     - 35 min, 2.1 GB
     - 7 rules; M1.S.2 only, inside the kit's scan flops, a stock class
   * - ``v2_m3_v3`` (V2, M3, V3)
     - hierarchical, 2 threads
     - 10 min, 1.6 GB
     - 25 rules; V2.M3.AUX.2 only, a stock class
   * - ``upper`` (M4 to M9, V4 to V9, pad)
     - hierarchical, 1 thread
     - 8 min, 1.1 GB
     - 100 rules; the eight stock classes of run drc-whole-7
   * - ``select``, ``local_v0``, ``v1_m2``
     - hierarchical
     - stopped after 60 to 90 min
     - stood at GCUT.GATE.EX.1, LIG.LISD.S.9B and V1.M1.EN.1; moved to tiles
   * - ACTIVE.LUP.1, the deck's latch-up rule
     - tiles with 32 um borders, 2 threads
     - stopped after 1 h 25 min
     - stood in its interaction test of the 30 um sized device regions. On an 84 um clip alone the rule
       took 4 min 12 s flat, 230 s of it in that test.

Latch-up reach
--------------

The deck's latch-up rule sizes the merged devices of one type by 30 um and flags a sized region that
holds no tap. The regions merge across the whole die, and the test of each large region against the
taps did not finish (above). The project's latch-up reach check (``scripts/latchup_reach.drc``) runs in
its place: every point of every device must lie within 30 um of a tap of its well, which is a boolean
of the devices against the taps sized by 30 um and runs in tiles. The sizing is symmetric, so a device
within reach of a tap puts that tap inside its own sized region, and a pass of the check is a pass of the
deck's rule. The converse does not hold: on the made-up layout of ``make latchup-reach-bad`` the check
fails the two devices placed 45 um from their taps, while the deck's rule passes them because their
regions merge with those of nearer devices. On the release stream the check found no marker in 23 min
37 s on one thread (2.6 GB).

Run on the layout of signoff-8
------------------------------

Run drc-whole-9 is ``make drc-whole`` on the top stream of run signoff-8 at c0848bd (SHA-256
``0a356629...``), with the parts as the make file now sets them: ``select``, ``local_v0`` and ``v1_m2`` in
tiles on four threads, the others hierarchical on two, all nine processes beside the sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - part
     - time
     - result
   * - ``active``
     - 8 min
     - no marker
   * - ``upper``
     - 23 min
     - the eight stock classes of M4 to M8
   * - ``v2_m3_v3``
     - 39 min
     - V2.M3.AUX.2 only, stock
   * - latch-up reach
     - 39 min
     - no marker
   * - ``select``
     - 1 h 8 min
     - no marker
   * - ``m1``
     - 1 h 17 min
     - M1.S.2 only, stock
   * - ``well_fin_gate``
     - 1 h 27 min
     - GATE.S.1 and GATE.ACTIVE.S.4, both stock in this run's sign-off
   * - ``local_v0``, ``v1_m2``
     - over 1 h 55 min
     - still running at LIG and V1.M1.EN.1 when the figures were committed

Together: 206 rules with markers of twelve stock classes only and none beyond them, and ACTIVE.LUP.1
by the reach check with no marker. The 55 rules of LIG, LISD, V0, V1 and M2 have no whole-die result on
this layout; ``scripts/drc_rules.py`` lists each of them as not run, so ``make drc-whole`` fails until
both parts finish.

What was not checked
--------------------

* LIG, LISD, V0, V1 and M2 on the whole die of the signoff-8 layout (above).
* The sensor and the binding RAM are black boxes with no layout in the stream, so spacing between the
  top's wires and their pins is left to the router's own check, which the sign-off's routing passes.
* A rule that selects polygons by their extent can differ in a tile where a long wire is cut at the tile's
  border; such a marker would be false, and none was found.
