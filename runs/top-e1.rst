top-e1: early sign-off of the top's constraints
===============================================

``signoff run --early`` ran on the placed top (``build/tarazed_sqe/3_place.def`` of the run after
top-c1, with the partitions' current floorplan sizes) in both modes and at the three corners, with a
configuration in the build folder that differs from ``signoff/tarazed_sqe.toml`` only in its paths:
the netlist and DEF of this run, a design description of the top written for the trial, and the
placeholder views of the partitions (their slow, typical and fast files are copies of one view).

The first run (top-e1a) failed the ``sdc`` check on the scan ports of the functional mode::

    fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 25 more: no [[timing.port]]
         gives input_ns (the SDC has [0, 0] ns as written at SS)
    fail output_delay/func: scan_out[0], scan_out[10], scan_out[11] and 25 more: ...

Cause and fix
-------------

The specification gives the scan ports a budget only in the shift mode, and sign-off holds every port
delay of a mode to a budget of that mode, unless a ``set_max_delay`` bounds the port's paths (as for
``rst_n``). The functional constraints now bound the scan ports' paths to one core period and keep
their zero outside delay, so that their hold is still checked.

=========  ====================================================================
run        result
=========  ====================================================================
top-e1a    lock, placement, constrained, exceptions pass; sdc 18 of 22
top-e1     lock, placement, constrained, exceptions pass; sdc 20 of 22
=========  ====================================================================

The two items left fail only on the placeholders::

    fail derate/func: u_copy, u_slice0, u_slice1 and 2 more: derated 5%, with a typical view only

The partitions' own views, written a corner at a time, end this. All 14 exceptions (16 after the
fix) have reasons and match paths, and none is a blanket.
