handoff-1: hand-off constraints that stand alone
================================================

The committed SDCs take their port delays from the sign-off installation's helper (``at_mean_arrival``),
which the chip team does not have. The earlier hand-off copied those files as they are, so every port
delay of the hand-off failed to read outside this machine.

Fix
---

``make handoff`` (``mk/handoff.mk``) now writes each level's SDC with the timer. One openroad session
for each level and mode reads the kit's LEFs and slow Liberty, the level's macros by their hand-off views,
the final DEF and the level's slow SPEF, marks the clock tree as built and reads the committed SDC. The
helper then measures the routed clock arrival, and ``write_sdc`` writes every port delay as a number with
its reference register (``-reference_pin``), so the file needs nothing of the sign-off installation. Two
edits keep it valid at every corner: the driving cell loses the slow library's name, and each lib cell
of a derate is written as ``*/cell``. Each SDC is then read into a fresh sta session at each corner with the
hand-off netlist, the Liberty of the hand-off folders at that corner (the partitions and the sensor at
the top), the kit's cells and SRAMs, and the SPEF of that corner. Any warning or stop during ``read_sdc``
fails the check.

The layouts were being rebuilt, so the run read copies (``HANDOFF_FROM=build/h-try``):

- top: run top-v7, commit a2cf52f;
- slice and copy partition: the layouts of the rebuild in progress, not yet a recorded run. Their
  outlines (copy partition 239.38 x 120.69 um) differ from the ones top-v7 holds (238.09 x 119.07 um), so
  the top's session read newer partition views than its layout was built with. Pin names are the same,
  and every name matched.

Results
-------

``make handoff HANDOFF_FROM=build/h-try HANDOFF=build/h-try/handoff THREADS=3`` wrote the SDCs in 4 min 32 s,
and the check at all three corners took 5 min 31 s::

    PASS  sqe_slice_func.sdc slow: 1254 constraints (826 port delays on a reference register), 1 clocks, every name found; worst slack setup 21.1 ps, hold 24.6 ps
    PASS  sqe_slice_func.sdc typical: 1254 constraints (826 port delays on a reference register), 1 clocks, every name found; worst slack setup 93.4 ps, hold 20.3 ps
    PASS  sqe_slice_func.sdc fast: 1254 constraints (826 port delays on a reference register), 1 clocks, every name found; worst slack setup 129.2 ps, hold 11.7 ps
    PASS  sqe_slice_shift.sdc slow: 1252 constraints (826 port delays on a reference register), 1 clocks, every name found; worst slack setup 3147.4 ps, hold 57.4 ps
    PASS  sqe_slice_shift.sdc typical: 1252 constraints (826 port delays on a reference register), 1 clocks, every name found; worst slack setup 3251.9 ps, hold 34.5 ps
    PASS  sqe_slice_shift.sdc fast: 1252 constraints (826 port delays on a reference register), 1 clocks, every name found; worst slack setup 3306.7 ps, hold 20.3 ps
    PASS  sqe_copy_func.sdc slow: 2316 constraints (1534 port delays on a reference register), 1 clocks, every name found; worst slack setup 24.4 ps, hold 34.5 ps
    PASS  sqe_copy_func.sdc typical: 2316 constraints (1534 port delays on a reference register), 1 clocks, every name found; worst slack setup 135.5 ps, hold 22.4 ps
    PASS  sqe_copy_func.sdc fast: 2316 constraints (1534 port delays on a reference register), 1 clocks, every name found; worst slack setup 184.3 ps, hold 10.4 ps
    PASS  sqe_copy_shift.sdc slow: 2314 constraints (1534 port delays on a reference register), 1 clocks, every name found; worst slack setup 3191.3 ps, hold 68.2 ps
    PASS  sqe_copy_shift.sdc typical: 2314 constraints (1534 port delays on a reference register), 1 clocks, every name found; worst slack setup 3263.2 ps, hold 40.9 ps
    PASS  sqe_copy_shift.sdc fast: 2314 constraints (1534 port delays on a reference register), 1 clocks, every name found; worst slack setup 3302.4 ps, hold 24.1 ps
    PASS  tarazed_sqe_func.sdc slow: 4117 constraints (2725 port delays on a reference register), 3 clocks, every name found; worst slack setup 35.9 ps, hold 44.5 ps
    PASS  tarazed_sqe_func.sdc typical: 4117 constraints (2725 port delays on a reference register), 3 clocks, every name found; worst slack setup 212.3 ps, hold 25.9 ps
    PASS  tarazed_sqe_func.sdc fast: 4117 constraints (2725 port delays on a reference register), 3 clocks, every name found; worst slack setup 269.6 ps, hold 7.1 ps
    PASS  tarazed_sqe_shift.sdc slow: 4117 constraints (2725 port delays on a reference register), 3 clocks, every name found; worst slack setup 940.2 ps, hold 49.3 ps
    PASS  tarazed_sqe_shift.sdc typical: 4117 constraints (2725 port delays on a reference register), 3 clocks, every name found; worst slack setup 1000.5 ps, hold 29.0 ps
    PASS  tarazed_sqe_shift.sdc fast: 4117 constraints (2725 port delays on a reference register), 3 clocks, every name found; worst slack setup 1031.4 ps, hold 14.4 ps

A constraint is one command of the written file (``set_load`` and ``set_driving_cell`` are one a port).
The chain script (``scripts/scan_chains.py``) traced the same netlists, the top's with its partitions':
40,091 scan flops in 32 chains, each flop in exactly one chain, every chain on one clock.

Each level folder holds 11 files (GDS, LEF, netlist, Liberty and SPEF at three corners, two SDCs), and
``tsense`` holds the sensor's LEF, Liberty at SS, TT and FF, LVS netlist and model (7 files).

=============================  ==========================  ===============================
item                           before                      after
=============================  ==========================  ===============================
hand-off SDC                   the committed file          written by the timer
port delays                    helper called when read     number and reference register
check in a fresh session       none                        18 of 18 pass, every name found
=============================  ==========================  ===============================

The top's setup slack at SS (35.9 ps) is 1.0 ps below that of the sign-off run signoff-2 (+36.9 ps) on
the same layout, here with the flow's extraction and the newer partition views.

``make handoff-check-bad`` renames the first reference register of the slice's functional SDC, and the
check fails as it must::

    FAIL  sqe_slice_func.sdc slow: read_sdc stopped: Error 130: sqe_slice_func.sdc line 12, pin  not found.

Not checked
-----------

- The reference registers were chosen at the slow corner, nearest the mean arrival there. The helper
  chooses them over every corner of a session, and a session with three corners did not finish in 30
  minutes, so it was stopped.
- The slack figures are a sanity check of the constraints, not sign-off figures: the top's hold at FF
  reads 7.1 ps against 11.1 ps in signoff-2, with the flow's extraction and the newer partition views.
- The comments of the committed SDCs, which give each exception its reason, are not in the written files.
- The streams were copied, not merged or compared. The top's GDS holds the partitions' streams of
  top-v7's time.
- The sign-off command was not run on the hand-off views.
