# Salina-RB

Salina-RB is the calorimeter-seeded road builder of a Level-2 tracking trigger ASIC. One instance serves one
calorimeter trigger sector: it takes the sector's clusters, keeps the 16 with the highest E_T together with the
clusters that its east and west neighbours share across the sector edges, and returns for every event one 128-bit
module mask per silicon layer, plus a retire word once the layer readouts have answered. It is hardened as one flat
macro in IHP SG13G2 at 140 MHz, and the chip abuts four instances in an east-west row.

This build serves four layers (`NUM_LAYERS` = 4, the accepted size nearest the planned cell count) with two table
SRAMs and four geometry SRAMs. **Release 1.1 (commit `5e964e2`) passed sign-off.** Run r11 built it in one
`make signoff` from a fresh clone of that commit with an empty `build/`: every stage from synthesis to the hand-off
views, SIGNOFF PASS (28 checks, with the kit's extra DRC rules) and every own check passed in that invocation, and
`signoff run signoff/salina_rb.toml --release` on the same database gave SIGNOFF PASS (29 checks, nothing open).
Release 1.0 is commit `b66e124` (run r10). The release note is `doc/release.rst`, and the chip team's guide is
`doc/integration.rst`.

**Release 1.2 is the ECO of clean run r13 (commit `cd377ec`), with three size goals open.** It adds the
register `LAYER_DISABLE`, which takes a layer whose readout is out of service out of the event flow, as a
functional ECO on release 1.1's routed database: the RTL, model, testbench and flow of release 1.1 stay as they
are, and `eco/layer_disable.patch` is applied to a copy under `build/eco/` (specification, *Release 1.2 ECO*). Run
r13 rebuilt release 1.1 (SIGNOFF PASS, byte-identical database) and the ECO in one `make signoff` from an empty
`build/`; the ECO level gave SIGNOFF OPEN: every check passed but the goals on cells added (4,438 of 4,000), cells
moved (88 of none) and nets rerouted (56,520 of 7,000), which stand in `signoff/pending` with their attempts, and
every own check passed. `--release` on the ECO's database fails on those three goals alone, since a release admits
no open item.

![routed layout](doc/routed.png)

## Targets and results

Figures come from run r11 at commit `5e964e2` (record `runs/r11-release-1.1.rst`; `runs/signoff.csv` holds its
`--record` figures), every one from that one invocation, own checks included. Release 1.0's figures are in
`runs/r10-signoff.rst`.

| target | required | measured | run |
|---|---|---|---|
| throughput, `bench_throughput_pct` | at least 100 | 100.00 | r11 `bench` (`+test=workload`) |
| share latency, `bench_share_latency_cycles` | at most 4 | 3 | r11 `bench` |
| request latency, `bench_request_latency_cycles` | at most 30 | 29 | r11 `bench` |
| setup, routed, functional, slow / typical / fast | met | +0.050 / +1.600 / +2.308 ns | r11 `slack` |
| hold, routed, functional, slow / typical / fast | met | +0.074 / +0.035 / +0.021 ns | r11 `slack` |
| scan shift, setup / hold at the slow and fast corners | met | +7.215 / +0.168 ns slow, +8.934 / +0.021 ns fast | r11 `slack` |
| clock insertion, skew over both clocks | 2.7 ns, 0.6 ns | 2.280 ns, 0.347 ns routed and extracted | `scripts/clock_tree` on r11 |
| clock slew, port skew | 150 ps at typical, 0.5 ns | 76 ps, 0.215 ns | r11 `clocks` |
| outline, utilization | 1.5:1, 53%, die at most 3,710,000 um2 | core 1,552.32 x 2,328.48 um, die 1,572.48 x 2,358.72 um (3,709,040 um2, 1.500); 51.22% routed | floorplan, r11 `goals`, `scripts/utilization` on r11 |
| workload power | at most 156.0 mW (release 1.1 goal) | 120.47 mW at the typical corner (159.04 mW in release 1.0) | r11 `power` |
| idle standard-cell power | at most 15% of load | 6.93% (7.50 of 108.28 mW, typical corner) | `scripts/idle_power` on r11 |
| static IR drop | within 2% per rail | 0.109% (VDD), 0.087% (VSS) | r11 `ir` |
| DRC, LVS | clean | DRC clean (density not checked); LVS clean, 235,090 instances | r11 `drc`, `lvs` |
| routing, antennas | clean | 0 router violations, 0 opens, 0 shorts; 0 antenna nets | r11 `routing`, `antenna` |
| slew and capacitance | Liberty limits | 0 pins over | r11 `electrical` |
| port buffers | every port buffered | every port, scan ports included | r11 `electrical` |
| pair check from the views | within 50 ps of flat | setup / hold 19 / 19 ps slow, 14 / 18 ps typical, 12 / 14 ps fast | `make pair-check` on r11 |
| row of four from the views | no negative slack | links +1.339 / +0.643 ns slow; worst port +0.355 ns setup (`clu_valid`, slow), +0.029 ns hold (`clu_tag[1]`, fast) | `make row-timing` on r11 |
| abutment seam | no DRC marker, only share twins touch | 0 markers of the main and extra decks in the seam zone; 112 touching pairs, each a share pin and its twin | `make seam-check` on r11 |
| views SDC against sign-off's budgets | within 1 ps | 0.000 ps at all 638 timed ports, both modes, three corners | `make view-budgets` on r11 |
| scan shift | 8 chains at 50 MHz | 8 chains, 11,122 scan flops, one lockup latch, flush passes on the final netlist | `make scan-flush` on r11 |
| four-state after reset | no unknown control output | passes on RTL, synthesis and final netlists | `make fourstate`, `make fourstate-netlists` on r11 |
| equivalence, final netlist against synthesis and RTL | proved | proved; 6 of 35,188 RTL compare points rest on 20,000 random cycles | r11 `equiv`, `rtl` |
| gate-level bench from random starts | pass | pass | r11 `gatesim` |
| coverage, mutants | 90% lines and branches, 85% / 70% | 98.8% / 98.5%; 28 of 30 (93.3%), 20 of 20; 19 and 20 survive and are proved port-equivalent from a free power-up state (19 once the power-up reset has passed the synchronizers) | r11 `coverage`, `mutants`; `make formal-mutants` (record x3) |
| cell count | about 32,000 planned, ceiling 64,000 | 57,785 after synthesis (52,697 logic cells), as in release 1.0; the specification's size is this measurement | r11 `size` |

### Release 1.2 (clean run r13)

These figures come from run r13: one `make signoff` in a fresh clone of `cd377ec` with an empty `build/`, which
rebuilt release 1.1's database, ran the ECO on it and signed off both levels with `--record` (record
`runs/r13-release-1.2.rst`; `runs/signoff.csv` holds both levels' figures). Release 1.2 is the ECO's database,
`build/eco/flow/final.odb`, and its views in `build/eco/views/`. Later commits change `eco/` only by the option
`ECO_RELEASED_SIZES=in_place`, which is off by default: at `ce4ef3d` the import wrote an `import.odb` byte-identical
to r13's, and `eco/round.tcl` an `eco.odb` byte-identical to the released round's on the same route (record e12); no
whole run has been made at a later commit.

| target | required | measured | run |
|---|---|---|---|
| release 1.1's level | SIGNOFF PASS | SIGNOFF PASS, 28 checks; final database byte-identical to r11's; figures as r11's | r13 `signoff/salina_rb.toml --record` |
| ECO level | SIGNOFF PASS | SIGNOFF OPEN: 28 checks pass (drc, lvs, equiv, rtl, frozen 6 of 6, slack, power, mutants, coverage, gatesim and the rest); open only the three size goals in `signoff/pending` | r13 `signoff/salina_rb_eco.toml --record` |
| ECO level, release bars | nothing open | SIGNOFF FAIL: 29 checks pass (record 25 of 25 against r13's figures, drc without the kit's extra rules); goals fail, since a release admits no pending item | `signoff run signoff/salina_rb_eco.toml --release` on r13 |
| workload with one readout silent and its layer disabled | throughput 100%, share 4, request 30 cycles | 100.00%, 3, 30 (layer 0 silent, the worst case) | r13 ECO `bench` (`+test=answers`) |
| the same workload on release 1.1's RTL, readout silent, nothing disabled | figure before | 39.94%, share 659, request 739 cycles | `make eco-silent-before` (record e11) |
| workload run, `LAYER_DISABLE` at 0 | as release 1.1 | 100.00%, 3, 29 | r13 ECO `bench` |
| setup, functional, slow / typical / fast | met | +0.044 / +1.496 / +2.199 ns (release 1.1: +0.050 / +1.600 / +2.308) | r13 ECO `slack` |
| hold, functional, slow / typical / fast | met | +0.104 / +0.060 / +0.036 ns (+0.074 / +0.035 / +0.021) | r13 ECO `slack` |
| scan shift, setup / hold, slow / typical / fast | met | +7.084 / +0.183, +8.397 / +0.081, +8.905 / +0.035 ns | r13 ECO `slack` |
| worst path through new logic | met | setup +0.044 ns slow, `head[0]` to `ret_status[3]`; hold +0.154 ns fast, a scan link of a new flop | `make eco-paths` on r13 |
| patch size | specification, *Release 1.2 ECO* | 24 flops; 4,438 cells added (at most 4,000, pending), 3,022 removed (3,100), 182 resized (1,700), 88 released cells moved (none, pending), 56,520 nets rerouted (7,000, pending) | r13 ECO `frozen` |
| frozen | ports, pins, pin order, outline, clock tree | 0 changes each; the 24 new flops are the tree's listed exception | r13 ECO `frozen` |
| clock insertion, skew | 2.7 ns, 0.6 ns | 2.314 ns, 0.352 ns | `scripts/clock_tree` in r13 |
| utilization | within 2 points of 53% | 51.82% | `scripts/utilization` in r13 |
| workload power, idle standard-cell power | 156.0 mW; 15% | 121.07 mW (120.47); 6.92%, 7.531 of 108.877 mW | r13 ECO `power`, `scripts/idle_power` |
| LEF, share-port pin order | unchanged from release 1.1 | byte-identical | `make eco-views-unchanged` in r13 |
| scan flush, four-state, pair check, views budgets, row timing, seam check | pass | all pass; 8 chains, 11,146 scan flops; pair check within 31 ps of flat (limit 50 ps) | `make eco-checks` in r13 |
| coverage, mutants | 90%, 85% / 70% | pass (survivors 19 and 20, as in release 1.1) | r13 ECO `coverage`, `mutants` |

The chip team replaces the netlist, the three Liberty models with their minimum-delay views, the SPEF, the views
SDC and the GDS with release 1.2's; the LEF, the share-port pin order, the outline, the pins and the supply straps
are release 1.1's (`doc/release.rst`, `doc/integration.rst` for `LAYER_DISABLE`).

## Status

Closed:
- release 1.2's plan: `LAYER_DISABLE` in the interface with every same-edge case, and the ECO section of the
  specification with its size and targets; a review that had no part in it found eleven faults (L1 to L11 in the
  design review), three of them wrong function, all fixed before the patch was written, each with the run that
  fails on a copy without its fix;
- release 1.2's patch and testbench: the ECO level passes lock, design, bench, coverage, mutants and `--early`;
  the silent-readout workload runs at 100% with the layer disabled, against 39.94% on release 1.1;
- the ECO's import stage (`eco/import.tcl`, `eco/cones.py`): it proves which of the 2,227 restructured endpoints
  changed function (636), copies only those cones into release 1.1's routed database, hangs the 24 new scan flops
  on leaves of their own gate branches, stitches them into the nearest chain links, places the new cells with the
  global placer around the locked released cells, builds the logic behind the late input `ret_ready` once for
  each endpoint at its register, and repairs the placed design before routing (records e5, e7, e11);
  a sign-off frozen, equiv, structure and crossings run on an earlier import passed, and so did the scan flush of
  its netlist;
- the ECO's full route: on the repaired import the detailed router is clean after five iterations, as release
  1.1's route stage was after four (record e8);
- the full flow from RTL to GDS and hand-off views in one `make`, with scan stitching and a lockup latch, a placed
  clock trunk with gate copies per tile, register buffers at mixed taps, sized leaf buffers and branch balancing,
  global and detailed route with antenna rounds, an ECO stage in check-and-mend rounds, fill and GDS; the own
  checks, each seen failing on a bad input (`make bad-inputs`);
- sign-off of release 1.1: one `make signoff` from an empty `build/` (r11) gave SIGNOFF PASS (28 checks) with every own
  check passing on the same database, and `--release` gave SIGNOFF PASS (29 checks); no row of `signoff/pending` names release 1.1's level;
- clock power and insertion margin (release 1.1, record r11): workload power 120.47 mW against 159.04 mW and the
  goal of 156.0 mW, idle power 7.50 mW against 12.96 mW, insertion 2.280 ns against 2.626 ns with the skew at
  0.347 ns, and 280 balancing buffers against 1,747. Records p11 and r11 give the power by clock network stage and
  by unit before and after, and the clocking section of the specification derives the balancing lead;
- the changed clock plan was reviewed by working hold at the fast corner, the share ports' twins, the SRAM clock
  pins and scan shift through it; its four faults (K1 to K4 in the design review) were fixed before r11;
- the stages from the clock tree onwards, the ECO, sign-off and the views time with one standard-cell Liberty
  (the platform's 0.1.3), and each stage reads the SDC once its tree is balanced and its wires are known;
- CI runs the `--only` checks, the flow through global placement with `--early`, the floorplan and scan check, the
  RTL four-state run with its bad inputs and the row simulation; the other bad inputs run in `make bad-inputs`,
  each seen failing once (see Use);
- setup at the lanes' long paths and the ECO's driver step (records r7-r8, r10, r11), the clock-gate enables, SRAM
  pins and ECO correlation (records x1, x2, r6), scan port buffering, the hand-off views with the pair check, row
  timing, views budgets and seam check, and the formal mutant runs from a free power-up state (record x3).

Open:
- release 1.2's sign-off: the clean run r13 at `cd377ec` gave SIGNOFF PASS at release 1.1's level and SIGNOFF
  OPEN at the ECO level, whose only open items are the three size goals below; `--release` on r13's ECO database
  failed on those goals alone (29 checks passed). Release 1.2 goes on from r13's ECO database with those goals
  pending, as the plan allows for a target missed after three attempts;
- the ECO's size targets: the imported cones come without fanout buffers, so the repair adds about 1,000 buffers
  (444 for the kit's fanout limit of 8, 533 for slew on long nets) to the 3,378 imported cells, past the 4,000
  cells that the specification allowed (sign-off counts 4,438 in r13), and released cells that a
  repair resized move in legalization (56 in the import, 34 in the released check-and-mend round, 88 at
  sign-off), against a target of none (records e7, e11, e12). Three attempts each were made (e12: denser new-cell
  placement, gain buffering; holding the released cells, holding those apart from new cells, sizes fitted in
  place), and both goals are in `signoff/pending` with their figures. Sizes fitted in place move no released cell
  in the import, and 37 after the round, which is release 1.1's and which the ECO runs as released (routed in a
  scratch build, setup +0.051 ns after the round, no sign-off run). A round that fits its own resizes in place
  too (`eco/round.tcl` with `ECO_RELEASED_SIZES=in_place`) moved none, but left setup at -0.358 ns after its one
  round (record e12); a second round, which stopped with GRT-0116 in e9, would be needed;
- the ECO's rerouted-net target of 7,000: the incremental route of the touched nets stalled on Metal4 shorts on
  the unrepaired imports (e1 to e5) and on 18 Metal5 shorts of two nets across the SRAMs on the repaired one (e8),
  so the stage routes every net again (`signoff/pending`, five attempts); the next attempt keeps the rerouted
  nets' global routes off the SRAMs;
- the ECO copies the 256 `entry_elapsed` counter bits whole, because only a patch at their count condition would
  keep them, which the import stage cannot find;
- synthesis and placement up to the stitched database still read the kit's standard-cell Liberty (0.1.4). With the
  platform's there, global placement drew a third of the scoreboard into the lane band (placed setup -2.225 ns
  against -0.221 ns) and the stitch stage's repair did not converge (record r11, *One library*). A region for the
  north band, or placement weights that keep the scoreboard together, is the next step;
- the 482 upper tree buffers keep `sg13g2_buf_16`; sized down with the leaves in a tree-stage trial, they moved the
  latest branch by 0.29 ns;
- the south port `clu_tag[1]` has +0.029 ns of hold at the fast corner in the row of four (release 1.0's least was
  +0.080 ns);
- the routed ECO cannot rebuffer (RSZ-0074, RSZ-0075) and sizes or buffers by its own step instead; r11's first
  round started at -1.046 ns and closed in two rounds;
- DRC did not check metal density; the release run leaves out the kit's extra rules, which the `make signoff` run
  covers; the seam check runs no density or antenna rules;
- the formal power-up window's table back check compares slot words, road masks and read data only where the lanes
  and the slave read them, a reading of the RTL that is not itself proved; only a power-up with both clocks low and
  in phase is checked; the table path proof of mutant 20 took 7,131 s against its 7,200 s time-out.

## Use

Required tools: `signoff` (the project's sign-off command), Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator,
Icarus Verilog and KLayout, with the IHP SG13G2 kit in `$PDK_ROOT`.

The test command, which CI runs:

    make test

It runs `signoff run signoff/salina_rb.toml --only lock,design,bench,mutants,coverage`, the flow through
placement, `signoff run --early` on the placed database, the four-state run with its two bad inputs, the row
simulation, and the floorplan and scan check on the placed database. For the release 1.2 ECO it applies the patch,
synthesizes it and runs `signoff run signoff/salina_rb_eco.toml` with `--only lock,design,bench,mutants,coverage`
on the patched sources and with `--early` on the patched synthesis. The scan chains are stitched in the next
stage, which CI leaves out, so the early run finds their scan pins undriven and leaves them untimed. `.ci/run`
calls `make -j2 test JOBS=7`, so that the bench and the simulations run while the flow places the design, and seven
`signoff` jobs beside the flow's eight threads fit a machine of 15 cores. A local run of `.ci/run` with an empty
`HOME`, in a fresh clone of commit `ce4ef3d` with its own defaults on an otherwise idle machine, passed in 593 s;
at `cd377ec`, with `JOBS=4 THREADS=3` beside the clean run r13 (eight threads), it passed in 684 s. The last session's landing passed
CI in 610 s.

The bad inputs of the own checks run outside CI, because most need a routed database and the formal and scan
cases take minutes:

    make bad-inputs

It runs each own check on the inputs that it must reject, every one even when another fails, and fails if a check
passes a bad input or cannot run. It reads the flow's results and the views as they lie and rebuilds neither, so
run it after `make signoff`, or name a routed build in `FLOW_BUILD` and `VIEWS_BUILD`. The four-state, formal,
clock tree, utilization, idle power, floorplan and Liberty cases need only the synthesized netlist and the placed
and stitched databases. The scan flush, pair check, views budget, row timing and seam cases need the final
netlist, the GDS and the views.

Other targets:

| target | what it does |
|---|---|
| `make gds` | the flow from synthesis to `build/flow/final.gds`, a stage at a time with a database after each |
| `make report`, `make picture`, `make eco-picture` | placement reports and picture, routed picture (`doc/routed.png` is that picture reduced by ImageMagick's `convert -resize 640x -colors 64`; `doc/routed_eco.png` is the ECO's database of clean run r13 at `cd377ec`, drawn by `flow/picture.tcl` as `make eco-picture` draws it, reduced the same way) |
| `make views` | LEF, netlists, SPEF, SDC per mode and corner, share-port pin order, Liberty (slow, typical, fast) and the manifest in `build/views/` |
| `make signoff` | everything above for both levels, release 1.1 and the release 1.2 ECO: the whole `signoff` run of each with `--record`, and beside them the own checks of each (floorplan at release 1.1 only, clock tree, utilization, idle power, scan flush, four-state on both netlists, pair check at three corners, views budgets, row timing, abutment seam, and the ECO's unchanged LEF and pin order) |
| `make clock-tree utilization idle-power` | insertion and skew, utilization, idle against workload power |
| `make unit-power` | workload and idle power by clock network stage and by unit, from the idle-power check's dump |
| `make scan-flush fourstate-netlists pair-check` | scan flush, four-state on both netlists, pair check |
| `make view-budgets row-timing` | port budgets of the views SDC against sign-off's, four abutted instances timed from the views |
| `make bad-inputs` | each own check on the inputs that it must reject, by the targets `fourstate-bad formal-bad checks-bad-inputs floorplan-check-bad liberty-check-bad scan-flush-bad pair-check-bad view-budgets-bad row-timing-bad seam-check-bad eco-views-unchanged-bad`, each of which also runs alone |
| `make eco-src eco-synth eco-import eco-route eco-repair eco-fill eco-final eco-gds` | the release 1.2 ECO, a stage at a time in `build/eco/flow/`: the patched copy of the sources, its synthesis, the cone import into release 1.1's `build/flow/final.odb`, routing, the released timing repair (`eco/round.tcl` runs `flow/eco.tcl` as released; `ECO_RELEASED_SIZES=in_place` keeps released cells in place in the import and the round, record e12), fill and final stages, and the GDS |
| `make eco-views eco-checks eco-views-unchanged` | the ECO's hand-off views in `build/eco/views/`, the own checks on the ECO's database and views, and the comparison of its LEF and pin order with release 1.1's |
| `make eco-bench eco-early eco-silent-before` | the ECO level's bench, coverage and mutants, its early run, and the silent-readout workload on release 1.1's RTL |
| `make eco-paths` | the worst setup and hold paths through the ECO's new cells at each corner, functional mode, from the ECO's final database and the views' SPEF (`build/eco/paths/`) |
| `make formal-mutants` | formal port equivalence of the surviving mutants 19 and 20 against the design, from a free power-up state (about 2.6 hours) |
| `make seam-check` | the kit's DRC decks on the seam of two abutted instances, and the shapes that touch across it |

A flow stage reruns only when its inputs, its command, or a setting that its scripts read has changed. The thread
count is pinned at 8 (`THREADS` in `flow/settings.mk`), and a run repeats exactly at that count.

The hand-off views, their use at chip level and the row's figures are in `doc/integration.rst`. The views SDCs are
plain SDC and need no part of the sign-off tool.

| folder | content |
|---|---|
| `rtl/` | the design, one module per file |
| `model/` | the reference model |
| `tb/` | the top-level testbench |
| `tests/` | row simulation and row timing, four-state, scan flush, pair, power and formal runs, and the project's test inputs |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | synthesis and physical flow, one script per stage, and the hand-off views |
| `signoff/` | sign-off configurations of release 1.1 and of the ECO, their shared settings, locked limits and pending items |
| `eco/` | the release 1.2 patch and the ECO's stages |
| `scripts/` | floorplan, clock tree, utilization, idle power, pair, views budget and manifest scripts |
| `doc/` | specification, interface, design review, integration notes, release note |
| `runs/` | run table, run records and `signoff.csv` |
