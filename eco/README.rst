Release 1.2 ECO
===============

These steps ran at commit 26a0969 (``make eco`` and its checks from
``mk/eco.mk``). Since then the tree holds the RTL of the release after 1.2, the
patch is part of it, and the build no longer includes ``mk/eco.mk``; the files
stay as the record of how release 1.2 was made.

Release 1.2 changes the throttle's level 2 (specification, section Reads held
at level 2) as a functional ECO on the routed top of release 1.1. The tree
keeps the RTL, constraints and flow scripts of release 1.1, so ``make`` still
builds the databases of 1.1. The change of the RTL and the bench is the patch
``release-1.2.patch`` (for ``patch -p1``), which ``make eco-tree`` applies to a
copy of the committed tree in ``build/eco/tree``.

The change lies in the top alone: ``sqe_router`` reports a held READ and
``sqe_throttle`` runs its grant at level 2 while one is held. ``prog_grant`` and
``prog_stop`` keep their nets to the slices, so the partitions, their
databases and their views are those of release 1.1.

Steps
-----

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Target
     - Does
   * - ``make eco-tree``
     - copies the committed tree, applies the patch, and writes
       ``build/eco/design.json`` (the design description with the patched
       sources and bench)
   * - ``make eco-estimate``
     - synthesizes the patched RTL as the release was, takes the fan-in cones
       of the changed registers (``u_throttle.interval``, ``prog_grant``,
       ``prog_stop``) back to register outputs, macro pins and ports, and
       writes the edits with their cell counts before any layout step
   * - ``make eco``
     - the ECO stage on the routed database of release 1.1
       (``build/tarazed_sqe/6_final.odb``), then the abstract, timing views,
       netlist and stream in ``build/eco/tarazed_sqe``
   * - ``make eco-signoff``
     - the sign-off configuration ``signoff/tarazed_sqe_eco.toml`` (full, and
       the idle power run)
   * - ``make eco-own-checks``
     - the project's own checks on the assembled top of release 1.2
   * - ``make eco-case5``, ``eco-case5-frozen``
     - the top bench's run ``case5`` on the patched RTL, and on the RTL of
       release 1.1, where it must fail

The ECO stage (``flow/lib/eco_change.tcl``) removes the fill, adds the new
cells and nets, moves the D pins of the changed registers to the new cones and
removes the cells of the layout that then drive nothing. New cells start at the
mean of the placed pins on their nets and are legalized with every cell of the
release locked. The nets whose pins changed lose their wires and are routed
again incrementally. Repair then sizes and buffers the new cells on the
extracted wires, with every cell and net of the release under dont-touch, and
the touched nets are routed again. Fill goes back into the gaps.

Sign-off
--------

``signoff/tarazed_sqe_eco.toml`` includes the top's locked limits, its power
sources and its shared settings, and adds a ``[frozen]`` table against the
routed top of release 1.1: ports, pins, pin order, outline, placement and
clock tree are kept. The cells that the ECO removes are its only exceptions,
listed in ``signoff/tarazed_sqe_eco.except.toml``, which
``scripts/eco_cones.py`` writes (``make eco-except``); the ECO stage stops when
its own list differs from the committed one. Equivalence is with the netlist
synthesized from the patched RTL, and the sign-off ``rtl`` check reads the
patched RTL. The goals on the frozen figures follow the estimate.

Result
------

Run signoff-13 (``make signoff`` at commit d4d9c88) gave ``SIGNOFF PASS`` at
the top of release 1.2 with its frozen check and goals (run record eco-1).

.. list-table::
   :header-rows: 1
   :widths: 34 22 18 26

   * - Goal of the sign-off
     - Estimate before the run
     - Goal
     - Measured
   * - cells added
     - 146
     - 146 to 160
     - 146
   * - cells removed
     - 80
     - 80
     - 80
   * - cells resized, cells moved
     - 0
     - 0
     - 0, 0
   * - nets rerouted
     - 238 (nets whose pins change)
     - 238 to 357
     - 327

.. image:: ../doc/images/tarazed_sqe_eco.png

The 146 cells that the ECO added (``make eco-picture``, cell outlines only,
110 x 35 um south-west of the slices): the throttle's count and grant logic
west of the binding RAM, and the held-read terms beside the router's hold
queues.
