# Salina-RB

Salina-RB is the calorimeter-seeded road builder of a Level-2 tracking trigger ASIC. One instance serves one
calorimeter trigger sector: it takes the sector's clusters, keeps the 16 with the highest E_T together with the
clusters that its east and west neighbours share across the sector edges, and returns for every event one 128-bit
module mask per silicon layer, plus a retire word once the layer readouts have answered. It is hardened as one flat
macro in IHP SG13G2 at 140 MHz, and the chip abuts four instances in an east-west row.

This build serves four layers (`NUM_LAYERS` = 4, the accepted size nearest the planned cell count) with two table
SRAMs and four geometry SRAMs. **It is not signed off.** The block is routed to GDS and `signoff` has run in full;
the misses stand in `signoff/pending` and in the table below.

![routed layout](doc/routed.png)

## Targets and results

Routed figures come from the full sign-off run r2 (`signoff run --record`, figures in `runs/signoff.csv`) on the
layout of runs r1 and r2, which skips the ECO stage. Placement figures come from run p6. The layout was built from
the RTL of commit `1222b6d` with the flow of commits `46a9d51` to `7c34afc` (see `runs/r1-r2-signoff.rst`).

| target | required | measured | run |
|---|---|---|---|
| throughput, `bench_throughput_pct` | at least 100 | 100.00 | bench `+test=workload` |
| share latency, `bench_share_latency_cycles` | at most 4 | 3 | bench `+test=workload` |
| request latency, `bench_request_latency_cycles` | at most 30 | 29 | bench `+test=workload` |
| setup at the slow corner, placed | trial goal -0.36 ns | -0.007 ns WNS, -0.007 ns TNS | p6 |
| setup, routed, slow / typical / fast | met | -1.235 ns (1,115 endpoints) / met / met | r2 `slack` |
| hold, routed, slow / typical / fast | met | -0.400 / -0.286 / -0.218 ns | r2 `slack` |
| clock insertion, skew over both clocks | 2.7 ns, 0.6 ns | 4.413 ns, 1.719 ns routed; 3.147 ns, 0.353 ns after the tree | `scripts/clock_tree` on r2 and on the tree stage |
| outline, utilization | 1.5:1, 53% | core 1,512 x 2,268 um (1.500), die 1,532 x 2,298 um; 52.8% planned, 50.5% placed, 56.4% routed with tree and repair | p6, `scripts/utilization` on r2 |
| workload power | no bound | 160.71 mW at the typical corner | r1 `power` |
| idle standard-cell power | at most 15% of load | 10.52% (15.8 mW idle, 149.8 mW workload, typical corner) | `scripts/idle_power` on r2 |
| static IR drop | within 2% per rail | 0.35% (VDD) | r1 and r2 `ir` |
| DRC, LVS | clean | DRC clean in r1 and r2 (the deck did not check density); LVS clean | r1 and r2 `drc`, `lvs` |
| routing, antennas | clean | 0 router violations; 4 antenna nets | r2 `routing`, `antenna` |
| pair check | within 50 ps | 9 ps on the placed database; not run routed | `make pair-check` |
| scan shift | 8 chains at 50 MHz | 8 chains of 1,390 or 1,391 flops, one lockup latch, flush passes on the final netlist | `make scan-flush` on r2 |
| four-state after reset | no unknown control output | passes on RTL and synthesis netlist; final netlist has no unknown but one AXI read hangs in Icarus | `tests/fourstate` |
| equivalence, final netlist against synthesis and RTL | proved | proved | r2 `equiv`, `rtl` |
| coverage, mutants | 90% lines and branches, 85% / 70% | 98.8% / 98.5%; 28 of 30, 20 of 20 | `make bench` |
| cell count | about 32,000 (ceiling 48,000 logic cells) | 57,873 cells with buffers and ties; the size check passes | synthesis, r2 `size` |


## Status

Figures are from commit `4149b2a` and earlier as named above; the README's commit adds only records.

Closed:
- trial netlist: full-size RTL, model, testbench, flow through placement at 140 MHz, placed WNS -0.007 ns (p6);
- the first full pass: scan stitching, clock tree with gate copies and branch balancing, global and detailed
  route, antenna repair, fill, GDS, hand-off views (`make views`), the pair check, own checks for clock tree,
  utilization, idle power, scan flush and four-state on netlists, and two full `signoff` runs (r1, r2);
- sign-off checks that pass in r2: lock, design, bench, coverage, mutants, size, structure, equiv, rtl, crossings,
  placement, macros, grid, routing, power, ir, drc, lvs, corners, parasitics, sdc, constrained, exceptions,
  goals. r2 ended SIGNOFF FAIL with 24 checks passed (gatesim, antenna, slack, clocks and electrical failed); the
  figures of r1 and r2 are in `runs/signoff.csv`.

Open (each stands in `signoff/pending` with its figure):
- setup at the slow corner after routing (-1.235 ns) and hold at every corner (-0.40 ns at worst): the ECO stage,
  which should repair them on the routed database, stops with RSZ-0074 in `repair_timing`;
- the clock tree: 0.35 ns of skew after the tree became 1.72 ns after routing, because the clock routes into the
  lane pair channels go round the SRAMs; insertion is 4.4 ns against 2.7 ns;
- electrical: the reset tree's slew at the scoreboard, the SRAM read-data loads, fanout 32 at the first buffer of
  gated clock trees; 4 antenna nets; utilization 56.4%;
- gatesim: fixed in the bench after r2 and checked on the synthesis netlist, not yet rerun by sign-off;
- the pair check on the routed database, and the four-state run of the final netlist (one hanging AXI read);
- the cell count, about twice the plan because of the three 32-word queues of the ingest.

**The block is not signed off.** No run has given SIGNOFF PASS.


RTL freeze: the RTL is frozen at commit `1222b6d`. A later RTL change needs a reason from a report, a review or a
failing test, and is recorded in `runs/`.

## Use

Required tools: `signoff` (the project's sign-off command), Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator,
Icarus Verilog and KLayout, with the IHP SG13G2 kit in `$PDK_ROOT`.

The test command, which CI runs:

    make test

It runs `signoff run signoff/salina_rb.toml --only lock,design,bench,mutants,coverage`, the flow through stitched
placement, `signoff run --early` on the placed database, the four-state and row simulations, and the floorplan and
scan check.

Other targets:

| target | what it does |
|---|---|
| `make gds` | the flow from synthesis to `build/flow/final.gds`, a stage at a time with a database after each |
| `make report`, `make picture` | placement reports and picture, routed picture |
| `make views` | LEF, netlists, SPEF, SDC, share-port pin order and Liberty (slow, typical, fast) in `build/views/` |
| `make signoff` | everything above, the whole `signoff` run with `--record`, then the own checks |
| `make clock-tree utilization idle-power` | insertion and skew, utilization, idle against workload power |
| `make scan-flush fourstate-netlists pair-check` | scan flush, four-state on both netlists, pair check |
| `make checks-bad-inputs pair-check-bad` | each own check on an input that it must reject |

A flow stage reruns only when its inputs, its command, or a setting that its scripts read has changed. The thread
count is pinned at 8 (`THREADS` in `flow/settings.mk`), and a run repeats exactly at that count.

Hand-off notes for chip integration:
- Each Liberty corner comes as `salina_rb_<corner>.lib` (latest clock-to-output arrivals) and
  `salina_rb_<corner>_early.lib` (earliest); read them with `read_liberty -max` and `-min`, and derate the macro's
  delays as any other cell. The input constraints carry the block's own derates already.
- The SDCs source `/opt/signoff/sdc.tcl` for `at_mean_arrival`, which sets the port budgets from the mean register
  clock arrival. A chip flow without that file needs the equivalent `-reference_pin` form.
- The share ports are in `build/views/share_pin_order.csv`, mirrored between the west and east edges.

| folder | content |
|---|---|
| `rtl/` | the design, one module per file |
| `model/` | the reference model |
| `tb/` | the top-level testbench |
| `tests/` | row, four-state, scan flush, pair and power simulations, and the project's test inputs |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | synthesis and physical flow, one script per stage, and the hand-off views |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `scripts/` | floorplan, clock tree, utilization, idle power and pair checks |
| `doc/` | specification, interface, design review |
| `runs/` | run table, run records and `signoff.csv` |
