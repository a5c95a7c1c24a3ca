ir-3: M8 straps added to the top's mesh, and the sign-off drop passes
======================================================================

The sign-off drop of the top has failed on VSS since the release grid (2.3643% in runs signoff-9 to
signoff-11, at u_copy's loaded row), and its row in ``signoff/pending`` put that down to the drop
analysis, which loads each partition's whole current at one row of its M5 pins (run record ir-2). The
grid script asks for a bundle of three 0.56 um M8 straps a rail in each 5.556 um pitch, but the grid
generator keeps one strap set a layer, so one strap a rail was built (README, Open items). This record
builds more M8 straps and runs the sign-off's drop and timing on each grid, and the whole-die DRC part
``upper`` (M4 to M8) on two of them. The trials ran in a copy of the signoff-11 build folder at 8d56d7c,
with the partitions and everything before the top's floorplan unchanged, and rebuilt the top from its
floorplan to the final stage (make tarazed_sqe-final, six layout threads). The flow on main is unchanged.

Drawing the straps
------------------

A set whose nets repeat makes the generator draw every strap of it. The grid of the last column below
keeps the VDD strap of run signoff-11 and puts two VSS straps a third of the pitch from it and from each
other, which replaces the loop of ``add_pdn_stripe`` calls in the top's grid script
(``flow/tarazed_sqe/grid.tcl``)::

    set vdd_offset [expr {$mesh_y_offset - 0.24}]
    add_pdn_stripe -grid core -layer M8 -width $mesh_strap_width -spacing [expr {$mesh_pitch / 3.0 - $mesh_strap_width}] \
      -pitch $mesh_pitch -offset $vdd_offset -extend_to_boundary -nets {VDD VSS VSS}

The bundles of the middle columns were one set with the nets ``VDD VDD VSS VSS`` (or three of each),
each strap a quarter (a sixth) of the pitch from the next and the bundles centred on the M9 straps.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - figure
     - one strap a rail (signoff-11)
     - three straps a rail
     - two straps a rail
     - one VDD, two VSS
   * - gap between M8 straps
     - 2.22 um
     - 0.366 um
     - 0.829 um
     - 1.292 um
   * - nearest VSS strap to u_copy's loaded row (y = 96.914 um)
     - 2.59 um
     - 0.91 um
     - 1.14 um
     - 1.67 um
   * - sign-off drop/VDD
     - 1.62%
     - 1.198%
     - 1.3737%
     - 1.6171%
   * - sign-off drop/VSS
     - 2.3643% (fails)
     - 1.4051%
     - 1.6613%
     - 1.7073%
   * - top after the ECO stage (flow report), setup and hold
     - +44 ps, +14 ps
     - -8.2 ps, +14 ps
     - +10 ps, +14 ps
     - +49 ps, +10 ps
   * - top sign-off slack (``--only slack``), setup and hold
     - +40.0 ps, +13.4 ps
     - not run
     - +13.4 ps, +14.0 ps
     - +46.2 ps, +12.3 ps
   * - whole-die DRC part ``upper``
     - the eight stock classes (drc-whole-12)
     - not run
     - M8.S.8 (214 markers) and M5.W.3 (2) beyond them
     - the same eight stock classes
   * - top SLVT share after the ECO stage (flow report)
     - 3.4%
     - 7.8%
     - 14.9%
     - 5.7%

Every grid with a second strap of VSS near u_copy's loaded row passes the drop at 2% under the
analysis's own load model, so the failing figure follows from the grid as built, not from the analysis
alone, and the pending row no longer gives the analysis as its reason. The drop still falls with the
distance from the loaded row to the nearest stack of the rail, as run record ir-2 found.

M8.S.8 asks for 1 um between M8 edges where one of them is 1 um long or more, and both bundles of 0.56
um straps leave less (the three-strap grid was not run through the deck, since its gaps are smaller
still). With three straps the stacks onto the M5 straps tripled (79,807 V5 to V7 shapes against 26,775)
and four paths from ``u_slice0``'s ``dop_data`` to the ``dop0_data`` ports missed setup after the ECO stage
(-8.2 to -0.1 ps). Whether the stacks' M6 and M7 pads lengthened those routes was not traced. The two
M5.W.3 markers of the two-strap grid were not traced either.

The grid with one VDD and two VSS straps meets the drop, the top's sign-off timing and the deck's rules
on M4 to M8 with no class beyond the stock ones. A whole ``make signoff`` of the two-strap grid was
started and stopped once the DRC part had found M8.S.8.

What was not run
----------------

No whole sign-off, gate simulation, equivalence, flat timing, own drop check, hand-off views or
whole-die DRC part other than ``upper`` ran on any of the new grids, and the three-strap grid had only
the drop. The grid of the last column is the candidate for the next ``make signoff``.

The grid on main
----------------

The grid of the last column went into the top's grid script at 710a0fe, as one M8 strap set with the
nets ``VDD VSS VSS``. A ``make signoff`` from a clean checkout there reported the top's drop check as
passing and the pending row as having nothing under it, and was stopped. With the row removed (2e10d0d),
run signoff-12 gave ``SIGNOFF PASS`` at every level, and every own check passed.

.. list-table:: Top figures of run signoff-12 against run signoff-11
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - signoff-11 (one strap a rail)
     - signoff-12 (one VDD, two VSS straps)
   * - sign-off drop, VDD and VSS
     - 1.62%, 2.36% (fails)
     - 1.62%, 1.71%
   * - top setup and hold slack
     - +40.0 ps, +13.4 ps
     - +46.2 ps, +12.3 ps
   * - flat timing, SS setup and FF hold
     - +8.2 ps, +8.7 ps
     - +34.8 ps, +8.7 ps
   * - own drop check, worst VSS sum and sensor VSS
     - 1.92%, 0.34%
     - 1.69%, 0.24%
   * - own drop check, worst VDD sum
     - 2.37%
     - 2.37%
   * - idle power ratio, SLVT share of all cells
     - 13.7%, 7.5%
     - 14.4%, 8.1%
   * - whole-die DRC
     - stock classes only (drc-whole-12)
     - stock classes only (drc-whole-13)

The VDD figures are those of signoff-11, since the VDD straps did not move. The flat margin rose because
the partitions' registers now sit 12 to 26 ps after the top's mean latency (up to 57 ps in signoff-11),
which the grid changed only by moving the top's cells and tree. That effect was read from flat timing's
latency listing and not traced further.
