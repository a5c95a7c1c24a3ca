# Tarazed-SQE

Tarazed-SQE is the per-die submission-queue and copy-offload engine of a 128-die open-channel SSD
controller. It takes fetched host commands from 256 submission queues, binds each queue to a die,
holds host writes that collide with a copy in flight, and queues the commands in four identical
slices of 32 dies, which issue one die operation a cycle, reads first. A copy partition moves vector
copies between dies through two staged 16 KiB pages, checking a CRC-32 on every 4 KiB sector on the
way in and out. The top throttles programs on an on-die thermal sensor and is controlled over
AXI4-Lite. It is built in ASAP7 at 900 MHz as one top (`tarazed_sqe`) with four hardened slices
(`sqe_slice`), a hardened copy partition (`sqe_copy`), 18 SRAMs and the sensor macro (`tsense`).

![Routed top level of release 1.2, run signoff-13](doc/images/tarazed_sqe_routed.png)

The routed top of release 1.2 from run signoff-13 (`make picture`, without the M8 and M9 supply mesh and
the fill): the four slices in the north row, the copy partition south-east, and the top's logic, binding
RAM and sensor (dark box, against the copy partition's west edge) south-west. Colours are OpenROAD's
layer colours: M1 blue, M2 red (the rails, seen in the empty rows south of the copy partition and between
the slices), M3 green, M4 yellow-green (the ports on the west and east edges), M5 pink and M6 cyan (the
top's wide routes between the slices and the copy partition). The partitions are drawn from their
abstracts, whose blockages over M1 to M5 give them their even salmon fill.

![Cells of the ECO of release 1.2](doc/images/tarazed_sqe_eco.png)

The 146 cells that the ECO of release 1.2 added (`make eco-picture`, cell outlines only, 110 x 35 um
south-west of the slices): the throttle's new count and grant logic west of the binding RAM, and the
held-read terms beside the router's hold queues.

**Status:** release 1.2 is signed off. One `make signoff` from a clean checkout at commit d4d9c88 (run
signoff-13) built release 1.1, then the ECO of release 1.2 on its routed top, and gave `SIGNOFF PASS` at
`sqe_slice`, `sqe_copy`, the top of release 1.2 (`tarazed_sqe_eco`, with its frozen check against the top
of 1.1) and the top of 1.1 (`tarazed_sqe`); every own check on the assembled top of 1.2 passed, and
`signoff/pending` is empty. Release 1.2 removes the second review's case 5: at throttle level 2, reads of
a block behind a write held for room no longer stop C2 until the level falls. While a READ is held, the
level-1 grant runs at level 2 (specification, section Reads held at level 2), and C2 stops for at most
3 x (32 x N + t_op) + 40 cycles. The top bench's run `case5` measures 224 cycles against the bound of
2,176 (N = 16, t_op = 200), and 31,225 on the RTL of release 1.1, where it fails. The change is an ECO
of the top alone (`eco/`, run record eco-1): the tree still holds and builds release 1.1, and the patch
`eco/release-1.2.patch` makes release 1.2 from a copy of it. Weaknesses that remain are under Open items
below.

## Releases

Tags do not travel with every copy of the repository, so the commits are named here.

| release | commit (tag) | judged by | what changed |
|---|---|---|---|
| 1.0 | 0e24801 (`v1.0`) | run signoff-7 at 77229a6 and the release runs | first release; the top failed the release bars on the drop row |
| 1.1 | f9a1746 (`v1.1`) | run signoff-12 (make signoff at 2e10d0d) and the release runs at f9a1746 on its build: `SIGNOFF PASS` at every level | the slice's scheduler and the router's merge for the 10-cycle bound (run records limits-2, limits-3), the top's clock tree kept through repair (clocks-2), two VSS straps a pitch in the top's M8 mesh (ir-3) |
| 1.2 | d4d9c88 (`v1.2`) | run signoff-13 (make signoff at d4d9c88) and the release runs at d4d9c88 on its build: `SIGNOFF PASS` at the partitions and the top of 1.2 | reads held at throttle level 2 run the level-1 grant, which removes case 5; an ECO of the top on the routed database of 1.1 (run record eco-1) |

## Targets and results

All figures come from one `make signoff` from a clean checkout at commit d4d9c88, run signoff-13 (build
folder empty, sign-off runs with `--record`, the lock compared, figures in `runs/signoff.csv`, excerpts in
`runs/signoff/`). It built release 1.1 and the ECO of release 1.2, and signed off the partitions, the top
of release 1.2 (`signoff/tarazed_sqe_eco.toml`) and the top of release 1.1. Every sign-off run gave the
verdict below, every own check on the assembled top of release 1.2 passed, and `make signoff` ended
without error in 168 minutes. Release runs (`signoff run --release`, which allows nothing open) at
commit d4d9c88 on that build gave `SIGNOFF PASS` at `sqe_slice`, `sqe_copy` and the top of release 1.2
(`runs/signoff/release.txt`). The bound's row comes from this run's `make limits` on the RTL of 1.2.

| level | sign-off verdict | setup slack (SS) | hold slack (FF) | DRC | power (TT) | own drop |
|---|---|---|---|---|---|---|
| `sqe_slice` | **SIGNOFF PASS** (28 checks) | +7.7 ps | +8.7 ps | clean | 15.67 mW | 0.28% |
| `sqe_copy` | **SIGNOFF PASS** (28 checks) | +30.8 ps | +10.0 ps | clean | 58.31 mW | 0.75% |
| `tarazed_sqe`, release 1.2 (ECO) | **SIGNOFF PASS** (30 checks, with frozen) | +45.4 ps | +12.5 ps | clean in the windows drawn; the ECO's window adds only stock markers (run record eco-1) | 136.11 mW with partitions | see below |
| `tarazed_sqe`, release 1.1 | **SIGNOFF PASS** (29 checks) | +46.2 ps | +12.3 ps | clean in the windows drawn; whole die stock classes only (run drc-whole-13) | 136.10 mW with partitions | |

| ECO of release 1.2 (goals of its sign-off) | estimate before the run | goal | measured |
|---|---|---|---|
| cells added | 146 | 146 to 160 | 146 |
| cells removed | 80 | 80 | 80 |
| cells resized, cells moved | 0 | 0 | 0, 0 |
| nets rerouted | 238 (nets whose pins change) | 238 to 357 | 327 |
| frozen: ports, pins, pin order, outline, placement, clock tree | kept | kept (80 removed cells excepted) | kept |
| equivalence with the resynthesized patched RTL; `rtl` with the patched RTL | | proved | proved |

| target (specification) | limit | measured (release 1.2) | source | state |
|---|---|---|---|---|
| clock `clk`, setup at SS with 5% OCV and 33 ps uncertainty | 1.111 ns | every level meets it; flat top +34.4 ps (`cmd_valid` to the ingress skid buffer) | sign-off slack; `make eco-flat-timing` | met |
| hold at SS and FF, 8 ps uncertainty | >= 0 | every level meets it; flat top +8.7 ps at FF | same | met |
| port budgets | as stated | constraints pass the sdc check at every level; the hand-off SDCs of 1.2 stand alone (18 of 18 sessions) | sign-off sdc; `make handoff` | met |
| command to die operation, idle die | <= 10 cycles | 9 in the workload, 10 in the run `merge`; in the run `limits` 10, 10, 9 and 9 | top bench, `make limits` on the RTL of 1.2 | met |
| C2 stop for held reads at level 2 (release 1.2) | 3 x (32 x N + t_op) + 40 cycles | 224 (case 5), 255 (queue full of writes), 209 (RATE 0, bound 736), 208 (reads behind reads in the slice); bound 2,176 at N = 16, t_op = 200 | top bench's run `case5` | met; 31,225 on the RTL of 1.1 |
| copy in and out | 1,000 words a kcycle | 1,000 and 1,000 | top and copy benches | met |
| SLVT share | <= 35% of cells | 8.1% overall (top 5.8%, slice 9.1%, copy partition 7.5%) | `make eco-targets` | met |
| idle standard-cell power at TT | <= 15% of full load | 14.4% (6.57 of 45.65 mW, all levels) | `make eco-targets` (full and idle power runs of every level) | met, with little margin |
| utilization | slices 55%, copy partition 52%, within one point | 55.9% and 51.8% | sign-off placement; `make eco-targets` | met |
| outlines | top 4:3 at most 123,500 um2, slices 2:3, copy partition 2:1 | 403.92 x 302.94 (122,363 um2), 88.40 x 131.49, 239.38 x 120.69 um | sign-off goals | met |
| channels between partitions | <= 12 um | 10 um between slices, 12 um to the copy partition | `make eco-route-check` | met |
| port edges and layers | command and AXI4-Lite west, channel ports east; partitions M1 to M5, top M1 to M7 | no port off its edge, no wire above its layer | same | met |
| static drop per rail | 3% in all, top at most 2% | sign-off drop of the top 1.71% (VSS); top at the partitions' pin landings at most 1.62% (u_copy VDD), sum with the partition's own at most 2.37%; top's own instances 1.24% | sign-off ir; `make eco-targets` | met |
| sensor: halo, keep-off, clock zone, distance to the banks | 4 um, M1 to M5, 10 um, <= 40 um | free, blocked, no other clock, 28.4 um | `make eco-route-check`, `make eco-sensor-measure` | met |
| sensor supply drop | <= 1% | 0.45% VDD, 0.24% VSS | `make eco-targets` | met |
| scan chains | one clock each, about 1,500 flops at most | slices 4 x 1,467 and 1,466, copy partition 3 x 978 and 977, top 5 x 1,110 and 1,105, 199 and 22; every chain shifts intact | `make eco-scan-shift` | met |
| known controls after reset | no control output unknown | none at any level; six random starts of the top pass | `make eco-rtl-checks` | met |
| coverage | 90% lines and branches | slice 100% and 99.5%, copy partition 99.4% and 99.6%, top 99.8% and 98.9% | sign-off coverage | met |
| mutants | 85% of 30, 70% of 20 control | slice 100% and 95%, copy partition 93% and 100%, top 97% and 100% | sign-off mutants | met |
| equivalence | layout netlist equal to the RTL | the sign-off's `equiv` and `rtl` pass at every level; the copy partition's `rtl` rests for 141 of its 13,282 compare points (the drain's CRC lanes, `u_drain.check_lanes`) on 64 random runs of 20,000 cycles and does not prove them; `make <level>-equiv` proves the slice and the copy partition with the reference's x free (runs eq-3) | sign-off equiv and rtl | met, with that note |
| cells | slice 20,000, copy partition 22,000, top 12,000 own (planned) | synthesized 19,207, 11,842 and 24,350 (sign-off counts) | sign-off size; the specification's Sizes section | top about twice its plan |

## Open items

- **Drop model**: the sign-off drop analysis loads each hardened partition's whole current at one row of
  its M5 pins (run record ir-2), so the top's drop is largest at u_copy's row (1.71% VSS in runs
  signoff-12 and signoff-13). `make targets` also reads the top's drop where its stacks land on every partition's pins
  and adds the partition's own drop. Both pass.
- **DRC coverage**: the sign-off command runs the deck on a drawn fifth of the top's 10 um windows. The
  project runs the whole deck on the whole top stream in twelve parts by layer and rule side by side (`make
  drc-whole`, run record drc-whole-1), with the project's latch-up reach check in place of the deck's
  latch-up rule ACTIVE.LUP.1, which did not finish on the whole die in the deck's hierarchical mode nor
  in tiles. The reach check is stricter than that rule (every device within 30 um of its tap), so its
  pass is a pass of the rule. The parts of LIG, LISD, V0, V1 and M2, which did not finish in over two
  hours in run drc-whole-9, now run split by rule in 5 to 20 um tiles (run drc-whole-10). On the stream
  of run signoff-12 (release 1.1; run signoff-13 rebuilt that top with the same flow and sign-off figures,
  its stream not compared byte by byte) every part finished in under 46 minutes (run drc-whole-13): all 257 rules ran, 14 with markers of stock classes only, none
  beyond them (the same on the stream of run signoff-11, run drc-whole-12).
- **Top clock tree** (run records clocks-1 and clocks-2): the tree builder clocked a port register of
  the top 96 ps late through a chain of single-load buffers, which the top's ECO stage now trims; and
  timing repair moved tree buffers so that three slices ran up to 82 ps behind the top's registers,
  which broke flat timing at the ports. The top's tree cells now stay locked while repair runs. The
  partitions are balanced on the tree stage's estimated wires. In run signoff-13 (release 1.2, whose
  tree is release 1.1's) the partitions' registers sit 12 to 26 ps after the top's mean (copy partition
  26 ps, slices 12 to 16 ps), and `axi_clk`'s registers 58 ps after `clk`'s (flat timing's listing).
  Flat setup margin is +34.4 ps (+34.8 ps for release 1.1 in run signoff-12, +8.2 ps in run signoff-11,
  where slices 2 and 3 sat 57 ps after the top's mean).
- **Level 2 with held reads** (release 1.2): while a READ is held, programs issue at level 2 at the
  level-1 rate, so a workload that keeps reads held (reads of blocks just written, or of dies whose two
  read slots are busy) sees level 2 act as level 1 (specification, Reads held at level 2). A READ that
  passes C2 while its slice's hold queue is full counts as held for that cycle.
- **Reads behind a write in the slice at level 2**: a READ that has entered the slice behind a PROGRAM
  of its die and block waits until the level falls, or until enough grants run for other held reads. It
  does not stop C2 (the run `case5` and the formal models' one remaining exception).
- **Waits for a copy at level 2** have no bound of their own: each program of the copy needs a grant. In
  the run `case5` a write held for a four-page copy left after 5,236 cycles. The bound on the C2 stop
  holds while `dop_ready` and `cmd_cpl_ready` are high and no ERASE or READ of another die, nor a copy
  operation of the same die, goes first; each of those adds its own time (specification).
- **The bench's level-2 check** allows a program at level 2 whenever a host READ is taken and not yet
  issued, which under traffic is nearly always; the run `case5` checks the rule directly. The run
  `throttle`'s check that a held program stays in its hold queue at level 2 now holds only because the
  die stays busy with reads.
- **DRC of release 1.2**: the whole-die deck (`make drc-whole`) ran on the stream of release 1.1 (run
  drc-whole-13), not on that of 1.2. Around the ECO's cells the deck's parts ran on a window of both
  streams (`make eco-drc-window`): six markers more, all of the stock class M4.S.5 (run record eco-1).
- **ECO**: the router rerouted 327 nets where the estimate counted 238 whose pins change (run record
  eco-1); the goal allows half the estimate again.
- **Mutants**: in the release run of 1.0 the copy partition's control mutant 103 (`u_drain.busy`'s
  `access_valid` term stuck at 0) counted as a survivor because its proof did not finish in time, with
  another sign-off beside it. In runs signoff-6, signoff-12 and signoff-13 the proof showed it changes no output.
- **Mutants that no port shows**: in runs signoff-8 to signoff-13 the slice's only survivor is 96, which lowers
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
- **Top's own size**: 24,333 synthesized cells in release 1.2 against the plan of 12,000 (specification,
  Sizes).

The RTL was frozen at commit a2cf52f (specification, RTL freeze). The slice's choice at C5 has changed
four times since, each for a failing top bench run on the 10-cycle bound (run record bound-1, design
review C1, C2 and C9), the slice's memory port, scheduler and the router's merge once more for the
failing run `limits` (run record limits-2), and the slice's scheduler again for that run's last miss
(run record limits-3). No other RTL has changed in the tree. Release 1.2 changes the top's router and
throttle through the ECO patch `eco/release-1.2.patch` only. The partitions' assertions start once the top's reset
has reached them, by the top bench (run record gatesim-1).

## Building and testing

The test command is `make ci` (run by `.ci/run`). It runs the reference model's tests, the sign-off
command's lock, design, bench, coverage and mutants checks at every level side by side with the copy
partition's flow through global placement, its constraint, macro and supply checks and its equivalence
job, and the slice through placement; then an early sign-off of every level, the floorplan check on the
placed copy partition and on a bad floorplan that it must reject, the four-state checks of every level,
the own checks' bad-input cases, the scheduler's unit bench, the top bench's run `limits`, and the top
bench's run `case5` on the RTL of release 1.2 (the patch applied to a copy of the tree) and on that of
release 1.1, where it must fail. It took 17 minutes on 15 cores, beside
other runs.

| command | does |
|---|---|
| `make ci` | the CI checks above |
| `make <level>-synth`, `-floorplan`, `-place`, `-cts`, `-route`, `-eco`, `-final` | one stage of a level, saving `build/<level>/<n>_<stage>.odb` and `.def` |
| `make <level>-sim` | the level's bench in the simulator |
| `make <level>-equiv` | equivalence of a layout netlist with the RTL |
| `make tarazed_sqe-route-check`, `sqe_copy-floorplan-check` | floorplan, sensor and scan targets on a layout |
| `make handoff` | GDS, LEF, Liberty and SPEF per corner, netlist and stand-alone SDCs of every level of release 1.2 and the sensor's views in `build/handoff`, each SDC read back with the hand-off views alone |
| `make signoff` | every level of release 1.1 rebuilt, the ECO of release 1.2, the sign-off command on the partitions, the top of 1.2 (`signoff/tarazed_sqe_eco.toml`) and the top of 1.1 (full and idle power runs), the hand-off of 1.2, and the own checks on the assembled top of 1.2 (`make release-checks`) |
| `make eco`, `eco-estimate`, `eco-signoff`, `eco-own-checks` | the ECO of release 1.2 and its checks (`eco/README.rst`) |
| `make eco-case5`, `eco-case5-frozen` | the top bench's run `case5` on the RTL of release 1.2, and on that of 1.1, where it must fail |
| `make own-checks` | on the top of release 1.1: floorplan and sensor checks of the routed top, scan shift, four-state checks, random starts of the top's bench, cross-level targets, flat timing, each with its bad input, the run `limits`, the scheduler's unit bench and the whole-die DRC script's bad input |
| `make limits` | the top bench's run `limits` (design review C3, C4, F7); passes while each miss is listed in `signoff/pending` |
| `make fresh-limit`, `make fresh-limit-bad` | the scheduler's unit bench: the limit of 31 passes of the READ last loaded into a bypass entry, and the same bench failing a scheduler built with 30 |
| `make drc-whole` | the kit's DRC deck on the whole top stream in twelve parts by layer and rule side by side, each in the deck's hierarchical mode or flat in tiles, and the latch-up reach check in place of the deck's latch-up rule, by rule against the stock classes of the top's sign-off run; a rule that no part ran fails (over an hour; not in `make ci`) |
| `make latchup-reach` | the latch-up reach check alone on the top stream (`latchup-reach-bad`, its made-up failing layout, is in `make ci`) |
| `make model` | the protocol models (needs Debian's `rumur`; not in CI) |
| `make picture`, `eco-picture` | the layout pictures above |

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
| `eco/` | the RTL and bench patch of release 1.2 and its ECO's description |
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
