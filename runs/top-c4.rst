top-c4: clock hook for macros, outline held to the bump columns
================================================================

Between top-c3 and this run the copy partition's floorplan grew to 238.1 x 119.1 um, and the hook after
the tree changed in two steps.

Hanging the binding RAM on a flop's leaf net (top-c1) loaded that leaf with the RAM's 25 fF clock pin:
the RAM's clock came 130 ps after the registers' mean. The hook now leaves the RAM where the tree put
it and adds buffers before its clock pin until it is within half a buffer of the mean::

    clock: axi_clk delayed by 10 buffers to 456 ps, clk at 453 ps
    clock: u_bind_ram.u_macro 3 buffers, at 451 ps against 453 ps of clk

The same balancing was tried on the partitions' clock pins (top-c4a), with the first trees' latencies
(315 ps in the slice, 445 ps in the copy partition) put into the placeholder views. The pins were
balanced at the slow corner, but at the fast corner the copy partition's pin then came about 100 ps
after the registers' mean, hold repair put some 500 ps of delay cells on every ``cpi_*`` input, and
setup failed by 372 ps there. The partitions are therefore left where the tree puts them until their
own views, with their real latencies, are used (``clock_balanced_macros``, ``macro_clock_latency``).

The outline now also holds the pads of the last bump column of each rail: at 394.42 um the VDD column
at x = 386.5 um hung 0.1 um over the east edge and was lost, and the worst VDD drop rose to 1.68% in
the east strip (top-ir4a). The die widens to the next column's pad, here to 394.85 x 296.19 um, and
the east strip is back at 16 um. The sensor's place is now rounded away from the copy partition, after
one rounding had put its halo 0.03 um over the partition's edge.

=========  ========  ========  ========  ======  ========  ========  ========  ===========
run        WNS ns    TNS ns    hold ns   cells   area um2  VDD drop  VSS drop  sensor pins
=========  ========  ========  ========  ======  ========  ========  ========  ===========
top-c4a    -0.381    -147.882  -0.048    40045   5972.9
top-ir4a                                                   1.68%     1.36%     0.31/0.31%
top-p4     -0.094    -7.062    0.030     34850   5638.7
top-c4     -0.142    -9.212    0.010     36146   5643.5
top-g4     -0.128              0.025                       (global route, layer-aware RC)
top-ir4                                                    1.30%     1.37%     0.31/0.31%
=========  ========  ========  ========  ======  ========  ========  ========  ===========

After global routing the failing ends are the crossings from the east ports to ``u_slice0`` and
``u_slice1`` (``cpl*_data``, ``dop_ready``, -94 to -127 ps), a few completion-merge registers of
``u_cplmux.u_opc`` (-128 ps) and, before the fix below, the scan inputs of ``u_slice3``. Detailed
routing of the trial ended with no violation, and the floorplan check found no other clock in the
sensor's zone; it still fails the channel above the copy partition on 5 logic cells.

The functional bound on the scan ports was one core period, which the way from the west edge to
``u_slice3`` with the placeholder's 389 ps inside could not meet (-79 ps). It is now the shift period,
the only mode in which they carry data.
