top-v1: the top with the copy partition's own views
====================================================

The copy partition's flow now writes its abstract and timing views (``build/sqe_copy/views``:
``sqe_copy.lef`` and ``sqe_copy_{slow,typical,fast}.lib``, 238.09 x 119.07 um, supply straps on M5,
``clk`` on the west edge at 28.9 um). The top ran floorplan, placement, tree and the library's routing
stage with that view and the slice still as a placeholder, in ``build/tarazed_sqe/real``.

The first routing (top-v1a) stopped at pin access::

    [ERROR DRT-0073] No access point for u_copy/req_ready (sqe_copy). 573 pins have none ...
    573 pins of blocks lie on no track of their layer (place_macro puts them on tracks)

Cause and fix
-------------

The floorplan put the partitions on the row grid (0.27 um), which leaves the abstract's M4 and M5 pins
between the top's tracks, and it set their places in the database directly. The partitions now go
through ``place_macro``, which keeps pins on tracks, at origins on the 0.048 um track pitch. The slices
sit on the core's north edge rounded down, and the copy partition's top lies 11.97 um under them.

=========  ========  ========  ========  ======  ========  =====  ========  ========  ===========
run        WNS ns    TNS ns    hold ns   cells   area um2  DRC    VDD drop  VSS drop  sensor pins
=========  ========  ========  ========  ======  ========  =====  ========  ========  ===========
top-v1p    -0.088    -4.932    0.031     34770   5623.0
top-v1c    -0.171    -10.139   0.002     34800   5537.9
top-v1     -0.120    -4.242    0.011     35332   5542.6    0      1.44%     1.39%     0.26/0.22%
=========  ========  ========  ========  ======  ========  =====  ========  ========  ===========

top-v1 is on extracted wires, with the router's crosstalk cures off (top-r2). Its misses are
``cpi_valid`` into ``u_copy`` (-120 ps) and the east crossings into the placeholder ``u_slice0``
(``dop0_ready``, ``cpl0_*``, -68 to -90 ps). The floorplan check passes every item on ``5_route.def``,
the channel above the copy partition included: with the copy partition's real pins the completion merge
no longer lands there. The drop figures take the copy partition's power from its view (90 mW in all) and
the slices at 1.6 W/mm2; they are estimates.

Fast corner views (top-v2)
--------------------------

The library reads the same list of macro views at both corners, so the fast corner took the copy
partition's slow view, whose hold at ``cpi_valid`` is 223 ps against 116 ps in the fast view::

    u_copy/clk (sqe_copy)   ...   223.14  349.31   library hold time      (corner fast)

Hold repair therefore delayed every ``cpi_*`` input by about 230 ps, which is what made ``cpi_valid`` miss
setup. Reading each macro's fast view at the fast corner (``*_fast.lib``, ``*_ff.lib`` where they exist,
tried on copies of the library's stages; the change of the library is listed as open) and bringing the
copy partition's clock pin in step with the registers through its 310 ps tree (``macro_clock_latency``)
leaves only the east crossings into the placeholder ``u_slice0``:

=========  ========  ========  ========  ======  ========  =====
run        WNS ns    TNS ns    hold ns   cells   area um2  DRC
=========  ========  ========  ========  ======  ========  =====
top-v1     -0.120    -4.242    0.011     35332   5542.6    0
top-v2     -0.084    -3.610    0.010     35584   5590.4    0
=========  ========  ========  ========  ======  ========  =====

The 20 failing ends of top-v2 are ``cpl0_*`` and ``dop0_ready`` into ``u_slice0`` (-75 to -84 ps), the
crossing of three slices that the plan budgets at about 264 ps (design review R8); they wait for the
slice's own views.
