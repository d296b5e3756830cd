# Salina-RB

Salina-RB is the calorimeter-seeded road builder of a Level-2 tracking trigger ASIC. One instance serves one
calorimeter trigger sector: it takes the sector's clusters, keeps the 16 with the highest E_T together with the
clusters that its east and west neighbours share across the sector edges, and returns for every event one 128-bit
module mask per silicon layer, plus a retire word once the layer readouts have answered. It is hardened as one flat
macro in IHP SG13G2 at 140 MHz, and the chip abuts four instances in an east-west row.

This build serves four layers (`NUM_LAYERS` = 4, the accepted size nearest the planned cell count) with two table
SRAMs and four geometry SRAMs. **Release 1.0 passed sign-off.** Its database was built by run r8 at commit `67cefe0`,
where `make signoff` gave SIGNOFF PASS (28 checks) and `signoff run signoff/salina_rb.toml --release` gave SIGNOFF
PASS (29 checks, nothing open). The release commit `b66e124` (tag `v1.0`) changes only the hand-off views, which
it writes with sign-off's standard-cell Liberty; rebuilt there from r8's database, the views pass the pair check,
the budget check and the row timing. At `67cefe0` the views had been written with the kit's newer Liberty, and the
row timing failed by 0.011 ns at `ret_ready` (record r7-r8). The release note is `doc/release.rst`, and the chip
team's guide is `doc/integration.rst`.

![routed layout](doc/routed.png)

## Targets and results

Figures come from run r8 at commit `67cefe0` (record `runs/r7-r8-signoff.rst`; `runs/signoff.csv` holds its
`--record` figures). The own checks ran on r8's final database in the same `make signoff` invocation, except the
pair check, the budget check and the row timing, which ran on the views rebuilt at `b66e124`.

| target | required | measured | run |
|---|---|---|---|
| throughput, `bench_throughput_pct` | at least 100 | 100.00 | r8 `bench` (`+test=workload`) |
| share latency, `bench_share_latency_cycles` | at most 4 | 3 | r8 `bench` |
| request latency, `bench_request_latency_cycles` | at most 30 | 29 | r8 `bench` |
| setup, routed, functional, slow / typical / fast | met | +0.095 / +1.460 / +2.241 ns | r8 `slack` |
| hold, routed, functional, slow / typical / fast | met | +0.181 / +0.092 / +0.044 ns | r8 `slack` |
| scan shift, setup / hold at the slow and fast corners | met | +7.340 / +0.256 ns slow, +8.919 / +0.070 ns fast | r8 `slack` |
| clock insertion, skew over both clocks | 2.7 ns, 0.6 ns | 2.626 ns, 0.353 ns routed and extracted | `scripts/clock_tree` on r8 |
| clock slew, port skew | 150 ps at typical, 0.5 ns | 39 ps, 0.270 ns | r8 `clocks` |
| outline, utilization | 1.5:1, 53%, die at most 3,710,000 um2 | core 1,552.32 x 2,328.48 um, die 1,572.48 x 2,358.72 um (3,709,040 um2, 1.500); 53.54% routed | floorplan, r8 `goals`, `scripts/utilization` on r8 |
| workload power | no bound | 159.04 mW at the typical corner | r8 `power` |
| idle standard-cell power | at most 15% of load | 8.83% (13.1 mW idle, typical corner) | `scripts/idle_power` on r8 |
| static IR drop | within 2% per rail | 0.159% (VDD), 0.126% (VSS) | r8 `ir` |
| DRC, LVS | clean | DRC clean (density not checked); LVS clean, 230,161 instances | r8 `drc`, `lvs` |
| routing, antennas | clean | 0 router violations, 0 opens, 0 shorts; 0 antenna nets | r8 `routing`, `antenna` |
| slew and capacitance | Liberty limits | 0 pins over; SRAM input slew 0.170 ns against 0.595 ns | r8 `electrical` |
| port buffers | every port buffered | every port, scan ports included | r8 `electrical` |
| pair check from the views | within 50 ps of flat | setup / hold 25 / 25 ps slow, 20 / 22 ps typical, 17 / 18 ps fast | `make pair-check` on r8's views at `b66e124` |
| row of four from the views | no negative slack | links +1.263 / +0.838 ns slow; worst port +0.073 ns setup (`ret_ready`, slow), +0.080 ns hold (fast) | `make row-timing` on r8's views at `b66e124` |
| views SDC against sign-off's budgets | within 1 ps | 0.000 ps at all 638 timed ports, both modes, three corners | `make view-budgets` on r8's views at `b66e124` |
| scan shift | 8 chains at 50 MHz | 8 chains, 11,122 scan flops, one lockup latch, flush passes on the final netlist | `make scan-flush` on r8 |
| four-state after reset | no unknown control output | passes on RTL, synthesis and final netlists | `make fourstate`, `make fourstate-netlists` on r8 |
| equivalence, final netlist against synthesis and RTL | proved | proved; 6 of 35,188 RTL compare points rest on 20,000 random cycles | r8 `equiv`, `rtl` |
| gate-level bench from random starts | pass | pass | r8 `gatesim` |
| coverage, mutants | 90% lines and branches, 85% / 70% | 98.8% / 98.5%; 28 of 30 (93.3%), 20 of 20; 19 and 20 survive and are proved port-equivalent | r8 `coverage`, `mutants`; `make formal-mutants` |
| cell count | about 32,000 planned, ceiling 64,000 | 57,785 after synthesis (52,697 logic cells); the specification's size is this measurement | r8 `size` |

## Status

Closed:
- the full flow from RTL to GDS and hand-off views in one `make`, with scan stitching and a lockup latch, a placed
  clock trunk with gate copies per tile and branch balancing, global and detailed route with antenna rounds, an ECO
  stage in check-and-mend rounds, fill and GDS; the own checks, each seen failing on a bad input;
- sign-off: SIGNOFF PASS on r8 in `make signoff` and with `--release`, `signoff/pending` empty;
- setup at the lanes' long paths: each ECO round sizes up or buffers every driver on a failing path whose edge
  passes 0.5 ns, and r8's rounds went from -0.245 ns to +0.095 ns (record r7-r8); the clock-gate enables, SRAM pins
  and ECO correlation as closed in records x1, x2 and r6;
- every scan port is buffered, and the final stage names each port's net after its port so that the netlist keeps
  the buffered scan inputs on their ports;
- hand-off: views SDC per mode and corner in plain SDC with the same port budgets as sign-off's, a manifest, the
  pair check on exactly the handed-off files, a timing run of four abutted instances, and the integration notes.

Open:
- the release rests on two invocations, `make signoff` at `67cefe0` and the views with their three checks at
  `b66e124`, not on one;
- r8 reused the stages from synthesis to detailed routing of the clean build r7, since their inputs are identical;
  no single invocation from an empty `build/` has run the final scripts end to end;
- the clock insertion delay is 2.626 ns, 74 ps under its limit, and the idle power 8.83%; their rise from 2.390 ns
  in r4 and 6.06% in r3 was not traced;
- the routed ECO cannot rebuffer (RSZ-0074, RSZ-0075) and sizes or buffers by its own step instead; its estimate
  right after a driver buffer reads pessimistic until the next extraction;
- the flow's stages before the ECO read the kit's standard-cell Liberty (revision 0.1.4), sign-off, the ECO and the
  hand-off views the platform's (0.1.3); timed with the kit's tables, r8's block reads `ret_ready` -0.007 ns of
  setup at the slow corner, which `doc/integration.rst` tells the chip team;
- DRC did not check metal density; the release run left out the kit's extra rules, which the `make signoff` run
  covers;
- the formal mutant proofs start every shared register at zero, so a power-up value is not covered.

RTL freeze: the RTL is frozen at commit `1222b6d`. The only later change, the scoreboard's answer registers, has its
reason and checks in `runs/x2-scoreboard-answers.rst`.

## Use

Required tools: `signoff` (the project's sign-off command), Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator,
Icarus Verilog and KLayout, with the IHP SG13G2 kit in `$PDK_ROOT`.

The test command, which CI runs:

    make test

It runs `signoff run signoff/salina_rb.toml --only lock,design,bench,mutants,coverage`, the flow through stitched
placement, `signoff run --early` on the placed database, the four-state run with its two bad inputs, the formal
mutant run on its two bad inputs, the row simulation, and the floorplan and scan check. A local run of `.ci/run`
with an empty `HOME` at commit `b66e124` passed in about 25 minutes.

Other targets:

| target | what it does |
|---|---|
| `make gds` | the flow from synthesis to `build/flow/final.gds`, a stage at a time with a database after each |
| `make report`, `make picture` | placement reports and picture, routed picture (`doc/routed.png` is that picture reduced by ImageMagick's `convert -resize 640x -colors 64`) |
| `make views` | LEF, netlists, SPEF, SDC per mode and corner, share-port pin order, Liberty (slow, typical, fast) and the manifest in `build/views/` |
| `make signoff` | everything above, the whole `signoff` run with `--record`, and beside it the own checks (floorplan, clock tree, utilization, idle power, scan flush, four-state on both netlists, pair check at three corners, views budgets, row timing) |
| `make clock-tree utilization idle-power` | insertion and skew, utilization, idle against workload power |
| `make scan-flush fourstate-netlists pair-check` | scan flush, four-state on both netlists, pair check |
| `make view-budgets row-timing` | port budgets of the views SDC against sign-off's, four abutted instances timed from the views |
| `make checks-bad-inputs pair-check-bad fourstate-bad formal-bad view-budgets-bad row-timing-bad` | each own check on an input that it must reject |
| `make formal-mutants` | formal port equivalence of the surviving mutants 19 and 20 against the design |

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
