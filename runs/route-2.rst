route-2: the copy partition routes once its bank channels carry wires only
==========================================================================

The first three attempts to route ``sqe_copy`` stopped in global routing (``GRT-0116``). Each time the
router named one region that more nets had to cross than it had tracks::

    1068 nets must cross the edge of the area from (123.7, 32.5) to (140.8, 117.2) um, but at these
    settings the router counts 859 tracks across it ... Macros there: u_bank4.u_macro, u_bank5.u_macro.
    604 nets must cross the edge of the area from (0.0, 0.0) to (44.5, 117.2) um, but ... 488 tracks
    ... Macros there: u_bank0.u_macro, u_bank1.u_macro, u_list_ram.u_macro.

Cause
-----

Every staging bank blocks M1 to M4 over its whole 16.7 x 84 um, and the partition routes no higher than
M5, so the only horizontal tracks lie in the 31 um strip under the bank row. The 267 signal pins of
each bank leave through the south end of the channel that the bank shares with its mirror, 534 nets a
channel. Placement had put cells inside the channels, so many nets crossed the channel ends twice. In
the second attempt the list RAM stood right under the first channel's exit, and in the third under the
backs of the first two pairs, where it cut the strip that the west pins and the first channel's wires
use to reach the logic.

Fix
---

The shared channels lose their rows, taps and endcaps after tapcell (``routing_channels`` in the
floorplan script), so they carry wires only; the channel is 13 um instead of 16, which widens the east
region; and the list RAM moved to the east edge beside the last pair, facing west to the walker and the
operation pins.

=========  ================================  =========  ========  =======  ======  ===
attempt    floorplan                         place WNS  route     WNS      hold    DRC
=========  ================================  =========  ========  =======  ======  ===
1          16 um channels with cells         0.051      stopped
2          channels empty, RAM under ch. 0   -0.012     stopped
3          RAM under the first backs         -0.070     stopped
route-2    RAM on the east edge, 13 um       -0.027     routed    -0.112   0.010   0
=========  ================================  =========  ========  =======  ======  ===

The routed misses are RTL paths, listed as RTL findings: the input ``rst_n`` into the enables of
leaf clock gates (-112 ps), one drain flop to the address of all eight banks (-98 ps) and the fill word
to the far banks' write data (-89 ps). Setup at the slow corner, hold at the fast, extracted, SRAMs on
typical views (estimates).
