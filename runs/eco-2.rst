eco-2: repair on extracted wires after routing
==============================================

route-3 routed the copy partition without violations, but its extracted timing showed 101 slew misses
and setup at -58 ps::

    Pin                                    Limit    Slew   Slack
    hold7146/Y                            320.00 1649.69 -1329.69 (VIOLATED)
    Startpoint: u_staging.bank_address[41]$_DFFE_PP_
    Endpoint: u_bank5.u_macro (rising edge-triggered flip-flop clocked by clk)
                                 -57.6   slack (VIOLATED)

Cause
-----

Hold repair at the clock tree stage put small delay cells on the long wires from the staging registers
to the far banks, after the slew repair had already run, and the estimates of the tree and global
routing stages saw less resistance on those wires than extraction did.

Fix
---

The ECO stage (``make sqe_copy-eco``) reads the finished layout, extracts it, runs the level's edits
(``flow/sqe_copy/eco.tcl``: slew and load repair, then setup and hold repair), legalizes, removes the
wires of every net whose pins changed and routes them again. The clock tree and route stages now also
repair slew once more after hold repair, so the next full run should not need the round.

=========  ========  ========  ========  ======  ========  ===  ===============
run        WNS ns    TNS ns    hold ns   cells   area um2  DRC  slew misses
=========  ========  ========  ========  ======  ========  ===  ===============
route-3    -0.058    -0.944    0.011     19326   2988.9    0    101
eco-2      -0.031    -0.036    0.005     18541   2927.8    0    0
=========  ========  ========  ========  ======  ========  ===  ===============

2,586 nets were routed again; the router cleared 1,023 markers in its passes. The worst end left is the
root gate's enable flop to ``opc_ready`` (-31 ps). eco-1 ran the same round on the slice, which had no
slew misses (setup +13 ps before and after). Shift mode and the sign-off command were not run.
