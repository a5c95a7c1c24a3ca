top-r1: routing trial of the top
================================

A routing trial (global route, then detailed route, four threads) of the top's clock tree database
checked what the floorplan promises before the flow library has a routing stage: that the sensor's
M6 pins are reached with M1 to M5 kept off the sensor and its halo, and that no clock other than
``sens_clk`` comes within 10 um of the sensor.

The first global route (top-r1a) ended with congestion at four places just west of the sensor::

    GRT-0096  M6  ...  Max H / Max V / Total Congestion  1 / 0 / 4
    Tightest area (114.0, 140.2) (116.3, 142.5) um: 119% of what detailed routing can fill
    bbox = (71.8200, 109.4400) - (72.3900, 110.0100)  srcs: net:clknet_leaf_1_sens_clk

Cause and fix
-------------

The clock zone is blocked for routing on every layer but a corridor on M6 that leads to the sensor's
pins. The power grid had put M5 straps and M5-to-M8 stacks into the zone before the blockages on M1
to M5 were made, and their M6 pads crossed the corridor's mouth. The M1 to M5 blockage now covers the
whole clock zone and comes before the grid, so the grid puts nothing there; the M6 and M7 blockages
come after the grid, which would otherwise leave out the sensor's own stacks.

=========  =========  ==============  =========  ==========  ===================
run        overflow   routed DRC      wire um    clock zone  sensor pins reached
=========  =========  ==============  =========  ==========  ===================
top-r1a    4 gcells   not run         591,306    not run     not run
top-r1     0          0 violations    512,604    clean       yes
=========  =========  ==============  =========  ==========  ===================

Of the wire, 191,532 um lie on M6 and 47,850 um on M7, over the partitions. Detailed routing took
46 s. The floorplan check on the routed DEF found no cell or wire of ``clk`` or ``axi_clk`` within
10 um of the sensor.

Unchecked: the trial ran on the clock database of top-c1a, with placeholder partitions and without
antenna repair, filler or parasitic extraction; it is not a flow stage and its database is not kept.
