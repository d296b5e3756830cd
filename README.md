# Salina-RB

Salina-RB is the calorimeter-seeded road builder of a Level-2 tracking trigger ASIC. One instance serves one
calorimeter trigger sector: it takes the sector's clusters, keeps the 16 with the highest E_T together with the
clusters that its east and west neighbours share across the sector edges, and returns for every event one 128-bit
module mask per silicon layer, plus a retire word once the layer readouts have answered. It is hardened as one flat
macro in IHP SG13G2 at 140 MHz, and the chip abuts four instances in an east-west row.

From release 2.0 the product is the six-layer build `salina_rb6` (`NUM_LAYERS` = 6): six road lanes with six
geometry SRAMs in three face-to-face pairs, two table SRAMs, and `LAYER_DISABLE` as part of the design. **Release
2.0 is in its first part and is not signed off.** The RTL, the reference model and the testbench are at six layers,
and the flow places the block at 140 MHz with one standard-cell Liberty. The first full pass to GDS and sign-off
has not finished yet, and the outline is not yet frozen. Releases 1.0 to 1.2 served four layers and are rebuilt
from their own commits.

![six-layer placement](doc/salina_rb6_placed.png)

## Releases

| release | layers | commit | verdict | run |
|---|---|---|---|---|
| 1.0 | 4 | `b66e124` | SIGNOFF PASS | r10 (`runs/r10-signoff.rst`) |
| 1.1 | 4 | `5e964e2` | SIGNOFF PASS, and PASS with `--release` | r11 (`runs/r11-release-1.1.rst`) |
| 1.2 | 4 | `cd377ec` | SIGNOFF OPEN (three ECO size goals pending); `--release` FAIL on those goals alone | r13 (`runs/r13-release-1.2.rst`) |
| 2.0 | 6 | in progress | not run | |

To rebuild a release, clone the repository, check out its commit, and run `make signoff` there with an empty
`build/`. The release note of releases 1.0 to 1.2 is `doc/release.rst`.

## Targets and results, release 2.0

Figures come from the runs named in the last column, at the commits given. Every target that no run has measured
yet says so.

| target | required | measured | run |
|---|---|---|---|
| throughput, `bench_throughput_pct` | at least 100 | 100.00 | bench `+test=workload` at `8c72339` |
| share latency, `bench_share_latency_cycles` | at most 4 | 3 | same run |
| request latency, `bench_request_latency_cycles` | at most 30 | 29 | same run |
| one readout silent, its layer disabled (`bench_silent_*`) | 100%, 4, 30 | 100.00%, 3, 30 (layer 0); layers 4 and 5 silent 100%, 3, 29; layer 5 alone and layers 4 and 5 alone enabled 100%, 3, 30 | bench `+test=answers` at `8c72339` |
| coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | 100% lines, 99.6% branches; 28 of 30, 20 of 20 (survivors 19 and 20, as in release 1.1) | `signoff --only lock,design,bench,coverage,mutants` at `8c72339` |
| cell count | planned 64,000, size check up to 1.5 times that | 68,783 after synthesis, 12,808 flops (estimate about 66,000 and 12,500) | `make synth` at `8c72339` |
| outline | 1.5:1 at 53% | core 1,693.44 x 2,540.16 um, die 1,713.60 x 2,570.40 um (4,404,637 um2), 52.89% planned; not yet frozen | floorplan at `450a314` |
| placed setup, slow corner | within about 5% of the period (-0.36 ns) | -0.108 ns, TNS -1.272 ns (lanes' product registers) after the stitch stage | run p12g, `flow/report.tcl` at `450a314` |
| placement congestion | no overflow | 0 overflow, 30.42% usage (global route allowed to congest) | run p12g |
| clock tree stage | insertion 2.7 ns, skew 0.6 ns at sign-off | mean arrival 2.322 ns (`clk`), 2.323 ns (`aclk`), branch means 2.125 to 2.448 ns at the slow corner before routing; setup -1.571 ns (retire word), hold +0.047 ns after the stage | run r14 at `450a314` |
| the same with the retire stage moved to its pins | | setup -0.284 ns (lane 5's products), TNS -4.085 ns, hold +0.049 ns after the tree stage; after global route 0 overflow (34.90%), setup -0.459 ns, hold +0.043 ns | scratch build at `ab3d408` (record r14) |
| global route | no overflow, no antenna break | 0 overflow, 32.76% usage (Metal2 57.82%); 0 antenna violations; setup -0.694 ns, hold +0.046 ns after the stage | run r14 at `00bcf68` |
| scan | 8 chains at 50 MHz | 8 chains of 1,601 flops stitched; no flush run yet | run p12g |
| four-state after reset | no unknown control output | passes on RTL and on the synthesis netlist | `make fourstate` (CI), `tests/fourstate/run.sh` on `synth.v` |
| setup and hold routed, every corner and mode | met | not run yet | |
| clock insertion, skew | 2.7 ns, 0.6 ns | not run yet (estimate 2.41 ns and 0.35 ns, specification) | |
| workload power, idle standard-cell power | 156.0 mW; 15% | not run yet (estimate 142.8 mW and 7.1%, specification) | |
| static IR drop, DRC, LVS, antennas | within 2%; clean | not run yet | |
| hand-off views, pair check, row timing | release 2.0's second part | not run | |

## Status

Closed in release 2.0's first part:
- the six-layer plan: the interface and the specification at six layers, with the size table by unit, the outline
  derived from the first synthesis, three SRAM pairs with their bands and regions, the request path edge by edge,
  and clock and power estimates; a review that had no part in them found M1 to M5, and two faults were shown
  before it (S1, S2, both fixed); see the design review;
- the RTL at six layers with `LAYER_DISABLE` as ordinary source, and the request collector's direct loads for
  lanes 2 to 5, so that every set of enabled layers gets its first request within 30 cycles;
- the testbench at six layers, from the interface, with every released test and the new six-layer cases, in 12
  runs of 10.8 s together; coverage and mutants pass;
- CI on `salina_rb6`: `make test` passed in fresh clones of `450a314` and `ab3d408` with an empty `HOME`;
- one standard-cell Liberty, the platform's, from synthesis on; placement with the collector and scoreboard held
  in a north region and the south band at 55% (record p12): placed setup -0.108 ns; global routing with no
  overflow (r14); the retire stage moved to its pins, so that `ret_ready` meets the tree (record r14);
- the bench checks that a repeated answer on an entry's timeout edge holds the retire word to `r + T + 3` and is
  counted unmatched, as the interface states.

Open:
- the first full pass and `signoff run signoff/salina_rb6.toml` in both modes: run r14 (record
  `runs/r14-first-full-pass.rst`) routed the placement of `00bcf68` with no router violation and was stopped in its
  antenna round, and a second pass with the retire stage moved to its pins (`ab3d408`) was in detailed routing in a
  scratch build when these figures were written; neither has reached GDS or sign-off; their misses go to
  `signoff/pending` once sign-off has run;
- design review rows M1 (lane 0's final union into the request register) and M2 (hold at the SRAM pins at the fast
  corner) wait for that pass;
- RTL freeze and the frozen outline, and the goal on the die area, which joins the locked limits then;
- own checks on the routed block (clock tree, utilization, idle power, scan flush, four-state on the final
  netlist), which need the full pass;
- `make signoff` from an empty `build/` within about five hours; stage times so far (r14): synthesis 65 s,
  placement 520 s, stitch 383 s, tree 581 s, global route 890 s; with the retire move placement took 879 s,
  stitch 484 s and the tree 712 s beside other runs;
- the formal runs of the surviving mutants (`make formal-mutants`) still build the table path with four geometry
  units and do not compare `cfg_layer_disable`; they were not run at six layers;
- the hand-off views, the pair check, the row of four and the seam check at six layers (release 2.0's second part);
  `doc/integration.rst` and `doc/release.rst` describe release 1.x;
- carried from release 1.x: the 482 upper tree buffers at `sg13g2_buf_16`, the routed ECO's lack of rebuffering
  (RSZ-0074, RSZ-0075), no metal density check in DRC, and the formal power-up window's limits (record x3).

## Use

Required tools: `signoff` (the project's sign-off command), Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator,
Icarus Verilog and KLayout, with the IHP SG13G2 kit in `$PDK_ROOT`.

The test command, which CI runs:

    make test

It runs `signoff run signoff/salina_rb6.toml --only lock,design,bench,mutants,coverage`, the flow through
placement, `signoff run --early` on the placed database, the four-state run with its two bad inputs, the row
simulation, and the floorplan and scan check on the placed database. The scan chains are stitched in the next
stage, which CI leaves out, so the early run finds their scan pins undriven and leaves them untimed. `.ci/run`
calls `make -j2 test JOBS=7`, so that the bench and the simulations run while the flow places the design, and seven
`signoff` jobs beside the flow's eight threads fit a machine of 15 cores. A local run of `.ci/run` with an empty `HOME` in a fresh clone of `ab3d408`, with `THREADS=3 JOBS=2` beside two
flow runs of eight threads, passed in 1,283 s; at `450a314`, with `THREADS=4 JOBS=3` beside one, in 805 s. CI's own
settings on an idle machine have not been timed at six layers.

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
| `make report`, `make picture` | placement reports and picture, routed picture (`doc/salina_rb6_placed.png` is the placement picture reduced by ImageMagick's `convert -resize 640x -colors 64`; `doc/routed.png` and `doc/routed_eco.png` are release 1.1's and release 1.2's routed four-layer blocks) |
| `make views` | LEF, netlists, SPEF, SDC per mode and corner, share-port pin order, Liberty (slow, typical, fast) and the manifest in `build/views/` |
| `make signoff` | everything above, the whole `signoff run signoff/salina_rb6.toml --record`, and beside it the own checks (floorplan, clock tree, utilization, idle power, scan flush, four-state on both netlists, pair check at three corners, views budgets, row timing, abutment seam) |
| `make clock-tree utilization idle-power` | insertion and skew, utilization, idle against workload power |
| `make unit-power` | workload and idle power by clock network stage and by unit, from the idle-power check's dump |
| `make scan-flush fourstate-netlists pair-check` | scan flush, four-state on both netlists, pair check |
| `make view-budgets row-timing` | port budgets of the views SDC against sign-off's, four abutted instances timed from the views |
| `make bad-inputs` | each own check on the inputs that it must reject, by the targets `fourstate-bad formal-bad checks-bad-inputs floorplan-check-bad liberty-check-bad scan-flush-bad pair-check-bad view-budgets-bad row-timing-bad seam-check-bad`, each of which also runs alone |
| `make formal-mutants` | formal port equivalence of the surviving mutants 19 and 20 against the design, from a free power-up state (about 2.6 hours) |
| `make seam-check` | the kit's DRC decks on the seam of two abutted instances, and the shapes that touch across it |

A flow stage reruns only when its inputs, its command, or a setting that its scripts read has changed. The thread
count is pinned at 8 (`THREADS` in `flow/settings.mk`), and a run repeats exactly at that count. `BUILD=DIR` moves
every result folder from `build/` to `DIR`.

The hand-off views, their use at chip level and the row's figures are in `doc/integration.rst`, which still
describes release 1.x's four-layer block; the six-layer views follow in release 2.0's second part. The views SDCs
are plain SDC and need no part of the sign-off tool.

| folder | content |
|---|---|
| `rtl/` | the design, one module per file |
| `model/` | the reference model |
| `tb/` | the top-level testbench |
| `tests/` | row simulation and row timing, four-state, scan flush, pair, power and formal runs, and the project's test inputs |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | synthesis and physical flow, one script per stage, and the hand-off views |
| `signoff/` | the sign-off configuration of `salina_rb6`, its locked limits, and release 1.x's locked limits |
| `scripts/` | floorplan, clock tree, utilization, idle power, pair, views budget and manifest scripts |
| `doc/` | specification, interface, design review, integration notes and release note (release 1.x) |
| `runs/` | run table, run records and `signoff.csv` |
