# Salina-RB

Salina-RB is the calorimeter-seeded road builder of a Level-2 tracking trigger ASIC. One instance serves one
calorimeter trigger sector: it takes the sector's clusters, keeps the 16 with the highest E_T together with the
clusters that its east and west neighbours share across the sector edges, and returns for every event one 128-bit
module mask per silicon layer, plus a retire word once the layer readouts have answered. It is hardened as one flat
macro in IHP SG13G2 at 140 MHz, and the chip abuts four instances in an east-west row.

This build serves four layers (`NUM_LAYERS` = 4, the accepted size nearest the planned cell count) with two table
SRAMs and four geometry SRAMs. **Release 1.0 passed sign-off.** Run r10 built it in one `make signoff` from a fresh
clone of commit `a920c9d` with an empty `build/`: every stage from synthesis to the hand-off views, SIGNOFF PASS
(28 checks, with the kit's extra DRC rules) and every own check passed in that invocation, and
`signoff run signoff/salina_rb.toml --release` on the same database gave SIGNOFF PASS (29 checks, nothing open).
Commit `a920c9d` differs from the release tag `v1.0` (`b66e124`) only in documents and run records, and r10 repeats
the release run r8 exactly (the same netlist, DEF, views and GDS). The release note is `doc/release.rst`, and the
chip team's guide is `doc/integration.rst`.

![routed layout](doc/routed.png)

## Targets and results

Figures come from run r10 at commit `a920c9d` (record `runs/r10-signoff.rst`; `runs/signoff.csv` holds its
`--record` figures). Every figure below, the own checks included, comes from that one invocation, except the seam
check, which joined the own checks later and ran on r10's GDS from commit `3592637`.

| target | required | measured | run |
|---|---|---|---|
| throughput, `bench_throughput_pct` | at least 100 | 100.00 | r10 `bench` (`+test=workload`) |
| share latency, `bench_share_latency_cycles` | at most 4 | 3 | r10 `bench` |
| request latency, `bench_request_latency_cycles` | at most 30 | 29 | r10 `bench` |
| setup, routed, functional, slow / typical / fast | met | +0.095 / +1.460 / +2.241 ns | r10 `slack` |
| hold, routed, functional, slow / typical / fast | met | +0.181 / +0.092 / +0.044 ns | r10 `slack` |
| scan shift, setup / hold at the slow and fast corners | met | +7.340 / +0.256 ns slow, +8.919 / +0.070 ns fast | r10 `slack` |
| clock insertion, skew over both clocks | 2.7 ns, 0.6 ns | 2.626 ns, 0.353 ns routed and extracted | `scripts/clock_tree` on r10 |
| clock slew, port skew | 150 ps at typical, 0.5 ns | 39 ps, 0.270 ns | r10 `clocks` |
| outline, utilization | 1.5:1, 53%, die at most 3,710,000 um2 | core 1,552.32 x 2,328.48 um, die 1,572.48 x 2,358.72 um (3,709,040 um2, 1.500); 53.54% routed | floorplan, r10 `goals`, `scripts/utilization` on r10 |
| workload power | no bound | 159.04 mW at the typical corner | r10 `power` |
| idle standard-cell power | at most 15% of load | 8.83% (13.1 mW idle, typical corner) | `scripts/idle_power` on r10 |
| static IR drop | within 2% per rail | 0.159% (VDD), 0.126% (VSS) | r10 `ir` |
| DRC, LVS | clean | DRC clean (density not checked); LVS clean, 230,161 instances | r10 `drc`, `lvs` |
| routing, antennas | clean | 0 router violations, 0 opens, 0 shorts; 0 antenna nets | r10 `routing`, `antenna` |
| slew and capacitance | Liberty limits | 0 pins over; SRAM input slew 0.170 ns against 0.595 ns | r10 `electrical` |
| port buffers | every port buffered | every port, scan ports included | r10 `electrical` |
| pair check from the views | within 50 ps of flat | setup / hold 25 / 25 ps slow, 20 / 22 ps typical, 17 / 18 ps fast | `make pair-check` on r10 |
| row of four from the views | no negative slack | links +1.263 / +0.838 ns slow; worst port +0.073 ns setup (`ret_ready`, slow), +0.080 ns hold (fast) | `make row-timing` on r10 |
| abutment seam | no DRC marker, only share twins touch | 0 markers of the main and extra decks within 20 um of the seam; 112 touching pairs, each a share pin and its twin | `make seam-check` on r10's GDS (record s1) |
| views SDC against sign-off's budgets | within 1 ps | 0.000 ps at all 638 timed ports, both modes, three corners | `make view-budgets` on r10 |
| scan shift | 8 chains at 50 MHz | 8 chains, 11,122 scan flops, one lockup latch, flush passes on the final netlist | `make scan-flush` on r10 |
| four-state after reset | no unknown control output | passes on RTL, synthesis and final netlists | `make fourstate`, `make fourstate-netlists` on r10 |
| equivalence, final netlist against synthesis and RTL | proved | proved; 6 of 35,188 RTL compare points rest on 20,000 random cycles | r10 `equiv`, `rtl` |
| gate-level bench from random starts | pass | pass | r10 `gatesim` |
| coverage, mutants | 90% lines and branches, 85% / 70% | 98.8% / 98.5%; 28 of 30 (93.3%), 20 of 20; 19 and 20 survive and are proved port-equivalent from a free power-up state (19 once the power-up reset has passed the synchronizers) | r10 `coverage`, `mutants`; `make formal-mutants` |
| cell count | about 32,000 planned, ceiling 64,000 | 57,785 after synthesis (52,697 logic cells); the specification's size is this measurement | r10 `size` |

## Status

Closed:
- the full flow from RTL to GDS and hand-off views in one `make`, with scan stitching and a lockup latch, a placed
  clock trunk with gate copies per tile and branch balancing, global and detailed route with antenna rounds, an ECO
  stage in check-and-mend rounds, fill and GDS; the own checks, each seen failing on a bad input;
- sign-off: one `make signoff` from an empty `build/` (r10) gave SIGNOFF PASS with every own check passing on the
  same database, and `--release` gave SIGNOFF PASS; `signoff/pending` is empty; the run repeats r8 exactly;
- setup at the lanes' long paths: each ECO round sizes up or buffers every driver on a failing path whose edge
  passes 0.5 ns, and the rounds went from -0.245 ns to +0.095 ns (records r7-r8, r10); the clock-gate enables, SRAM
  pins and ECO correlation as closed in records x1, x2 and r6;
- every scan port is buffered, and the final stage names each port's net after its port so that the netlist keeps
  the buffered scan inputs on their ports;
- hand-off: views SDC per mode and corner in plain SDC with the same port budgets as sign-off's, a manifest, the
  pair check on exactly the handed-off files, a timing run of four abutted instances, the seam check of two abutted
  layouts, and the integration notes;
- the rise of the clock insertion delay (2.393 ns in r3 to 2.626 ns) and of the idle power (6.06% to 8.83%) is
  traced to the scoreboard's answer registers on the free-running clock, which deepened one trunk tap's tree and
  raised the balancing target by 0.19 ns (record c2);
- the formal mutant runs start every register at a free value shared by both designs: mutant 20 is proved on the
  table path, and mutant 19 on the table port from the point at which both synchronizers hold the power-up reset,
  with the table back units checked through that window (record x3); the strict comparison from power-up shows
  mutant 19 differing in the first `clk` cycle, where the specification defines no port value.

Open:
- the insertion delay is 2.626 ns, 74 ps under its limit. A buffer of its own for the free-running registers at each
  mixed trunk tap (`runs/c2-register-buffer.patch`) gave 2.355 ns and 0.234 ns of skew in a routed trial whose ECO
  closed at +0.098 ns, with 411 instead of 1,747 balancing buffers (record c2); it is not in the flow, and no
  sign-off run has judged it;
- the routed ECO cannot rebuffer (RSZ-0074, RSZ-0075) and sizes or buffers by its own step instead; its estimate
  right after a driver buffer reads pessimistic until the next extraction;
- the flow's stages before the ECO read the kit's standard-cell Liberty (revision 0.1.4), sign-off, the ECO and the
  hand-off views the platform's (0.1.3); timed with the kit's tables, the block reads `ret_ready` -0.007 ns of
  setup at the slow corner, which `doc/integration.rst` tells the chip team;
- DRC did not check metal density; the release run left out the kit's extra rules, which the `make signoff` run
  covers; the seam check runs no density or antenna rules;
- the formal power-up window's table back check compares slot words, road masks and read data only where the lanes
  and the slave read them, a reading of the RTL that is not itself proved; only a power-up with both clocks low and
  in phase is checked; the table path proof of mutant 20 took 7,131 s against its 7,200 s time-out.

RTL freeze: the RTL is frozen at commit `1222b6d`. The only later change, the scoreboard's answer registers, has its
reason and checks in `runs/x2-scoreboard-answers.rst`.

## Use

Required tools: `signoff` (the project's sign-off command), Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator,
Icarus Verilog and KLayout, with the IHP SG13G2 kit in `$PDK_ROOT`.

The test command, which CI runs:

    make test

It runs `signoff run signoff/salina_rb.toml --only lock,design,bench,mutants,coverage`, the flow through
placement, `signoff run --early` on the placed database, the four-state run with its two bad inputs, the row
simulation, and the floorplan and scan check on the placed database. The scan chains are stitched in the next
stage, which CI leaves out, so the early run finds their scan pins undriven and leaves them untimed. `.ci/run` calls
`make -j2 test JOBS=7`, so that the bench and the simulations run while the flow places the design, and seven
`signoff` jobs beside the flow's eight threads fit a machine of 15 cores. A local run of `.ci/run` with an empty
`HOME` at commit `COMMIT` passed in N s.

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
| `make report`, `make picture` | placement reports and picture, routed picture (`doc/routed.png` is that picture reduced by ImageMagick's `convert -resize 640x -colors 64`) |
| `make views` | LEF, netlists, SPEF, SDC per mode and corner, share-port pin order, Liberty (slow, typical, fast) and the manifest in `build/views/` |
| `make signoff` | everything above, the whole `signoff` run with `--record`, and beside it the own checks (floorplan, clock tree, utilization, idle power, scan flush, four-state on both netlists, pair check at three corners, views budgets, row timing, abutment seam) |
| `make clock-tree utilization idle-power` | insertion and skew, utilization, idle against workload power |
| `make scan-flush fourstate-netlists pair-check` | scan flush, four-state on both netlists, pair check |
| `make view-budgets row-timing` | port budgets of the views SDC against sign-off's, four abutted instances timed from the views |
| `make bad-inputs` | each own check on the inputs that it must reject, by the targets `fourstate-bad formal-bad checks-bad-inputs floorplan-check-bad liberty-check-bad scan-flush-bad pair-check-bad view-budgets-bad row-timing-bad seam-check-bad`, each of which also runs alone |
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
| `signoff/` | sign-off configuration, locked limits and pending items |
| `scripts/` | floorplan, clock tree, utilization, idle power, pair, views budget and manifest scripts |
| `doc/` | specification, interface, design review, integration notes, release note |
| `runs/` | run table, run records and `signoff.csv` |
