# Salina-RB

Salina-RB is the calorimeter-seeded road builder of a Level-2 tracking trigger ASIC. One instance serves one
calorimeter trigger sector: it takes the sector's clusters, keeps the 16 with the highest E_T together with the
clusters that its east and west neighbours share across the sector edges, and returns for every event one 128-bit
module mask per silicon layer, plus a retire word once the layer readouts have answered. It is hardened as one flat
macro in IHP SG13G2 at 140 MHz, and the chip abuts four instances in an east-west row.

From release 2.0 the product is the six-layer build `salina_rb6` (`NUM_LAYERS` = 6): six road lanes with six
geometry SRAMs in three face-to-face pairs, two table SRAMs, and `LAYER_DISABLE` as part of the design. **Release
2.0 is not signed off.** The RTL, the reference model and the testbench are at six layers. The sorter takes words at
the close edge, opens the first event after a reset from a share word, and keeps the share words taken before the
first own word queued until that word confirms or replays them. Its layout, run r17, is routed with no violation and
streamed to GDS. Its sign-off run (`make signoff`, started at commit `ab48f9a`) passed DRC, LVS, antennas, routing,
power, IR drop, gate-level simulation and equivalence, and missed setup at the slow corner (-1.333 ns) and the port
skew at `clk`; the own clock tree check missed insertion and skew, and the row of four timed from the views missed
setup at the slow corner. The verdict is SIGNOFF FAIL on slack and clocks, whose misses now stand in
`signoff/pending`; with those rows, `signoff run --only slack,clocks` on the same database reads both as OPEN. The
outline is not yet frozen. Releases 1.0 to 1.2 served four layers and are rebuilt from their own commits.

![six-layer routed block of r17](doc/salina_rb6_routed.png)

Routed block of r17 (`final.odb`, RTL of `75d0e48`, flow of `781d84c`, drawn by `make picture` and reduced as given
under Use). Its placement is `doc/salina_rb6_placed.png`.

## Releases

| release | layers | commit | verdict | run |
|---|---|---|---|---|
| 1.0 | 4 | `b66e124` | SIGNOFF PASS | r10 (`runs/r10-signoff.rst`) |
| 1.1 | 4 | `5e964e2` | SIGNOFF PASS, and PASS with `--release` | r11 (`runs/r11-release-1.1.rst`) |
| 1.2 | 4 | `cd377ec` | SIGNOFF OPEN (three ECO size goals pending); `--release` FAIL on those goals alone | r13 (`runs/r13-release-1.2.rst`) |
| 2.0 | 6 | in progress | r17: SIGNOFF FAIL (slack, clocks; 27 checks passed), run before the misses stood in `signoff/pending` | r17 (`runs/r16-r17-held-share-words.rst`) |

To rebuild a release, clone the repository, check out its commit, and run `make signoff` there with an empty
`build/`. The release note of releases 1.0 to 1.2 is `doc/release.rst`.

## Targets and results, release 2.0

Figures come from the runs named in the last column, at the commits given. The RTL is that of commit `75d0e48`;
the bench figures come from `79d1359`, which adds only bench cases. The layout figures come from three passes, none of them on that commit to the end: r15 (record
`runs/r15-mended-sorter-pass.rst`, the sorter of `d8c7f24`, routed), r16 (record
`runs/r16-r17-held-share-words.rst`, commit `f7436ef`, stopped at global route) and r17 (same record, RTL of
`75d0e48`, flow of `781d84c`, routed and signed off with misses). Every target that no run has measured yet says so.

| target | required | measured | run |
|---|---|---|---|
| throughput, `bench_throughput_pct` | at least 100 | 100.00 | `signoff --only lock,design,bench,coverage,mutants` at `79d1359` (`+test=workload`) |
| share latency, `bench_share_latency_cycles` | at most 4 | 3 | same run |
| request latency, `bench_request_latency_cycles` | at most 30 | 29 | same run |
| one readout silent, its layer disabled (`bench_silent_*`) | 100%, 4, 30 | 100.00%, 3, 30 | same run (`+test=answers`) |
| every cluster shared on both sides at one word a cycle, N = 22, 28, 40 | no ready low, first request by edge 29 | 100.00%, 0 cycles of ready low, 29 (100, 50, 50 events; 500, 150, 150 at full length) | same run (`share_rate`); `tb/run_bench.sh` at full length |
| first event after `rst_n` and power-up, a neighbour's larger event first | first request by edge 29 | 29 (west or east event of 24 to 32 words) | same run (`first_event`) |
| after `rst_n`, a neighbour an event ahead of the own word | its four early words in the next event's masks, none stale | 4 of 4 on the west, 4 of 4 on the east, 0 stale, first request of that event at edge 29 | same run (`share_ahead`) |
| share words held before the first own word | none lost; a replay presents them again | 32 held words with `shw_in_ready` low 13 edges and none lost; a neighbour two events ahead; a side disabled while holding; an older event's words freed; a word one tag back behind held words, on the west and on the east, dropped as stale after the replay and kept out of the event before it | same run (`share_held`) |
| coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | 100% lines (1,303), 99.612% branches (514 of 516); 28 of 30 (survivors 19 and 20), 20 of 20 control mutants | same run |
| cell count | planned 64,000, size check up to 1.5 times that | 67,308 after synthesis, 12,918 flops (estimate about 66,000 and 12,500) | r17, synthesis of `75d0e48` |
| outline | 1.5:1 at 53% | core 1,703.52 x 2,555.28 um, die 1,723.68 x 2,585.52 um (4,456,609 um2), 52.38% planned, derived from r15's synthesis; not yet frozen | r15 floorplan |
| placed setup, slow corner | within about 5% of the period (-0.36 ns) | -1.073 ns, TNS -23.164 ns (the retire status from the scoreboard's head pointer, across the die) on the stitched database; -0.025 ns at the end of the stitch stage's repair, before legalization | r15, `flow/report.tcl` at `2ad51cc` |
| clock tree stage | insertion 2.7 ns, skew 0.6 ns at sign-off | r15: mean arrival 2.327 ns (`clk`), 2.312 ns (`aclk`) at the slow corner before routing, setup -0.251 ns, hold +0.050 ns after the stage's repair. r16, with wires estimated at the fitted capacitance: mean arrival 2.485 and 2.475 ns, branch means 2.295 to 2.653 ns, setup -2.569 ns (the slots' restart decision, reworked in `75d0e48`), TNS -1,146.9 ns, hold +0.050 ns. r17, the same estimates: mean arrival 2.470 and 2.474 ns, branch means 2.256 to 2.763 ns after balancing, setup -0.763 ns after the stage's repair, TNS -94.9 ns, 1,107 hold buffers to +0.050 ns | r15, r16, r17 |
| scan | 8 chains at 50 MHz | 8 chains, 12,918 scan flops; every chain flushed, at least 320 bits compared on each | `make signoff` on r17 (`BUILD` in a scratch folder, `ECO_ROUNDS=0`), started at `ab48f9a`, own checks `floorplan-check`, `scan-flush` |
| four-state after reset, row of four | no unknown control output; every request as the model | pass on RTL (10,161 edges; 128 events in 4 sectors) | local `.ci/run` in a fresh clone of `75d0e48` (`THREADS=4 JOBS=3`) |
| global route, detailed route | no overflow, no violation | r15: global route 0 overflow, 37.31% usage; setup -0.162 ns, hold +0.051 ns after the stage's repair (2,855 s); detailed route 0 router violations, 0 antenna nets after the third antenna round (7,683 s). r16: global route failed with 134 overflowing edges at two SRAM channel mouths. r17: global route 0 overflow, 37.62% usage; setup repair from -2.464 to -0.797 ns (lane 5's geometry address), then -1.178 ns, TNS -86.1 ns and hold +0.027 ns once the diodes were moved back and their nets routed (4,147 s); detailed route 0 router violations, antenna nets 152, 8, 1 and 0 over three rounds (10,957 s) | r15, r16, r17 |
| setup and hold routed, every corner and mode | met | r17 routed and extracted, no ECO repair: setup -1.356 ns, TNS -92.96 ns, 542 endpoints under 0.020 ns, hold -0.021 ns, 25 endpoints under 0.020 ns, no net over a slew or capacitance limit (ECO stage's round 0, slow corner for setup, capacitance x1.12); the final stage, each corner on its own SPEF: setup -1.333 ns, TNS -67.0 ns, hold +0.002 ns. Sign-off: setup -1.333 ns slow, +1.044 ns typical, +1.895 ns fast in mode `func` (424 of 26,617 endpoints miss at the slow corner); shift mode +6.644 ns; hold +0.114, +0.048 and +0.0015 ns; **missed**, in `signoff/pending` | r17, `make signoff` |
| clock insertion, skew | 2.7 ns, 0.6 ns | **missed**: 3.130 ns and 0.942 ns at the slow corner on its own parasitics (clk pins 2.188 ns in lane 3 to 3.130 ns at the collector's pair stage; aclk 2.428 to 2.582 ns); sign-off's port skew 0.542 ns against 0.5 ns at `clk`; in `signoff/pending` | `make signoff` on r17 (`BUILD` in a scratch folder, `ECO_ROUNDS=0`), started at `ab48f9a`, own check `clock-tree` |
| workload power, idle standard-cell power | 156.0 mW; 15% | 143.2 mW at sign-off (clock network 46.3 mW, SRAMs 16.3 mW); idle 7.99% (10.10 of 126.39 mW of standard-cell power) | `make signoff` on r17 (`BUILD` in a scratch folder, `ECO_ROUNDS=0`), started at `ab48f9a`, own check `idle-power` |
| static IR drop, DRC, LVS, antennas | within 2%; clean | IR drop 0.09% and 0.13% (worst 1.11 and 1.58 mV, ideal supplies on the TopMetal1 pins); DRC 0 violations (5,214 s), LVS pass (11 of 11), antenna pass, routing 0 router violations | `make signoff` on r17 (`BUILD` in a scratch folder, `ECO_ROUNDS=0`), started at `ab48f9a` |
| hand-off views, pair check, row timing | release 2.0's second part | views written (20 files in the manifest); pair check and views budgets pass; row of four timed from the views **misses** setup at the slow corner: share ready links -0.267 ns, north ports -0.688 ns (`req_ready`), south ports -0.028 ns (`ret_ready`), typical and fast pass; seam check passes; in `signoff/pending` | `make signoff` on r17 (`BUILD` in a scratch folder, `ECO_ROUNDS=0`), started at `ab48f9a` |

## Status

Closed in release 2.0's first part:
- the six-layer plan: the interface and the specification at six layers, with the size table by unit, the outline
  derived from synthesis, three SRAM pairs with their bands and regions, the request path edge by edge, and clock
  and power estimates; a review that had no part in them found M1 to M5, and two faults were shown before it (S1,
  S2, both fixed); see the design review;
- the RTL at six layers with `LAYER_DISABLE` as ordinary source, and the request collector's direct loads for
  lanes 2 to 5, so that every set of enabled layers gets its first request within 30 cycles;
- the sorter's close edge: the candidate slots take words at the close edge, so sustained sharing of every cluster
  costs no input a cycle, and the first event after `rst_n` or power-up opens from a share word, so it meets the
  latency bound too (`share_rate`, `share_late`, `first_event`, each seen failing on the RTL before the mend);
- the share words taken before the first own word after a reset: the share inputs keep them until that word
  frees them or, when their tag is ahead of it, replays them for their own event, so no share word of a later
  event is lost (`share_ahead`, seen failing on the RTL before the mend, and `share_held` on both sides); the
  interface says when held words leave their queue (the edge after the first own word is taken) and that only
  heads of the open tag up to each side's end are taken while share words alone have opened the event;
- the clock tree check reads the slow corner's own parasitics (`final_slow.spef`, capacitance x1.12) and fails
  without them; the final stage times each corner on its own SPEF. The figures of releases 1.0 to 1.2 were read on
  nominal wires (release note);
- the interface's missing rules and two misstatements (close held by waiting requests or a full scoreboard, table
  response under `rst_n`);
- the testbench at six layers, from the interface, in twelve sign-off runs; coverage and mutants pass; `own_order`
  catches the own-FIFO mutant that the mended RTL's draw let survive;
- placement: the timing-driven iterations of global placement keep no repair buffers, and it stops at overflow
  0.15 (record r15), after the placement of the first pass fell apart on the mended netlist;
- the tree and global route stages estimate wires with the capacitance fitted to r15's extraction
  (`scripts/wire_cap_fit`), at each corner's scale, in place of the kit's estimate values (record r15).

Open:
- r17's misses, each in `signoff/pending`: setup -1.333 ns at the slow corner (lane 5's geometry address; 424
  endpoints), sign-off's port skew at `clk` (0.542 ns), the own clock tree check's insertion (3.130 ns) and skew
  (0.942 ns), and the row of four timed from the views at the slow corner. r17 ran its ECO stage without a repair
  round (`ECO_ROUNDS=0`, timing only) to fit the session, so no ECO repaired its routed setup and hold. The clock
  tree's balancing leaves branch means from 2.256 to 2.763 ns, and the collector's branch is the latest. No ECO
  script or metal patch exists for an earlier layout, so none is kept;
- the placed setup aim of 5% is not met (r15's placed setup -1.073 ns);
- global route congestion at two SRAM channel mouths in r16 (134 overflowing edges), seen neither in r15 nor in
  r17; cause not found;
- the global route stage keeps the chains of repair buffers that its setup repair strings (removing them crashed
  the router in r17's first attempt); only the stitch and tree stages remove them;
- design review rows M1 (lane 0's final union into the request register) and M2 (hold at the SRAM pins at the fast
  corner; the tree stage inserted 1,125 hold buffers from -1.079 ns at an SRAM data pin) are not yet judged from
  r17's path reports; sign-off's hold passes at every corner on r17 (+0.0015 ns at the fast corner);
- RTL freeze and the frozen outline, and the goal on the die area, which joins the locked limits then;
- `make signoff` from an empty `build/` within about five hours: not met by r15's stages alone, synthesis 105 s,
  placement 1,311 s, stitch 1,098 s, tree 1,850 s and global route 2,855 s beside other runs, and detailed route
  with its antenna rounds about two hours; r16's tree stage took 2,736 s;
- the formal runs of the surviving mutants (`make formal-mutants`) still build the table path with four geometry
  units and do not compare `cfg_layer_disable`; they were not run at six layers;
- the hand-off views, the pair check, the row of four timed from views and the seam check at six layers (release
  2.0's second part); `doc/integration.rst` and `doc/release.rst` describe release 1.x;
- the interface's item on requests after an event with every layer disabled was not added, because a simulation of
  the collector showed that the next event cannot close before that event ends, so the extra edge never shows;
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
`signoff` jobs beside the flow's eight threads fit a machine of 15 cores. A local run of `.ci/run` with an empty `HOME` in a fresh clone of `a55bd34`, with
`THREADS=4 JOBS=3` beside the r15 pass at eight threads, passed in 1,954 s (at `ab3d408`, with `THREADS=3 JOBS=2`
beside two flow runs, in 1,283 s). CI's own settings on an idle machine have not been timed at six layers.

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
| `make report`, `make picture` | placement reports and picture, routed picture (`doc/salina_rb6_routed.png` and `doc/salina_rb6_placed.png` are r17's routed and placed pictures reduced by ImageMagick's `convert -resize 640x -colors 64`; `doc/routed.png` and `doc/routed_eco.png` are release 1.1's and release 1.2's routed four-layer blocks) |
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
