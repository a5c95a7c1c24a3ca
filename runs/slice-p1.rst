slice-p1: first placement of the queue slice
=============================================

The first full-size placement of ``sqe_slice`` fixed its outline and SRAM arrangement. Synthesis gave
6,239 registers and 5,278 um2 with the SRAMs; after the scan swap the cells take 4,011 um2 and the two
SRAMs 1,756 um2. At 55% with 15% growth the outline came out 89.64 x 134.46 um (2:3), tall enough to
stack ``u_ctx_ram`` above ``u_cmd_ram`` on the west edge, both mirrored so that their pins face the logic.
The floorplan script keeps a side-by-side arrangement for an outline too short for the stack.

Results at the slow corner with ideal clock, scan flops, clock gates, 5% derates and 33 ps uncertainty::

    stage 3_place wns_ns 0.022 tns_ns 0.000 hold_ns 0.030 cells 23055 cell_area_um2 4160.2
          utilization_pct 51.5 slvt_pct 6.3 lvt_pct 20.4

The worst ends are the scheduler's issue slot (from a die's read_wait, +22 ps), ``cpl_ready`` from the
settle flop (+26 ps, 258 ps inside the partition after the 820 ps channel budget) and ``rst_n`` to die
state (+27 ps, 389 ps inside).

=========  ========  ========  ========  ======  ========  ========
run        WNS ns    TNS ns    hold ns   cells   area um2  overflow
=========  ========  ========  ========  ======  ========  ========
slice-p1   0.022     0.000     0.030     23055   4160.2    0.0979
slice-p2   0.064     0.000     0.030     18463   3690.7    0.0988
=========  ========  ========  ========  ======  ========  ========

slice-p2 is the same flow on a later RTL with fewer cells. The placed netlist of slice-p1 was proved
equal to the RTL (scan enable held at 0). Unchecked: routing, hold at the fast corner.
