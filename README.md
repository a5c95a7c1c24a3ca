# Tarazed-SQE

Tarazed-SQE is the per-die submission-queue and copy-offload engine of a 128-die open-channel SSD
controller. It takes fetched host commands from 256 submission queues, binds each queue to a die,
holds host writes that collide with a copy in flight, and queues the commands in four identical
slices of 32 dies, which issue one die operation a cycle, reads first. A copy partition moves vector
copies between dies through two staged 16 KiB pages, checking a CRC-32 on every 4 KiB sector on the
way in and out. The top throttles programs on an on-die thermal sensor and is controlled over
AXI4-Lite. It is built in ASAP7 at 900 MHz as one top (`tarazed_sqe`) with four hardened slices
(`sqe_slice`), a hardened copy partition (`sqe_copy`), 18 SRAMs and the sensor macro (`tsense`).

![Routed top level of release 1.4, run signoff-15](doc/images/tarazed_sqe_routed.png)

The routed top of release 1.4 from run signoff-15 (`make picture`, without the M8 and M9 supply mesh and
the fill): the four slices in the north row, the copy partition south-east, and the top's logic, binding
RAM and sensor (dark box, against the copy partition's west edge) south-west. Colours are OpenROAD's
layer colours: M1 blue, M2 red (the rails, seen in the empty rows south of the copy partition and between
the slices), M3 green, M4 yellow-green (the ports on the west and east edges), M5 pink and M6 cyan (the
top's wide routes between the slices and the copy partition). The partitions are drawn from their
abstracts, whose blockages over M1 to M5 give them their even salmon fill.

**Status:** every level of release 1.4 is signed off, and every own check passes. One `make signoff` from a
clean checkout at commit d1c8c61 (run signoff-15) rebuilt every level from the tree, gave `SIGNOFF PASS` at
`sqe_slice`, `sqe_copy` and `tarazed_sqe`, passed every own check, flat timing included (func SS setup
+36.3 ps, FF hold +10.4 ps), and ended with exit 0 in 96 minutes. `signoff/pending` is empty. Release runs
at commit 7ff7cc6 on that build, whose tree differs from d1c8c61 only in a make file's folder step, in
documents and in run records, gave `SIGNOFF PASS` at every level with the lock compared
(`runs/signoff/release.txt`). Release 1.4 repairs two faults of release
1.3 in one layout: a binding access handshaked beside another was answered past eight `axi_clk` cycles,
and now a binding write and a binding read are served side by side, each within seven cycles in the
bench (run record bind-2); and the top's clock tree clocked slices 2 and 3 and the copy partition 44 to
62 ps after the top's registers, which broke flat timing at SS by 14.7 ps, and now brings the top's
registers to the latest partition and every partition to them (clocks-3). Release 1.3 repaired seven
functional faults of release 1.2, each a case of a bench that fails on the RTL of release 1.2 (`make
faults-1.2`): binding writes take effect exactly at their `cmd_ready` bubble and merge their byte strobes
(run record bind-1); the throttle's level register is held at 1 while no code applies, the level table is
taken in row order, and at level 2 the grant also runs while C2 is held by a command that only a program's
issue can release (level-1); a copy's pages drain and are programmed in list order (drain-1); and the
slice's scheduler gives its fresh turn to every command kind, so that writes to idle, empty dies meet the
10-cycle bound (limits-4). Release 1.2's ECO and its patch stay in `eco/` and ran at commit 26a0969.
Weaknesses that remain are under Open items below.

## Releases

Tags do not travel with every copy of the repository, so the commits are named here.

| release | commit (tag) | judged by | what changed |
|---|---|---|---|
| 1.0 | 0e24801 (`v1.0`) | run signoff-7 at 77229a6 and the release runs | first release; the top failed the release bars on the drop row |
| 1.1 | f9a1746 (`v1.1`) | run signoff-12 (make signoff at 2e10d0d) and the release runs at f9a1746 on its build: `SIGNOFF PASS` at every level | the slice's scheduler and the router's merge for the 10-cycle bound (run records limits-2, limits-3), the top's clock tree kept through repair (clocks-2), two VSS straps a pitch in the top's M8 mesh (ir-3) |
| 1.2 | d4d9c88 (`v1.2`) | run signoff-13 (make signoff at d4d9c88) and the release runs at d4d9c88 on its build: `SIGNOFF PASS` at the partitions and the top of 1.2 | reads held at throttle level 2 run the level-1 grant, which removes case 5; an ECO of the top on the routed database of 1.1 (run record eco-1) |
| 1.3 | 4f94259 (`v1.3`) | run signoff-14 (make signoff at 3c9c07a) and the release runs at 4f94259 on its build: `SIGNOFF PASS` at every level | seven functional repairs in the top, the copy partition and the slice (run records bind-1, level-1, drain-1, limits-4), laid out again at every level |
| 1.4 | 7ff7cc6 (`v1.4`) | run signoff-15 (make signoff at d1c8c61) and the release runs at 7ff7cc6 on its build: `SIGNOFF PASS` at every level | binding write and read served side by side (run record bind-2), the top's tree balancing partitions and registers both ways (clocks-3), laid out again at every level |

## Targets and results

All figures come from one `make signoff` from a clean checkout at commit d1c8c61, run signoff-15 (build
folder empty, sign-off runs with `--record`, the lock compared, figures in `runs/signoff.csv`, excerpts in
`runs/signoff/`), unless a row names another run. Every sign-off run gave the verdict below, every own check
passed, and `make signoff` ended with exit 0 in 96 minutes.

| level | sign-off verdict | setup slack (SS) | hold slack (FF) | DRC | power (TT) | own drop |
|---|---|---|---|---|---|---|
| `sqe_slice` | **SIGNOFF PASS** (28 checks) | +3.4 ps | +5.2 ps | stock classes only | 15.60 mW | 0.51% |
| `sqe_copy` | **SIGNOFF PASS** (28 checks) | +20.7 ps | +12.6 ps | stock classes only | 58.28 mW | 0.66% |
| `tarazed_sqe` | **SIGNOFF PASS** (29 checks) | +24.0 ps | +11.3 ps | stock classes only in the 255 windows drawn and on the whole die (run drc-whole-15) | 135.40 mW with partitions | see below |

| target (specification) | limit | measured (release 1.4) | source | state |
|---|---|---|---|---|
| clock `clk`, setup at SS with 5% OCV and 33 ps uncertainty | 1.111 ns | every level meets it at sign-off; flat top +36.3 ps at SS (`cpi_valid` into the copy partition) | sign-off slack; `make flat-timing` | met |
| hold at SS and FF, 8 ps uncertainty | >= 0 | every level meets it; flat top +10.4 ps at FF | same | met |
| port budgets | as stated | constraints pass the sdc check at every level; the hand-off SDCs stand alone (18 of 18 sessions) | sign-off sdc; `make handoff` | met |
| command to die operation, idle die | <= 10 cycles | 9 in the workload, 10 in the run `merge`; in the run `limits` 10, 9, 9 and 9, and 10, 10 and 10 for writes to idle, empty dies after a level fall, at a grant and after a stall | top bench, `make limits` | met |
| C2 stop at level 2 | 3 x (32 x N + t_op) + 40 (41 for a write) cycles for a full hold queue; P x (32 x N + 2 x t_op) + 6 x (32 x N + t_op) + 41 for a copy | 224 (case 5), 287 (queue full of writes), 209 (RATE 0, bound 736), 271 (reads behind reads in the slice), 321 (write at a full queue, bound 2,177), 682 (COPY waiting for admission, P = 2, bound 6,137); at N = 16, t_op = 200 | top bench's run `case5` (`make case5`) | met |
| copy in and out | 1,000 words a kcycle | 1,000 and 1,000 | top and copy benches | met |
| SLVT share | <= 35% of cells | 6.5% overall (top 6.2%, slice 6.6%, copy partition 7.0%) | `make targets` | met |
| idle standard-cell power at TT | <= 15% of full load | 13.3% (5.96 of 44.92 mW, all levels) | `make targets` (full and idle power runs of every level) | met |
| utilization | slices 55%, copy partition 52%, within one point | 55.9% and 51.9% | sign-off placement; `make targets` | met |
| outlines | top 4:3 at most 123,500 um2, slices 2:3, copy partition 2:1 | 403.92 x 302.94 (122,363 um2), 88.40 x 131.49, 239.38 x 120.69 um | sign-off goals | met |
| channels between partitions | <= 12 um | 10 um between slices, 12 um to the copy partition | `make tarazed_sqe-route-check` | met |
| port edges and layers | command and AXI4-Lite west, channel ports east; partitions M1 to M5, top M1 to M7 | no port off its edge, no wire above its layer | same | met |
| static drop per rail | 3% in all, top at most 2% | sign-off drop of the top 1.71% (VSS); top at the partitions' pin landings at most 1.62% (u_copy VDD), sum with the partition's own at most 2.03%; top's own instances 1.50% | sign-off ir; `make targets` | met |
| sensor: halo, keep-off, clock zone, distance to the banks | 4 um, M1 to M5, 10 um, <= 40 um | free, blocked, no other clock, 28.4 um | `make tarazed_sqe-route-check`, `make sensor-measure` | met |
| sensor supply drop | <= 1% | 0.45% VDD, 0.23% VSS | `make targets` | met |
| scan chains | one clock each, about 1,500 flops at most | slices 5 x 1,467, copy partition 3 x 984 and 981, top 6 x 1,121, 211 and 22; every chain shifts intact | `make scan-shift` | met |
| known controls after reset | no control output unknown | none at any level; six random starts of the top pass | `make xcheck`, `make random-start` | met |
| coverage | 90% lines and branches | slice 100% and 99.5%, copy partition 99.4% and 99.6%, top 99.8% and 99.0% | sign-off coverage | met |
| mutants | 85% of 30, 70% of 20 control | slice 100% and 95%, copy partition 93% and 100%, top 97% and 100% | sign-off mutants | met |
| equivalence | layout netlist equal to the RTL | the sign-off's `equiv` and `rtl` pass at every level; the copy partition's `rtl` rests for 123 of its 13,348 compare points (the drain's CRC lanes, `u_drain.check_lanes`) on 20,000 random cycles and does not prove them | sign-off equiv and rtl | met, with that note |
| cells | slice 20,000, copy partition 22,000, top 12,000 own (planned) | synthesized 19,253, 11,992 and 24,453 (sign-off counts) | sign-off size; the specification's Sizes section | top about twice its plan |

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
  of run signoff-15 (release 1.4) every part finished in 6 to 61 minutes (run drc-whole-15): all 257 rules ran, 14 with markers of stock classes only, none beyond them, and the
  latch-up reach check found no device beyond 30 um of its tap. The parts take up to 10 GB each, and a
  try beside a top's sign-off and a CI run ran out of memory (run drc-whole-14a).
- **Top clock tree** (run records clocks-1, clocks-2 and clocks-3): the tree builder clocked a port
  register of the top 96 ps late through a chain of single-load buffers, which the top's ECO stage trims;
  timing repair moved tree buffers, so the top's tree cells stay locked while repair runs; and the tree
  builder reaches the far partitions' pins deep in the tree, so that they came out up to 62 ps after the
  top's registers. The top now delays its registers to the latest partition and brings every partition to
  them, on the tree stage's estimated wires and again on the extracted tree in the ECO stage (flat
  timing's listing at SS in run signoff-15: top 570 ps, slices 565, 559, 565 and 573 ps, copy partition
  575 ps). The top's clock latency is about 30 ps longer than before for it. The tree stage's own report
  times the output ports from a register 43 ps before the mean (-124 ps on `dop0_data` in the trial of
  clocks-3); routing and the ECO stage repair on the right reference, and sign-off reads +24.0 ps, but the
  cause of that register's choice was not traced.
- **Level 2 acts as level 1 while a READ or C2 is held**: programs then issue at the level-1 rate
  (specification, Reads held at level 2), so a workload that keeps reads held (reads of blocks just
  written, or of dies whose two read slots are busy), or that sends copies and writes while their hints
  are low, sees no more throttling at level 2 than at level 1 for that time. A READ that passes C2 while
  its slice's hold queue is full counts as held for that cycle.
- **The bound for a COPY waiting at C2** grows with the pages P that the copies in flight still have to
  program: about 121,000 cycles at 128 pages (N = 16, t_op = 200). The top bench measures P = 2 only
  (682 cycles in the run `case5`, bound 6,137), and its copy case exercises only the held-write cause
  of the wait, not too few hazard entries or list space. The bounds' constants rest on the
  specification's reasoning; the formal models leave timing out. The conditions of the bounds
  (`dop_ready` and `cmd_cpl_ready` high, no ERASE or READ of another die, no copy operation of the same
  die going first) stand as before.
- **Reads behind a write in the slice at level 2**: a READ that has entered the slice behind a PROGRAM
  of its die and block waits until the level falls, or until enough grants run for other held reads or a
  held C2. It does not stop C2 (the run `case5` and the formal models' one remaining exception).
- **The bench's level-2 check** allows a program at level 2 while a host READ is taken and not yet
  issued, while a write taken with `cmd_wr_ready` low has not issued, and while a copy has not issued
  its first read, which under traffic is nearly always; the runs `case5` and `throttle` check the rule
  directly.
- **Binding accesses**: a binding write whose queue has a command accepted before its bubble still in
  C0 behind a C2 stop is answered only once that command leaves C0, past the usual eight `axi_clk`
  cycles (interface specification, Registers). The worst response of the run `axi` (write 7, read 6
  cycles during a COPY's list beats, run record bind-2) assumes that C0 loads every other cycle during
  list beats; a stream that loads less often without stopping C2 was not built. The bench's pairs of a
  write and a read judge the words read back, not the die that each command used, and accept the old or
  the new word for a read of the entry handshaked after a partial write, as the interface allows. The
  reference model holds no read bubble and puts a partial write's two bubbles in adjacent cycles, where
  the RTL leaves one cycle between them. The formal models have no binding access. No bench case holds
  `bready` or `rready` low while a binding access of the same channel is handshaked, and the run `axi`
  counts each response from the access's own later handshake: the counting from a waiting response's
  handshake (interface specification, Where requests meet) is read from the register file's RTL, not
  simulated.
- **Copy drain order**: the second clause of `cpo_page_good` (a page whose drain began before the page
  just before it failed the drain's CRC check ends with 0) is never simulated, since no bench makes a
  page fail the drain's check. A page whose tag names no running copy, a protocol error of the channel
  side, can stall the fill if it arrives between a waiting page and the earlier page it waits for. After
  pages return out of list order, the next page can wait up to one page's drain with `cpi_ready` low.
- **Fresh pick for every command kind** (run record limits-4): the new top bench cases of writes to
  empty dies depend on phase (on the RTL of release 1.2 one of them fails in 1 of 42 rounds). The slice
  bench's case for a waiting ERASE among fresh writes separates the rule from its mutant only with the
  port taking an operation every other cycle, and judges the specification's bound of 1,023 operations
  where the design takes about 160. A PROGRAM or ERASE can still be passed without limit by a
  continuous stream of READs, as the specification's reads-first rule allows.
- **Mutants**: the copy partition's control mutant 103 (`u_drain.busy`'s `access_valid` term stuck at 0)
  counted as a survivor in the release runs of 1.0 and 1.3, each beside other sign-off runs, because its
  proof did not finish in time; in run signoff-15 and the copy partition's release run of 1.4 it was set
  aside by rule (it changes only a RAM's idle pins). The slice's control mutant 95 (a fresh PROGRAM or
  ERASE passing another die's write not counted against the limit of 31), a survivor of run signoff-14,
  is caught by the slice bench's run `r1` since release 1.3. The top's mutant 96 of the first draw on the
  RTL of release 1.4 (a binding write not waiting for a read whose bubble came earlier) survived once and
  is caught by the run `axi`'s read-back of the pairs (run record bind-2).
- **Mutants that no port shows**: the slice's survivor 97 (96 before release 1.3 added a mutant site)
  lowers `cpl_ready` in the cycle after the completion inlet stalls, even with its spare entry empty.
  Neither the specification nor the interface specification states how many completions the slice holds
  at `cpl` or in which cycle `cpl_ready` must be high, so every port sequence of the mutant obeys the
  valid and ready rules. The copy partition's survivors 14 and 15 change only what follows a drain CRC
  failure, which needs a fault inside a staging bank. The top's survivor 15 (the copy walker's count
  starting at 2) changes no decision, because an entry is present only while the true count is at least
  one.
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
(run record limits-3). Release 1.2 changed the top's router and throttle (run record eco-1). Release 1.3
changed the top's binding access and register file (run record bind-1), throttle and router (level-1),
the copy partition's drain (drain-1) and the slice's scheduler (limits-4), each for cases that fail on
the RTL of release 1.2 (`make faults-1.2`). Release 1.4 changed the top's binding access and register file
again (bind-2), for cases of the top bench's run `axi` that fail on the RTL of release 1.3. No other RTL
has changed in the tree. The partitions'
assertions start once the top's reset has reached them, by the top bench (run record gatesim-1).

## Building and testing

The test command is `make ci` (run by `.ci/run`). It runs the reference model's tests, the sign-off
command's lock, design, bench, coverage and mutants checks at every level side by side with the copy
partition's flow through global placement, its constraint, macro and supply checks and its equivalence
job, and the slice through placement; then an early sign-off of every level, the floorplan check on the
placed copy partition and on a bad floorplan that it must reject, the four-state checks of every level,
the own checks' bad-input cases, the scheduler's unit bench, the top bench's runs `limits` and `case5`,
and the cases added for release 1.3 on the RTL of release 1.2, where each must fail (`make faults-1.2`),
with that check's own bad input. It took 23 minutes on 15 cores from a clean clone with an empty HOME, beside a
sign-off run (commit d1c8c61).

| command | does |
|---|---|
| `make ci` | the CI checks above |
| `make <level>-synth`, `-floorplan`, `-place`, `-cts`, `-route`, `-eco`, `-final` | one stage of a level, saving `build/<level>/<n>_<stage>.odb` and `.def` |
| `make <level>-sim` | the level's bench in the simulator |
| `make <level>-equiv` | equivalence of a layout netlist with the RTL |
| `make tarazed_sqe-route-check`, `sqe_copy-floorplan-check` | floorplan, sensor and scan targets on a layout |
| `make handoff` | GDS, LEF, Liberty and SPEF per corner, netlist and stand-alone SDCs of every level and the sensor's views in `build/handoff`, each SDC read back with the hand-off views alone |
| `make signoff` | every level rebuilt, the sign-off command on each (full and idle power runs), the hand-off, and the own checks (`make own-checks`) |
| `make own-checks` | floorplan and sensor checks of the routed top, scan shift, four-state checks, random starts of the top's bench, cross-level targets, flat timing, each with its bad input, the runs `limits` and `case5`, the scheduler's unit bench and the whole-die DRC script's bad input |
| `make case5` | the top bench's run `case5` (reads held at throttle level 2, with its figures) |
| `make faults-1.2`, `faults-1.2-bad` | the cases added for release 1.3 on the RTL of release 1.2 (the tree's RTL with `tests/cases/release_1_2/rtl.patch` taken back), where each must fail with its message, and the same on the tree's own RTL, where the check must fail |
| `make limits` | the top bench's run `limits` (design review C3, C4, F7); passes while each miss is listed in `signoff/pending` |
| `make fresh-limit`, `make fresh-limit-bad` | the scheduler's unit bench: the limit of 31 passes of the command last loaded into a bypass entry, and the same bench failing a scheduler built with 30 |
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
| `eco/` | the patch and ECO of release 1.2, whose steps (`mk/eco.mk`, outside the build and CI) ran at commit 26a0969 |
| `tb/` | benches per level, the slice scheduler's unit bench, and simulation models of the SRAMs and clock gate |
| `model/` | Python reference model with its tests |
| `formal/` | Murphi models of the hazard, hold and copy-retire protocol |
| `constraints/` | SDC per level and mode |
| `flow/` | the flow library (`flow/lib`) and per-level setup, floorplan, clock and ECO-stage scripts |
| `tools/` | everything that names a tool, with versions |
| `views/tsense/` | the sensor's LEF, Liberty, netlist and model |
| `signoff/`, `designs/` | sign-off configurations, locked limits, design descriptions, open items |
| `scripts/` | the project's own checks and generators |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records and sign-off report excerpts |
