# Tarazed-SQE

Tarazed-SQE is the per-die submission-queue and copy-offload engine of a 128-die open-channel SSD
controller. It takes fetched host commands from 256 submission queues, binds each queue to a die,
holds host writes that collide with a copy in flight, and queues the commands in four identical
slices of 32 dies, which issue one die operation a cycle, reads first. A copy partition moves vector
copies between dies through two staged 16 KiB pages, checking a CRC-32 on every 4 KiB sector on the
way in and out. The top throttles programs on an on-die thermal sensor and is controlled over
AXI4-Lite. It is built in ASAP7 at 900 MHz as one top (`tarazed_sqe`) with four hardened slices
(`sqe_slice`), a hardened copy partition (`sqe_copy`), 18 SRAMs and the sensor macro (`tsense`).

![Routed top level, run top-v7](doc/images/tarazed_sqe_routed.png)

The routed top of run top-v7 (`make picture`, without the M8 and M9 supply mesh): the four slices in
the north row, the copy partition south-east, and the top's logic, binding RAM and sensor (dark box,
against the copy partition's west edge) south-west.

**Status:** both partitions are signed off (`SIGNOFF PASS`); the top is not, with its DRC and gate
simulation failing and its drop analysis open (see Open items and `signoff/pending`).

## Targets and results

All figures are from commit a2cf52f unless a row names another run. The partitions' sign-off runs
(signoff-1) were made on the layouts of run route-7, whose RTL and constraints are unchanged since; the top's
(signoff-2) on the layout of run top-v7. Excerpts of each run are in `runs/signoff/`.

| level | sign-off verdict | setup slack (SS) | hold slack (SS, FF) | DRC | power (TT) | own drop |
|---|---|---|---|---|---|---|
| `sqe_slice` | **SIGNOFF PASS** (28 checks) | +12.4 ps | +10.2 ps | 0 | 15.49 mW | 0.25% |
| `sqe_copy` | **SIGNOFF PASS** (28 checks) | +13.7 ps | +10.5 ps | 0 | 58.34 mW | 0.74% |
| `tarazed_sqe` | SIGNOFF FAIL (26 checks pass; gatesim and drc fail, ir open) | +36.9 ps | +11.1 ps | 622 markers (open) | 135.4 mW with partitions | see below |

| target (specification) | limit | measured | source | state |
|---|---|---|---|---|
| clock `clk`, setup at SS with 5% OCV and 33 ps uncertainty | 1.111 ns | every level meets it; flat top +18.6 ps | sign-off slack; `make flat-timing` | met |
| hold at SS and FF, 8 ps uncertainty | >= 0 | every level meets it; flat top +10.2 ps at FF | same | met |
| port budgets (command 500 ps, die operation and completion 555 ps, copy data 445 ps, AXI4-Lite 1,000 ps) | as stated | constraints pass the sdc check at every level | sign-off sdc | met |
| command to die operation, idle die | <= 10 cycles | 9 in the workload, 10 at worst in the release burst | top bench (workload, copies) | met |
| copy in and out | 1,000 words a kcycle | 1,000 and 1,000 | top and copy benches | met |
| SLVT share | <= 35% of cells | 4.9% overall (top 3.7%, slice 4.7%, copy partition 8.0%) | `make targets` | met |
| idle standard-cell power at TT | <= 15% of full load | 14.2% (6.40 of 44.97 mW, all levels) | `make targets` (full and idle power runs of every level) | met, with little margin |
| utilization | slices 55%, copy partition 52% | 53.0% and 53.1% | sign-off placement | within 3 points; outlines for the next layout derived in the specification |
| channels between partitions | <= 12 um | 10.1, 10.1, 9.7 um between slices, 12.0 um to the copy partition | `make tarazed_sqe-route-check` | met |
| outlines | top 4:3, slices 2:3, copy partition 2:1 | 409.1 x 307.0, 89.7 x 134.5, 238.1 x 119.1 um | same | met |
| port edges and layers | command and AXI4-Lite west, channel ports east; partitions M1 to M5, top M1 to M7 | no port off its edge, no wire above its layer | same | met |
| static drop per rail | 3% in all: top 2%, partition 1% | top's own instances 1.32%, partitions 0.25% and 0.74%, sum 2.06% | `make targets`; sign-off ir of the top is listed open (see below) | met by the own check |
| sensor: halo, keep-off, clock zone, distance to the banks | 4 um, M1 to M5, 10 um, <= 40 um | free, blocked, no other clock, 25.7 um | `make tarazed_sqe-route-check` | met |
| sensor supply drop | <= 1% | 0.94% VDD, 0.66% VSS | `make targets` | met |
| scan chains | one clock each, about 1,500 flops at most | slices 5 x 1,465, copy partition 4 x 978, top 6 x 1,107, 199 and 22; every chain shifts intact | `make scan-shift` | met |
| known controls after reset | no control output unknown | none at any level | `make xcheck` | met |
| coverage | 90% lines and branches | slice 100% and 99.5%, copy partition 99.4% and 99.6%, top 99.7% and 98.8% | sign-off coverage | met |
| mutants | 85% of 30, 70% of 20 control | slice 87% and 95%, copy partition 93% and 100%, top 90% and 95% | sign-off mutants | met |
| cells (estimate) | slice 20,000, copy partition 22,000, top 12,000 own | synthesized 18,366, 11,842 and 25,154 (8 hazard entries) | sign-off size; run size-2 for 8 against 16 entries | top about twice its estimate |

## Open items

- **Top DRC** (signoff-2): 569 M6.W.2 and 53 V7.M7.EN.1 markers in the 255 of 1,271 windows that the
  deck ran, all at the M5-to-M8 via stacks of the top's grid under its 1.6 um M8 straps, whose M6 pads are
  1.6 um tall against a 0.64 um maximum. The stacks need fewer cut rows or splitting, and the drop measured
  again afterwards (the sensor's pins are at 0.94% of their 1% limit).
- **Top gate simulation**: at the top the partitions run as their RTL, and their assertions fire at the first
  two clock edges of every random start, before the top's reset synchronizer (random too) has brought
  their reset low. Each partition's own gate simulation passes. The assertions should judge only after a
  reset has been seen.
- **Top static drop** (`tool:` row): the sign-off drop analysis sinks each hardened partition's whole current
  at one row of its M5 pins across the block's centre, which reads 3.90% (VDD) and 2.66% (VSS) at those
  rows. The project's `make targets` stands in: 1.32% at the top's own instances, plus the worst partition's
  own 0.74%, is 2.06% of the 3% budget.
- **Copy partition equivalence job**: the equivalence tool gives no answer on the placed copy partition
  (runs eq-2); the sign-off command's own equiv and rtl checks pass on it.
- **Top's own size**: 25,225 cells against the estimate of 12,000 (run size-2), with the hazard table at 8
  entries, the smallest the range allows.
- **Utilization**: the partitions route at 53.0% (slices, target 55%) and 53.1% (copy partition, target
  52%). The outlines at the targets are derived in the specification for the next layout.
- **Known limit** (design review, case 5): reads of the same die and block as a write held at throttle
  level 2 wait behind it and can fill a hold queue.
- **Mutants that no port shows**: in the copy partition two survivors change only what follows a drain CRC
  failure, which needs a fault inside a staging bank; at the top a partition clock gate stuck on changes
  only power.

All open sign-off items stand in `signoff/pending` with their reasons. RTL freeze is declared at commit
a2cf52f (specification, RTL freeze); the first change after it that a report asks for is the assertions'
reset condition above.

## Building and testing

The test command is `make ci` (run by `.ci/run`). It runs the reference model's tests, the sign-off
command's lock, design, bench, coverage and mutants checks at every level side by side with the copy
partition's flow through global placement, its constraint, macro and supply checks and its equivalence
job, and the slice through placement; then an early sign-off of every level, the floorplan check on the
placed copy partition and on a bad floorplan that it must reject, the four-state checks of every level,
and the own checks' bad-input cases. It took 15 minutes on 15 cores.

| command | does |
|---|---|
| `make ci` | the CI checks above |
| `make <level>-synth`, `-floorplan`, `-place`, `-cts`, `-route`, `-eco`, `-final` | one stage of a level, saving `build/<level>/<n>_<stage>.odb` and `.def` |
| `make <level>-sim` | the level's bench in the simulator |
| `make <level>-equiv` | equivalence of a layout netlist with the RTL |
| `make tarazed_sqe-route-check`, `sqe_copy-floorplan-check` | floorplan, sensor and scan targets on a layout |
| `make handoff` | GDS, LEF, Liberty and SPEF per corner, netlist and SDCs of every level in `build/handoff` |
| `make signoff` | every level rebuilt, the sign-off command at every level (full and idle power), and the own checks |
| `make own-checks` | floorplan and sensor check of the routed top, scan shift, four-state checks, cross-level targets, flat timing, each with its bad input |
| `make model` | the protocol models (needs Debian's `rumur`; not in CI) |
| `make picture` | the layout picture above |

Levels are `sqe_slice`, `sqe_copy` and `tarazed_sqe`; the partitions come first, since the top reads
their views. A stage reruns when the content of its inputs changes. `THREADS` (default 4) is pinned for
repeatable runs.

Tools the project needs: the `signoff` command, which is the project's sign-off (only `SIGNOFF PASS`
counts as signed off); the synthesis, place-and-route, simulation and equivalence tools named in
`tools/README.rst`; Verilator; OpenROAD (pictures); KLayout (stream merge); Python 3 with Debian's
pytest; rumur for `make model`.

## Repository

| folder | holds |
|---|---|
| `rtl/` | SystemVerilog, one module per file (`common`, `mem`, `slice`, `copy`, `top`) |
| `tb/` | benches per level and simulation models of the SRAMs and clock gate |
| `model/` | Python reference model with its tests |
| `formal/` | Murphi models of the hazard, hold and copy-retire protocol |
| `constraints/` | SDC per level and mode |
| `flow/` | the flow library (`flow/lib`) and per-level setup, floorplan, clock and ECO scripts |
| `tools/` | everything that names a tool, with versions |
| `views/tsense/` | the sensor's LEF, Liberty, netlist and model |
| `signoff/`, `designs/` | sign-off configurations, locked limits, design descriptions, open items |
| `scripts/` | the project's own checks and generators |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records and sign-off report excerpts |
