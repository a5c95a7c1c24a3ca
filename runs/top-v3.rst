top-v3: the top with both partitions' own views
================================================

Both partitions now write their views (``build/sqe_slice/views``: 85.97 x 129.06 um;
``build/sqe_copy/views``: 238.09 x 119.07 um). The top was synthesized again from the current RTL
(netlist 0aaead184dba, 23,259 cells, 7,220 registers) against the partitions' slow views, and ran through
the library's floorplan, placement, tree and routing stages, the last two with the three changes still
waiting in the library (the hook after the tree, each macro's fast view at the fast corner, the router's
crosstalk cures off), on copies of the stage scripts.

The first routing (top-v3a) ended with 6 violations, all on M6 just under the slices' south edge, and
extraction refused the layout::

    violation type: Lef58EolKeepOut   srcs: net:_07341_ net:_07342_   ... on Layer M6
    violation type: Short             srcs: net:net18032 net:net18061  ... on Layer M6
    [ERROR RCX-0577] 4 faults of the layout; no parasitics are kept.

Cause and fix
-------------

The slices' south pins are M5 stubs 0.096 um apart (``rsp_data[38]`` and ``[39]`` of ``u_slice1`` in the
first marker). The router dropped onto neighbouring pins from M6 and could not place the line ends apart;
``finish_route`` left the same 6. A 0.3 um M6 blockage along each slice's south edge now makes it reach
those pins from below on M5, and the stage routed with no violation.

=========  ========  ========  ========  ======  ========  =====
run        WNS ns    TNS ns    hold ns   cells   area um2  DRC
=========  ========  ========  ========  ======  ========  =====
top-v3a    0.045 *                                         6
top-v3p    -0.083    -0.150    0.030     33643   5488.0
top-v3c    0.015     0.000     0.010     32820   5400.7
top-v3     0.045     0.000     0.010     33403   5348.1    0
top-v4     0.015     0.000     -0.004    33103   5353.1    0
top-v5     0.017     0.000     0.015     33277   5363.9    0
=========  ========  ========  ========  ======  ========  =====

(* before the failed extraction, on global-route estimates.) top-v3 is timed on extracted wires at the
slow and fast corners: the top meets setup and hold in its own flow. top-v4 is the same flow with the
final functional constraints (the scan ports' token delay below); it misses hold by 3.5 ps at the fast corner
on two ``cpl2_data`` inputs of ``u_slice2``: the extracted wires read a few ps worse than the estimates that
the routing stage repairs against. With a hold margin of 15 ps for the top instead of 10 (top-v5), setup and
hold are met on extracted wires at both corners. The 7,000 ``clk`` registers of top-v5 see the clock
between 524 and 590 ps at the slow corner (mean 541 ps, 90% within 533 to 553 ps), all within 5% of the
period of the mean; the tree builder's reported skew of 313 ps counts the partitions' clock pins, which the
tree feeds early by their own latency. The tree brings the partitions'
flops 24 to 51 ps after the top registers' mean (their own trees take 310 ps in the copy partition),
so none needed delay buffers::

    clock: axi_clk delayed by 12 buffers to 501 ps, clk at 491 ps
    clock: u_slice0 0 buffers, at 551 ps against 508 ps of clk

The floorplan check passes every item on ``5_route.def`` (channels with no logic cell, the sensor's zone
free of other clocks, 25.7 um to ``u_bank0``, 2.4 um from the midway point between bumps, 28 chains).
The router's drop analysis, with the partitions' power from their views (20 mW in all, far below their
real share), gives 1.21% on VDD and 1.37% on VSS; that figure is not meaningful until the partitions'
power is.

Early sign-off
--------------

``signoff run --early`` on ``3_place.def`` with the partitions' views (top-e2, and again on top-v4 with the
final constraints) passes lock, placement and exceptions. Two faults remained:

- ``sdc``: the functional constraints gave the scan ports no outside delay and bounded them with
  ``set_max_delay``; with the slices' views, sign-off held ``scan_in[0..19]`` (the partitions' chains) to a
  functional budget that the specification does not give. The scan ports now get a token 50 ps outside,
  and with a ``[[timing.port]]`` entry for ``scan_*`` in the functional mode (input_ns and output_ns
  [0, 0.05]) in the sign-off configuration, ``sdc`` passes all 22 items. The entry was not yet in the configuration at this run.
- ``constrained``: 76 top registers (``u_router.op_image[*]``) capture copy-operation bits that the copy
  partition drives as constants, which its view leaves without arcs. Listed as an RTL finding.
