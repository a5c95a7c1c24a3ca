ir-2: the top's drop at the partitions' supply pins
===================================================

The top's sign-off drop analysis (run signoff-2, layout top-v7) fails on both rails, at 3.90% (VDD,
u_copy) and 2.66% (VSS, u_slice0), and is listed as a fault of the analysis in the sign-off's open items.
This record reads the analysis's own files from that run (its Tcl script, per-segment current, per-terminal
voltage and the layout it read) to show where each partition's current enters the top's grid, and sets
up the own check that stands in for the failing item. The run folders of signoff-2 (top) and signoff-1
(partitions) were copied to ``build/g-ir-v7`` before the levels were rebuilt.

How the analysis loads a partition
----------------------------------

A partition is one instance with one VDD and one VSS terminal. The analysis puts the instance's whole
current on one terminal node and joins that node through 1 mohm to the centre of every M5 pin strap of
the partition. The straps run the full height of the block, so the centres form one row across its
middle: y = 98.847 um (98.854 um on the six east straps) for u_copy's 44 straps, and y = 237.582 um for
each slice's 16. The network written from the same database shows the links for u_copy::

    R878026 ITermNode_M1_272760_98847 Node_M5_156660_98847 R=1.000000e-03
    R878043 ITermNode_M1_272760_98847 Node_M5_248460_98847 R=1.000000e-03

There are 44 such links. The segment currents at the row nodes add up to 83.34 mA on each rail, which is
u_copy's 58.34 mW at 0.7 V, and to 22.12 mA (15.49 mW) for every slice. Nothing else on the straps draws
current. From the row, each strap carries its share along 0.12 um of M5 to the nearest stack of the
top's grid. The worst strap of u_copy (x = 248.46 um) in ``VDD.current.csv``::

    M5,248.4600,95.5070,M5,248.4600,98.8470,1.063e-03
    M5,248.4600,95.5070,M6,248.4600,95.3510,3.306e-04
    M5,248.4600,98.8470,M5,248.4600,104.2590,7.236e-04
    M5,248.4600,104.2590,M6,248.4600,104.2590,2.910e-04

The 1.06 mA runs 3.34 um to the stack under the VDD M8 strap at y = 94.2 to 95.8 um, through 12.9 ohm
(0.463 ohm/sq x 3.34 um / 0.12 um), and the 0.72 mA runs 5.41 um north through 20.9 ohm. That strap alone
costs 13.7 mV of the 27.3 mV seen at u_copy's terminal. The drop along the strap, at its stack landings
(the first three rows are from the voltage file and the walk described below, the rest from the network
solve described under Cross-check, which reads about 0.04 point higher here):

=================  ========  ==============================
y on the strap      VDD %     node
=================  ========  ==============================
98.847             3.90      row node, u_copy's terminal
95.507             1.95      landing, stack at y = 95 um
104.259            1.74      landing, stack at y = 105 um
85.507             1.14      landing, next stack south
115.507            1.11      landing, next stack north
75.507             0.77      landing
125.507            0.78      landing
45.507             0.31      landing near the block's south edge
155.507            0.36      landing near the block's north edge
=================  ========  ==============================

The claim in the open items holds: the analysis sinks each partition's whole current at one row of its
M5 pins across the block's centre, and up to 2.1 mA on VDD and 3.3 mA on VSS (u_copy) and 1.7 mA (slices)
runs along single pin straps to the stacks beside it. The ``tool:`` rows ``tarazed_sqe:ir:drop/VDD`` and ``drop/VSS`` stand,
with this record as their evidence. In the design the partition's cells draw their current along the
whole strap through their own grid, which the partition's own analysis covers with the straps as ideal
supplies.

The own check
-------------

``make targets`` now reads, for every partition instance and rail, the top's voltage at the stack landings
on the partition's pin straps. The straps come from the partition's view in the run folder
(``macros/<level>/signoff_view.lef``), placed by the run's ``layout/final.def``. Each strap is walked in the
current file from its row node in both directions to the first node that a via joins to M6, which is
where a stack of the top's grid lands. The landing voltage is the terminal voltage plus (VDD) or minus
(VSS) the sum of I R over the strap segments on the way, with M5's sheet resistance from the analysis's
own script. The worst of these landings is the top's drop at that partition's pins. The strap segment
between row and landing is left out because it holds the load that the analysis puts at one point, and
because it is the partition's own metal, which its own analysis already counts.

The check fails an item, never passes it, when a file is missing, a line does not parse, a selection is
empty, a strap has no stack in reach or branches before one, or the row current differs from the
instance's power over 0.7 V by more than 2%. The last condition keeps the reading tied to this load
model. The partition's own drop on the same rail comes from its sign-off report (ir items ``drop/VDD``
and ``drop/VSS``). The items per rail, with the specification's limits held in one table of the script:

=========================  =====================================================  ========
item                       measures                                               limit
=========================  =====================================================  ========
ir top <instance> <rail>   top's worst stack landing on the partition's straps     2%
ir sum <instance> <rail>   that plus the partition's own drop on the rail          3%
ir own <rail>              top's own instances, partitions and sensor aside        2%
sensor <rail>              u_tsense's terminal                                     1%
utilization <level>        partition utilization, 55% slice, 52% copy partition   1 point
=========================  =====================================================  ========

Results on run signoff-2 (top-v7) and signoff-1 (route-7), from the copies:

==========  ======  ==============  =======  =====
instance    rail    top, landings   own      sum
==========  ======  ==============  =======  =====
u_copy      VDD     1.95            0.56     2.51
u_copy      VSS     1.53            0.74     2.27
u_slice0    VDD     1.27            0.25     1.52
u_slice0    VSS     1.95            0.22     2.17
u_slice1-3  VDD     1.24 to 1.26    0.25     1.49 to 1.51
u_slice1-3  VSS     1.42 to 1.47    0.22     1.64 to 1.69
==========  ======  ==============  =======  =====

=========================  =====================================  =====================================
item                       before                                 after
=========================  =====================================  =====================================
top's share                1.32%, top's own instances             1.95% at u_copy VDD and u_slice0 VSS
sum                        2.06%, worst partition's own added     2.51% at u_copy VDD
top's own instances        in the top's share                     1.32% VDD, 1.31% VSS
sensor                     0.94% VDD, 0.66% VSS                   unchanged
utilization                53.0% and 53.1%, pass within 3 points  both fail within 1 point
=========================  =====================================  =====================================

Every partition meets its 2% on the run's figures, but u_copy's VDD and u_slice0's VSS do so by
0.05 point (0.35 mV). The utilization items fail as expected for the layouts of route-7, which are
being rebuilt at the outlines derived in the specification.

Cross-check
-----------

The check's walk was compared with a solve of the same network. OpenROAD's ``write_pg_spice`` wrote the
resistor network of each rail from the copied database with the run's script, and the run's instance
powers (as currents at the terminal nodes) and its bump points (at 0.7 V and 0 V) were added before
ngspice solved it. The solve matches the run's terminal voltages to within 0.47 mV on VDD and 1.4 mV on
VSS. Its lowest stack landing of every partition is the node that the check reads, and the two agree
once the solve's own offset at that partition's terminal is taken out (u_copy VDD 1.98% against 1.95%
with a 0.27 mV offset, u_slice0 VSS 2.06% against 1.95% with 0.80 mV). On every partition and rail the
lowest landing is one beside the row.

The same solve with each partition's current shared evenly over all nodes of its pin straps, in place
of the row, is an estimate of what the top's grid delivers when the partition's own grid spreads the
load. It is no sign-off figure.

==========  ======  =================  ===================  ===========================
instance    rail    worst landing,     worst landing,       where, spread load
                    row load (solve)   spread load (solve)
==========  ======  =================  ===================  ===========================
u_copy      VDD     1.98               0.82                 (248.46, 105.20)
u_copy      VSS     1.72               0.80                 (275.27, 79.88)
u_slice0    VDD     1.33               0.54                 (49.33, 254.88)
u_slice0    VSS     2.06               1.70                 (5.94, 300.51), north-west
==========  ======  =================  ===================  ===========================

Grid over the partitions
------------------------

In the solve, u_copy's worst VDD landing (248.46, 95.51) reads 1.98%, of which the M8 node above holds
1.64% and the stack 0.34%.
The mesh share is high because the analysis puts all of u_copy's 83 mA on the M8 straps at y = 95 and
105 um, 20 to 30 um from the bump rows at y = 75 and 125 um. Spread over the straps, the same landing
reads 0.79%. u_copy has margin in fact, and its figure in the check is the load model's.

u_slice0's VSS is weak under either load. Its north-west corner is about 45 um from the nearest VSS
bump in x (column x = 49.1 um) and 50 um in y (row y = 250 um), because no VSS bump row fits at y = 300 um
under the 306.99 um die edge and no VSS column lies west of x = 49.1 um. Spread over the straps, the
slice reads 1.70% at (5.94, 300.51), with 1.68% already in the M8 node above, so the mesh carries it and
the stacks do not.

The open DRC item asks for fewer cut rows in the M5-to-M8 stacks, whose M6 pads are 1.6 um tall against
0.64 um. Dropping rows raises the stack share (0.34% at u_copy's worst landing today), which would put
u_copy's VDD over 2% in the check. The changes below are proposed for ``grid.tcl`` and were not run:

* M8 straps 0.64 um wide at half the pitch (5 um per rail) over the partitions, in place of 1.6 um at
  10 um. Each M5 strap then gets two stacks of two cut rows every 10 um instead of one of five, the M6
  pads meet the 0.64 um rule, and the strap current travels at most 2.5 um to a stack. M8 keeps 80% of
  its present conductance.
* M9 straps twice as wide (3.2 um) over the slice row, to carry the north strip's VSS current south to
  the y = 250 um bumps. M9 width does not set the M6 pads, so this does not touch the DRC item.
* The drop measured again on both rails after the change, with u_slice0's north-west corner and
  u_copy's centre row as the points to watch.

What was run
------------

=====================================================================  ===================================
command                                                                result
=====================================================================  ===================================
``scripts/targets.py --runs build/g-ir-v7 --build build``              2 items fail (utilization), 29 pass
``make targets`` (``build/signoff``, mid-rebuild)                      5 items fail, see below
``make targets-bad``                                                   passes, every named item as listed
=====================================================================  ===================================

``make targets`` ran while the levels were being signed off again. It found no report for sqe_copy-full,
which fails idle power, utilization of the copy partition and its two sum items. Its top folder was
still that of signoff-2 and its slice folder was a new run (utilization 55.0%), so its figures mix two
layouts and are not quoted. The SLVT items read the DEFs in ``build/`` as they stood, not those of
route-7 and top-v7.

``make targets-bad`` runs the check on made-up runs that must fail utilization of the slice, the top's
share and the sum at u_copy VDD, the sum alone at u_slice0 VSS (its own drop is 1.3%), the top's own
VDD and the sensor's VDD. It must pass the top's share at u_slice1 VDD, whose terminal reads 2.1% while
its landings read 1.0%. It then adds an unparsed line to a current file, which must fail the rail's
items.

Unchecked
---------

* The check reads vertical pin straps and the orientations N, S, FN and FS, and fails on anything else.
* The analysis gives the sensor 2.0 mW where the specification takes 1 mW. Its pins read 0.94% with that.
* The spread-load figures and the grid changes are estimates. Neither was run through the sign-off.

Run record ir-3 later built more M8 straps: every grid with a second VSS strap near u_copy's loaded row
passes the analysis's drop under the same load model. The row is therefore a listed miss of the grid as
built, and no longer a ``tool:`` row.
