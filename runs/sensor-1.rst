sensor-1: the sensor's surroundings on the routed top
=====================================================

``make sensor-measure`` (``scripts/sensor_measure.py``) measures what the integration notes promise
around ``u_tsense``: cells in the 4 um halo, wires on M1 to M5 over the sensor and its halo, other clock
nets within 10 um, the distance to the nearest staging bank and the drop at the supply pins. The floorplan
check (``make tarazed_sqe-route-check``) covers part of this from the floorplan's side, with the
blockages and u_bank0 alone. The measurement reuses its DEF and LEF readers and adds the wires themselves,
the whole clock trees of ``clk`` and ``axi_clk`` (through buffers and clock gates), the copy partition's
own clock tree from its DEF, and all eight banks.

The layouts were being rebuilt, so the run read copies in ``build/h-try``:

- the top of run top-v7 (``6_final.def``, commit a2cf52f);
- the copy partition of run route-7, as the sign-off run signoff-1 exported it (``layout/final.def``),
  which is the layout that top-v7 holds (238.09 x 119.07 um);
- the drop analysis of the top's sign-off run signoff-2 (``ir/VDD.voltage.csv`` and ``VSS.voltage.csv``).

::

    PASS  halo cells             0 instances within 4 um of the outline; nearest u_copy at 4.08 um
    PASS  keep-off wires         0 nets on M1-M5 over the sensor and its halo; nearest VSS on M5 at 7.86 um from the outline
    PASS  clock zone             0 nets of clk/axi_clk within 10 um; nearest _08087_ of clk at 10.13 um
    PASS  copy clock zone        0 of 840 nets of u_copy's clk tree within 10 um; nearest clknet_leaf_8__05000_ at 22.33 um
    PASS  bank distance          25.7 um from the centre to u_bank0's (at most 40); 8 banks from final.def, u_bank0 1.080 um from its west and 1.086 um from its north edge (settings 1.08 1.116)
    PASS  supply drop            VDD 0.94%, VSS 0.66% at the pins (at most 1.0%)
    sensor measure: PASS

The supply stacks that land on the sensor's M5 bars are its own supply and are not counted, within the
0.1 um around each bar that the sensor's LEF leaves open. The first version counted the copy partition's
staging bank as a clock cell at 5.16 um because the bank's outline is 1.08 um inside the partition's west
edge. Macros are now judged by the wires to their clock pins, as at the top, and u_bank0's pins face east.
A path element of a DEF that the reader does not understand fails the run. That guard found the copy
partition's tapered clock wires (``NEW M3 TAPER``) and its special wires written several to a line, which
the reader then missed, and both are read now.

The bad case (``make sensor-measure-bad``, ``tests/cases/sensor_bad``) places a buffer 1 um from the
sensor, routes a ``clk`` leaf over it on M2, runs the copy partition's ``clk`` on M2 along its west edge
4 um away, puts u_bank0 84.6 um off and gives VDD a drop of 1.43%. All six items fail, as they must.

Not checked here: wires on M6 and M7 over the sensor, which the rules allow, and the drop of the copy
partition's own grid near the sensor. The top's drop analysis sinks the partitions' current at one row of
their pins (listed open in the sign-off pending list), so the sensor's 0.94% rests on that model. The
bank offset from the copy partition's north edge is 1.086 um in route-7 against 1.116 um in the top's
settings. The distance uses the DEF's figure.
