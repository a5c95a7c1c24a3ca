drc-whole-1 to -10: the kit's DRC deck on the whole top stream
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

Slow parts split
----------------

The parts ``local_v0`` (LISD, LIG, V0) and ``v1_m2`` (V1, M2) never finished on the whole die, neither in
the deck's hierarchical mode nor in 100 um tiles. Their rules were timed one by one on a 60 x 60 um
clip of the top stream, from (20, 210) to (80, 270) um inside the leftmost ``sqe_slice``, on one thread,
with the time of each deck line summed from the deck's own log. The clip holds 610,000 V1 and 2.04
million V0, about a twentieth of the die's. On the whole die the same lines took 23 to 26 times the
clip's processor time (below).

.. list-table:: Time of the slow rules on the clip, one thread (s)
   :header-rows: 1
   :widths: 26 12 14 12 12 12

   * - rule (deck line)
     - deep
     - flat, one tile
     - 20 um tiles
     - 10 um tiles
     - 5 um tiles
   * - V1.M1.EN.1 (339)
     - 405
     - 406
     - 232
     - 190
     - 125
   * - V1.M1.EN.1 (340)
     - 407
     - 450
     -
     -
     - 146
   * - V1.M2.AUX.2 (345)
     - 221
     - 214
     -
     -
     -
   * - V0.M1.AUX.3 (290)
     - 90
     - 116
     - 73
     - 55
     -
   * - LIG.LISD.S.9B (258)
     - 76
     - 70
     - 31
     - 27
     -
   * - LISD.S.1 (242), for comparison
     - 11
     - 21
     - 22
     - 26
     -
   * - V0.S.1 (275 and 277), for comparison
     - 70
     - 125
     - 125
     - 145
     -
   * - part ``local_v0``
     - 9 min 27 s
     - 14 min 10 s
     - 13 min 53 s
     -
     -
   * - part ``v1_m2``
     - 20 min 41 s
     - 23 min 21 s
     -
     -
     -

The slow rules relate many small shapes to one long line. The supply rows carry the router's V1
arrays, a V1 every 36 nm of rail where the M1 and M2 rails are both 18 nm wide (8.9 of the die's 12.3
million V1). Every such via is flush with its rail on two sides, so each enclosure check of V1.M1.EN.1
returns 865,000 edge pairs on the clip, and the difference of the deck's two checks leaves 222 of them.
The checks are shielded, and the time of the shielding test per pair grows with the length of rail in
one tile. With the region API of the same KLayout the two-connected-sides check of V1 in M1 takes 0.64 s
on a 10 um square and 6.9 s on a 20 um square, and 0.08 s and 0.51 s with shielding off. V1.M2.AUX.2
checks the same vias against the M2 rail, V0.M1.AUX.3 the V0 of every cell's supply contacts against the
M1 rail, and LIG.LISD.S.9B returns 458,000 edge pairs of LIG against the gate lines before its angle
filter drops them all. In the hierarchical mode a top-level rail runs the whole 400 um width of the die,
and in 100 um tiles it is 104 um long. The spacing rules, which make up the rest of the time, grow with
the number of shapes alone and gain nothing from smaller tiles.

The two parts are split into six by rule, each in tiles on four threads. The deck's rules and the
script are unchanged, and the 55 rules of the two old parts each run in exactly one new part.

.. list-table:: New parts
   :header-rows: 1
   :widths: 18 36 12 12 8

   * - part
     - pattern
     - tile
     - border
     - rules
   * - ``lisd_lig``
     - ``^(LISD|LIG)\.``
     - 20 um
     - 1 um
     - 24
   * - ``v0_space``
     - ``^V0\.[WS]\.``
     - 20 um
     - 1 um
     - 6
   * - ``v0_enclosure``
     - ``^V0\.(?![WS]\.)``
     - 20 um
     - 1 um
     - 7
   * - ``m2``
     - ``^M2\.``
     - 20 um
     - 1 um
     - 7
   * - ``v1``
     - ``^V1\.(?!M1\.)``
     - 10 um
     - 1 um
     - 9
   * - ``v1_m1``
     - ``^V1\.M1\.``
     - 5 um
     - 0.5 um
     - 2

The widest distance that any of these rules measures is 31 nm, far inside the borders. Shapes are cut
at the border, so an edge at the cut is short, but a marker that such an edge changes lies outside the
tile's core and is dropped. On the clip, ``local_v0`` in 20 um tiles and V1.M1.EN.1 in 5 um tiles gave
the same rules with markers as one tile. The counts differ by a few where a marker crosses a tile edge
and is reported in two pieces (LIG.S.4-5 2,958 against 2,953).

Run drc-whole-10 runs the new parts one after another on four threads on a copy of the current top
stream (SHA-256 ``af74193e...``), beside the other long runs of the machine, with
``make drc-part-<part> DRC_GDS=... CHECKS_OUT=...``.

.. list-table:: Whole-die results of run drc-whole-10
   :header-rows: 1
   :widths: 18 8 16 12 46

   * - part
     - rules
     - time
     - memory
     - markers
   * - ``v1_m1``
     - 2
     - 38 min 7 s
     - 8.4 GB
     - none
   * - ``lisd_lig``
     - 24
     - 25 min 50 s
     - 6.5 GB
     - LIG.S.4-5 (40,270), LIG.LISD.S.7 (1,884)
   * - ``v0_enclosure``
     - 7
     - 28 min 36 s
     - 9.3 GB
     - none
   * - ``v1``
     - 9
     - 31 min 34 s
     - 11.1 GB
     - none
   * - ``m2``
     - 7
     - 7 min 20 s
     - 1.2 GB
     - none
   * - ``v0_space``
     - 6
     - not run
     -
     -

The old parts ``local_v0`` and ``v1_m2`` stood unfinished after 1 h 55 min in run drc-whole-9, and
each new part finished in under 40 minutes, ``v1_m1`` being the longest. The four threads of a part kept
about 3.6 processors busy beside the other runs of the machine (load 13 to 14 on 15 processors). On the
whole die LIG.LISD.S.9B took 913 s of processor time, V0.M1.AUX.3 1,728 s, and each of the four
enclosure checks of V1.M1.EN.1 about 1,500 s. V1.M2.AUX.2 took 1,826 s in 10 um tiles.

The LIG markers are counted by rule only. Their numbers follow the kit's cells: about one LIG.S.4-5
marker for each of the 40,103 scan flops (SDFHx1 to SDFHx3) and four LIG.LISD.S.7 markers for each of
the 469 TIELOx1, and on the clip in the hierarchical mode both sat inside these cells. Whether they
are stock classes was not checked, because no stock list of a sign-off run of this stream was at hand,
so ``make drc-whole`` was not run on it either.

The deck logs of all twelve parts, taken on a stream of one shape, pass the rule coverage check of
``scripts/drc_rules.py`` with the latch-up reach in place of ACTIVE.LUP.1. ``make drc-whole-bad`` still
fails both made-up reports.

What was not run
~~~~~~~~~~~~~~~~

* ``v0_space`` (V0.W.1, V0.S.1 on two lines, V0.S.2, V0.S.3 and V0.S.4) did not run on the whole die in
  the time of this change. On the clip in 20 um tiles it takes 325 s of one thread, and ``v0_enclosure``
  took 23 times its clip time on the whole die, which for ``v0_space`` on 3.6 processors comes to about
  35 minutes. It holds width and spacing rules only, whose time grows with the number of shapes.
* The other six parts were not run again on this stream.

Run on the layout of signoff-10
-------------------------------

Run drc-whole-11 is every part of ``make drc-whole`` with the twelve parts above, and the latch-up reach
check, on the top stream of run signoff-10 at 8bb3d9a (SHA-256 ``77ecc45a...``, the same file for all
thirteen runs), then the make file's summary line of ``scripts/drc_rules.py`` against the stock list of
that run's top sign-off. The stream of drc-whole-10 is the same layout: its top DEF is the same file, and
the two streams hash alike once the GDS date fields are zeroed. The parts ran in three groups beside the
end of the sign-off run and other jobs: the nine old parts and the reach check first (hierarchical parts
on one thread), then ``v0_space``, ``m2`` and ``v1``, then ``lisd_lig``, ``v0_enclosure`` and
``v1_m1``, each of these on four threads.

.. list-table:: Whole-die results of run drc-whole-11
   :header-rows: 1
   :widths: 30 20 15 35

   * - part
     - time
     - memory
     - markers
   * - ``active``
     - 3 min
     - 1.2 GB
     - none
   * - ``m2``
     - 8 min
     - 1.2 GB
     - none
   * - ``upper``
     - 9 min
     - 1.1 GB
     - the eight stock classes of M4 to M8
   * - ``v2_m3_v3``
     - 13 min
     - 1.5 GB
     - V2.M3.AUX.2, stock
   * - latch-up reach
     - 19 min
     - 2.6 GB
     - none
   * - ``lisd_lig``
     - 29 min
     - 6.6 GB
     - LIG.S.4-5 and LIG.LISD.S.7, stock
   * - ``select``
     - 30 min
     - 6.9 GB
     - none
   * - ``v0_enclosure``
     - 30 min
     - 10.1 GB
     - none
   * - ``v1``
     - 33 min
     - 11.0 GB
     - none
   * - ``v0_space``
     - 35 min
     - 9.9 GB
     - V0.S.1, stock
   * - ``v1_m1``
     - 40 min
     - 9.9 GB
     - none
   * - ``well_fin_gate``
     - 56 min
     - 8.0 GB
     - GATE.S.1 and GATE.ACTIVE.S.4, stock
   * - ``m1``
     - 57 min
     - 1.8 GB
     - M1.S.2, stock

The summary::

    OWN   ACTIVE.LUP.1                    0  the own check in its place
    257 rules: 242 without a marker, 15 with stock markers only, 0 beyond the stock classes, 0 not run, 0 failed in the own check in place of a rule

Every rule of the deck ran on the whole die of this layout, and no marker is of a class beyond those
that the top's sign-off counts as stock. The LIG markers that drc-whole-10 could not class are stock
classes of this run's sign-off. The figures were taken from the parts' own make targets, not from one
``make drc-whole`` call, so the parts did not all start together.


Run on the layout of signoff-11
-------------------------------

Run drc-whole-12 is every part of ``make drc-whole`` and the latch-up reach check on the top stream of
run signoff-11 at 8d56d7c (SHA-256 ``7f8fa63f...``), copied out of the run's build folder as soon as the
top's final stage had written it and checked against that file again after the run ended. The parts
ran from their own make targets in five groups beside the sign-off runs, the hand-off views and the own
checks (load average up to about 20 on the 15 cores), and then the make file's summary line against the
stock list of that run's top sign-off.

.. list-table:: Whole-die results of run drc-whole-12
   :header-rows: 1
   :widths: 30 20 15 35

   * - part
     - time
     - memory
     - markers
   * - ``active``
     - 4 min
     - 1.2 GB
     - none
   * - ``upper``
     - 9 min
     - 1.2 GB
     - the eight stock classes of M4 to M8
   * - ``m2``
     - 11 min
     - 1.3 GB
     - none
   * - latch-up reach
     - 12 min
     - 4.0 GB
     - none
   * - ``v2_m3_v3``
     - 12 min
     - 1.6 GB
     - V2.M3.AUX.2, stock
   * - ``lisd_lig``
     - 31 min
     - 6.8 GB
     - LIG.S.4-5 and LIG.LISD.S.7, stock
   * - ``v0_enclosure``
     - 31 min
     - 11.0 GB
     - none
   * - ``v1``
     - 33 min
     - 10.2 GB
     - none
   * - ``v0_space``
     - 38 min
     - 9.9 GB
     - V0.S.1, stock
   * - ``select``
     - 38 min
     - 6.8 GB
     - none
   * - ``v1_m1``
     - 43 min
     - 8.9 GB
     - none
   * - ``m1``
     - 44 min
     - 2.2 GB
     - M1.S.2, stock
   * - ``well_fin_gate``
     - 53 min
     - 7.8 GB
     - GATE.S.1, stock

The summary::

    OWN   ACTIVE.LUP.1                    0  the own check in its place
    257 rules: 243 without a marker, 14 with stock markers only, 0 beyond the stock classes, 0 not run, 0 failed in the own check in place of a rule

Every rule of the deck ran on the whole die of this layout, and no marker is of a class beyond those
that the top's sign-off counts as stock. GATE.ACTIVE.S.4, which had stock markers in drc-whole-11, has
none here. The times were taken while the machine was shared with the sign-off run.

Run on the layout of signoff-12
-------------------------------

Run drc-whole-13 is every part of ``make drc-whole`` and the latch-up reach check on the top stream of
the grid with one VDD and two VSS M8 straps a pitch (run record ir-3). The stream (SHA-256
``1329c239...``) was copied from a ``make signoff`` at 710a0fe, which was stopped once the top's drop
check had passed, and the parts ran on the copy beside run signoff-12. That run, at 2e10d0d, differs only
in ``signoff/pending``, and its top stream differs from the copy only in the dates of its library and
structure records (a record-by-record comparison of the two files). The summary ran against the stock
list of signoff-12's top sign-off.

.. list-table:: Whole-die results of run drc-whole-13
   :header-rows: 1
   :widths: 30 20 15 35

   * - part
     - time
     - memory
     - markers
   * - ``active``
     - 2 min
     - 1.2 GB
     - none
   * - ``m2``
     - 7 min
     - 1.2 GB
     - none
   * - ``upper``
     - 8 min
     - 1.2 GB
     - the eight stock classes of M4 to M8
   * - ``v2_m3_v3``
     - 9 min
     - 1.6 GB
     - V2.M3.AUX.2, stock
   * - latch-up reach
     - 10 min
     - 4.0 GB
     - none
   * - ``v0_enclosure``
     - 28 min
     - 11.2 GB
     - none
   * - ``lisd_lig``
     - 30 min
     - 6.5 GB
     - LIG.S.4-5 and LIG.LISD.S.7, stock
   * - ``select``
     - 32 min
     - 7.0 GB
     - none
   * - ``v0_space``
     - 33 min
     - 9.2 GB
     - V0.S.1, stock
   * - ``m1``
     - 35 min
     - 2.2 GB
     - M1.S.2, stock
   * - ``v1``
     - 40 min
     - 10.7 GB
     - none
   * - ``well_fin_gate``
     - 44 min
     - 8.0 GB
     - GATE.S.1, stock
   * - ``v1_m1``
     - 46 min
     - 9.8 GB
     - none

The summary::

    OWN   ACTIVE.LUP.1                    0  the own check in its place
    257 rules: 243 without a marker, 14 with stock markers only, 0 beyond the stock classes, 0 not run, 0 failed in the own check in place of a rule

The new M8 straps add no class: the upper part shows the same eight stock classes as in drc-whole-12,
with V7.M8.AUX.2 at 50 markers (43) and V5.M6.AUX.2 at 49 (43), and no M8.S.8. GATE.S.1 rose from 121 to
176 markers, in the same cells as before (the partitions' and the top's); the rise was not traced. The
times were taken while the machine was shared with the sign-off run.
