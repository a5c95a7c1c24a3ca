# Tarazed-SQE

Tarazed-SQE is the per-die submission-queue and copy-offload engine of a 128-die open-channel SSD
controller. It takes fetched host commands from 256 submission queues, binds each queue to a die,
holds host writes that collide with a copy in flight, and queues the commands in four identical
slices of 32 dies, which issue one die operation a cycle, reads first. A copy partition moves vector
copies between dies through two staged 16 KiB pages, checking a CRC-32 on every 4 KiB sector on the
way in and out. The top throttles programs on an on-die thermal sensor and is controlled over
AXI4-Lite. It is built in ASAP7 at 900 MHz as one top (`tarazed_sqe`) with four hardened slices
(`sqe_slice`), a hardened copy partition (`sqe_copy`), 18 SRAMs and the sensor macro (`tsense`).

![Routed top level, run signoff-12 at 2e10d0d](doc/images/tarazed_sqe_routed.png)

The routed top of run signoff-12 (`make picture`, without the M8 and M9 supply mesh): the four slices
in the north row, the copy partition south-east, and the top's logic, binding RAM and sensor (dark box,
against the copy partition's west edge) south-west.

**Status:** every level is signed off. One `make signoff` from a clean checkout at commit 2e10d0d (run
signoff-12) gave `SIGNOFF PASS` at `sqe_slice`, `sqe_copy` and `tarazed_sqe`, every own check passed,
and `signoff/pending` is empty. The top's static drop, the last open item, passes since its M8 mesh
carries one VDD and two VSS straps in each pitch (run record ir-3): the grid script had asked for a
bundle of three straps a rail, which the grid generator never drew. Since release 1.0 the slice and
router were changed for the requirement's 10-cycle bound (run records limits-2 and limits-3): the
scheduler now picks the READ last loaded into a bypass entry ahead of the read round robin, for at most
31 passes in a row, and every case of the run `limits` meets the bound (10 cycles at worst). The top's
flow keeps its clock tree as built while it repairs timing, so that the partitions' registers stay in
step with the top's (run record clocks-2). Flat timing across the levels passes (+34.8 ps at SS, +8.7 ps
hold at FF), and the top's own margins are +46.2 ps setup and +12.3 ps hold. Weaknesses that remain are
under Open items below.

## Targets and results

All figures come from one `make signoff` from a clean checkout at commit 2e10d0d, run signoff-12 (build
folder empty, sign-off runs with `--record`, the lock compared, figures in `runs/signoff.csv`, excerpts in
`runs/signoff/`). Every sign-off run gave the verdict below, every own check passed and `make signoff`
ended without error in 101 minutes. Release runs (`signoff run --release`, which allows nothing open)
at commit f9a1746 on that build gave `SIGNOFF PASS` at every level (`runs/signoff/release.txt`). The whole-die DRC ran beside it on the top stream of the same
commit's flow (run drc-whole-13): every rule of the deck ran, with markers of stock classes only. The
bound's row comes from run record limits-3 and from this run's `make limits`, at the same RTL.

| level | sign-off verdict | setup slack (SS) | hold slack (FF) | DRC | power (TT) | own drop |
|---|---|---|---|---|---|---|
| `sqe_slice` | **SIGNOFF PASS** (28 checks) | +7.7 ps | +8.7 ps | clean | 15.67 mW | 0.28% |
| `sqe_copy` | **SIGNOFF PASS** (28 checks) | +30.8 ps | +10.0 ps | clean | 58.31 mW | 0.75% |
| `tarazed_sqe` | **SIGNOFF PASS** (29 checks) | +46.2 ps | +12.3 ps | clean in the windows drawn; whole die stock classes only (run drc-whole-13) | 136.10 mW with partitions | see below |

| target (specification) | limit | measured | source | state |
|---|---|---|---|---|
| clock `clk`, setup at SS with 5% OCV and 33 ps uncertainty | 1.111 ns | every level meets it; flat top +34.8 ps (`cmd_valid` to the ingress skid buffer) | sign-off slack; `make flat-timing` | met |
| hold at SS and FF, 8 ps uncertainty | >= 0 | every level meets it; flat top +8.7 ps at FF | same | met |
| port budgets | as stated | constraints pass the sdc check at every level; the hand-off SDCs stand alone (18 of 18 sessions) | sign-off sdc; `make handoff` | met |
| command to die operation, idle die | <= 10 cycles | 9 in the workload, 10 in the run `merge`; in the run `limits` 10 (C3), 10 and 9 (C4), 9 (F7) | top bench, `make limits` (run limits-3) | met |
| copy in and out | 1,000 words a kcycle | 1,000 and 1,000 | top and copy benches | met |
| SLVT share | <= 35% of cells | 8.1% overall (top 5.7%, slice 9.1%, copy partition 7.5%) | `make targets` | met |
| idle standard-cell power at TT | <= 15% of full load | 14.4% (6.57 of 45.64 mW, all levels) | `make targets` (full and idle power runs of every level) | met, with little margin |
| utilization | slices 55%, copy partition 52%, within one point | 55.9% and 51.8% | sign-off placement; `make targets` | met |
| outlines | top 4:3 at most 123,500 um2, slices 2:3, copy partition 2:1 | 403.92 x 302.94 (122,363 um2), 88.40 x 131.49, 239.38 x 120.69 um | sign-off goals | met |
| channels between partitions | <= 12 um | 10 um between slices, 12 um to the copy partition | `make tarazed_sqe-route-check` | met |
| port edges and layers | command and AXI4-Lite west, channel ports east; partitions M1 to M5, top M1 to M7 | no port off its edge, no wire above its layer | same | met |
| static drop per rail | 3% in all, top at most 2% | sign-off drop of the top 1.62% VDD and 1.71% VSS; top at the partitions' pin landings at most 1.62% (u_copy VDD), sum with the partition's own at most 2.37%; top's own instances 1.24% | sign-off ir; `make targets` | met |
| sensor: halo, keep-off, clock zone, distance to the banks | 4 um, M1 to M5, 10 um, <= 40 um | free, blocked, no other clock, 28.4 um | `make tarazed_sqe-route-check`, `make sensor-measure` | met |
| sensor supply drop | <= 1% | 0.45% VDD, 0.24% VSS | `make targets` | met |
| scan chains | one clock each, about 1,500 flops at most | slices 4 x 1,467 and 1,466, copy partition 3 x 978 and 977, top 5 x 1,110 and 1,105, 199 and 22; every chain shifts intact | `make scan-shift` | met |
| known controls after reset | no control output unknown | none at any level; six random starts of the top pass | `make xcheck`, `make random-start` | met |
| coverage | 90% lines and branches | slice 100% and 99.5%, copy partition 99.4% and 99.6%, top 99.7% and 98.8% | sign-off coverage | met |
| mutants | 85% of 30, 70% of 20 control | slice 100% and 95%, copy partition 93% and 100%, top 97% and 100% | sign-off mutants | met |
| equivalence | layout netlist equal to the RTL | slice proves; copy partition proves with the reference's x free (runs eq-3) | `make <level>-equiv` | met |
| cells | slice 20,000, copy partition 22,000, top 12,000 own (planned) | synthesized 19,207, 11,842 and 24,279 | sign-off size; the specification's Sizes section | top about twice its plan |

## Open items

- **Drop model**: the sign-off drop analysis loads each hardened partition's whole current at one row of
  its M5 pins (run record ir-2), so the top's drop is largest at u_copy's row (1.71% VSS in run
  signoff-12). `make targets` also reads the top's drop where its stacks land on every partition's pins
  and adds the partition's own drop. Both pass.
- **DRC coverage**: the sign-off command runs the deck on a drawn fifth of the top's 10 um windows. The
  project runs the whole deck on the whole top stream in twelve parts by layer and rule side by side (`make
  drc-whole`, run record drc-whole-1), with the project's latch-up reach check in place of the deck's
  latch-up rule ACTIVE.LUP.1, which did not finish on the whole die in the deck's hierarchical mode nor
  in tiles. The reach check is stricter than that rule (every device within 30 um of its tap), so its
  pass is a pass of the rule. The parts of LIG, LISD, V0, V1 and M2, which did not finish in over two
  hours in run drc-whole-9, now run split by rule in 5 to 20 um tiles (run drc-whole-10). On the stream
  of run signoff-12 every part finished in under 46 minutes (run drc-whole-13): all 257 rules ran, 14
  with markers of stock classes only, none beyond them (the same on the stream of run signoff-11, run
  drc-whole-12).
- **Top clock tree** (run records clocks-1 and clocks-2): the tree builder clocked a port register of
  the top 96 ps late through a chain of single-load buffers, which the top's ECO stage now trims; and
  timing repair moved tree buffers so that three slices ran up to 82 ps behind the top's registers,
  which broke flat timing at the ports. The top's tree cells now stay locked while repair runs. The
  partitions are balanced on the tree stage's estimated wires. In run signoff-12 the partitions'
  registers sit 12 to 26 ps after the top's mean (copy partition 26 ps, slices 12 to 16 ps), and
  `axi_clk`'s registers 58 ps after `clk`'s (flat timing's listing). Flat setup margin is +34.8 ps
  (+8.2 ps in run signoff-11, where slices 2 and 3 sat 57 ps after the top's mean).
- **Case 5** (design review): reads of the same die and block as a write held at throttle level 2 wait
  behind it and can fill a hold queue.
- **Mutants**: in the release run of 1.0 the copy partition's control mutant 103 (`u_drain.busy`'s
  `access_valid` term stuck at 0) counted as a survivor because its proof did not finish in time, with
  another sign-off beside it. In runs signoff-6 and signoff-12 the proof showed it changes no output.
- **Mutants that no port shows**: in runs signoff-8 to signoff-12 the slice's only survivor is 96, which lowers
  `cpl_ready` in the cycle after the completion inlet stalls, even with its spare entry empty. Neither
  the specification nor the interface specification states how many completions the slice holds at `cpl`
  or in which cycle `cpl_ready` must be high, so every port sequence of the mutant obeys the valid and
  ready rules. The copy partition's survivors 14 and 15 change only what follows a drain CRC failure,
  which needs a fault inside a staging bank. The top's survivor 15 (the copy walker's count starting at 2)
  changes no decision, because an entry is present only while the true count is at least one.
- **Sensor power**: the drop analysis gives the sensor 2.0 mW, where its view states 1 mW; the drop
  figures are pessimistic by that much at the sensor.
- **Hand-off SDCs** are written by the timer, so the exceptions lose the committed files' comments; their
  reasons stay in `constraints/`.
- **Top's own size**: 24,467 cells against the plan of 12,000 (specification, Sizes).

The RTL was frozen at commit a2cf52f (specification, RTL freeze). The slice's choice at C5 has changed
four times since, each for a failing top bench run on the 10-cycle bound (run record bound-1, design
review C1, C2 and C9), the slice's memory port, scheduler and the router's merge once more for the
failing run `limits` (run record limits-2), and the slice's scheduler again for that run's last miss
(run record limits-3). No other RTL has changed. The partitions' assertions start once the top's reset
has reached them, by the top bench (run record gatesim-1).

## Building and testing

The test command is `make ci` (run by `.ci/run`). It runs the reference model's tests, the sign-off
command's lock, design, bench, coverage and mutants checks at every level side by side with the copy
partition's flow through global placement, its constraint, macro and supply checks and its equivalence
job, and the slice through placement; then an early sign-off of every level, the floorplan check on the
placed copy partition and on a bad floorplan that it must reject, the four-state checks of every level,
the own checks' bad-input cases, the scheduler's unit bench and the top bench's run `limits`. It took 17 minutes on 15 cores, beside
other runs.

| command | does |
|---|---|
| `make ci` | the CI checks above |
| `make <level>-synth`, `-floorplan`, `-place`, `-cts`, `-route`, `-eco`, `-final` | one stage of a level, saving `build/<level>/<n>_<stage>.odb` and `.def` |
| `make <level>-sim` | the level's bench in the simulator |
| `make <level>-equiv` | equivalence of a layout netlist with the RTL |
| `make tarazed_sqe-route-check`, `sqe_copy-floorplan-check` | floorplan, sensor and scan targets on a layout |
| `make handoff` | GDS, LEF, Liberty and SPEF per corner, netlist and stand-alone SDCs of every level and the sensor's views in `build/handoff`, each SDC read back with the hand-off views alone |
| `make signoff` | every level rebuilt, the sign-off command at every level (full and idle power), and the own checks |
| `make own-checks` | floorplan and sensor checks of the routed top, scan shift, four-state checks, random starts of the top's bench, cross-level targets, flat timing, each with its bad input, the run `limits`, the scheduler's unit bench and the whole-die DRC script's bad input |
| `make limits` | the top bench's run `limits` (design review C3, C4, F7); passes while each miss is listed in `signoff/pending` |
| `make fresh-limit`, `make fresh-limit-bad` | the scheduler's unit bench: the limit of 31 passes of the READ last loaded into a bypass entry, and the same bench failing a scheduler built with 30 |
| `make drc-whole` | the kit's DRC deck on the whole top stream in twelve parts by layer and rule side by side, each in the deck's hierarchical mode or flat in tiles, and the latch-up reach check in place of the deck's latch-up rule, by rule against the stock classes of the top's sign-off run; a rule that no part ran fails (over an hour; not in `make ci`) |
| `make latchup-reach` | the latch-up reach check alone on the top stream (`latchup-reach-bad`, its made-up failing layout, is in `make ci`) |
| `make model` | the protocol models (needs Debian's `rumur`; not in CI) |
| `make picture` | the layout picture above |

Levels are `sqe_slice`, `sqe_copy` and `tarazed_sqe`; the partitions come first, since the top reads
their views. A stage reruns when the content of its inputs changes. The layout's thread count is fixed per
level (`LAYOUT_THREADS_*`), and `THREADS` (default 4) is pinned for repeatable runs.

Tools the project needs: the `signoff` command, which is the project's sign-off (only `SIGNOFF PASS`
counts as signed off); the synthesis, place-and-route, simulation and equivalence tools named in
`tools/README.rst`; Verilator; OpenROAD (pictures); KLayout (stream merge); Python 3 with Debian's
pytest; rumur for `make model`.

## Repository

| folder | holds |
|---|---|
| `rtl/` | SystemVerilog, one module per file (`common`, `mem`, `slice`, `copy`, `top`) |
| `tb/` | benches per level, the slice scheduler's unit bench, and simulation models of the SRAMs and clock gate |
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
