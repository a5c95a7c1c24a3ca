drc-whole-1 to -7: the kit's DRC deck on the whole top stream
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

Front end, M1 to M3
-------------------

No run finished the rules of the front end, LIG, LISD, V0 and M1. These layers hold the kit's cells and
their abutment, and the router's M1 to M3 wiring. The deck's spacing rules on them select markers by the
length of their edges on the whole layer, which the tiles do not split, so they run on one thread for
many minutes each. For these layers the top is checked only in the windows that the sign-off draws.

What was not checked
--------------------

* The front end, LIG, LISD, V0 and M1 on the whole die (above).
* The sensor and the binding RAM are black boxes with no layout in the stream, so spacing between the
  top's wires and their pins is left to the router's own check, which the sign-off's routing passes.
* A rule that selects polygons by their extent can differ in a tile where a long wire is cut at the tile's
  border; such a marker would be false, and none was found.
