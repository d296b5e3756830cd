# Salina-RB

Salina-RB is the calorimeter-seeded road builder of a Level-2 tracking trigger ASIC. One instance serves one
calorimeter trigger sector: it takes the sector's clusters, keeps the 16 with the highest E_T together with the
clusters that its east and west neighbours share across the sector edges, and returns for every event one 128-bit
module mask per silicon layer, plus a retire word once the layer readouts have answered. It is hardened as one flat
macro in IHP SG13G2 at 140 MHz, and the chip abuts four instances in an east-west row.

This build serves four layers (`NUM_LAYERS` = 4, the accepted size nearest the planned cell count) with two table
SRAMs and four geometry SRAMs. **It is not signed off.** The block is built by `make` from synthesis to GDS and
`signoff` has run in full; setup at the slow corner and the electrical limits at a few SRAM pins still miss, as
listed in `signoff/pending` and in the table below. The last run ended SIGNOFF OPEN with 27 checks passed.

![routed layout](doc/routed.png)

## Targets and results

Routed figures come from the full sign-off runs r3 and r4 (`signoff run --record`; `runs/signoff.csv` holds r4's
figures). `make` built r3 in one folder from the RTL of commit `1222b6d` with the flow of commits `d143619` to
`10dc633`; r4 reran the ECO stage of commit `11ab174` on r3's routed database (see `runs/r3-signoff.rst`). The
scan flush, four-state, pair and idle power checks ran on r3, the clock tree and utilization checks on both.

| target | required | measured | run |
|---|---|---|---|
| throughput, `bench_throughput_pct` | at least 100 | 100.00 | bench `+test=workload` |
| share latency, `bench_share_latency_cycles` | at most 4 | 3 | bench `+test=workload` |
| request latency, `bench_request_latency_cycles` | at most 30 | 29 | bench `+test=workload` |
| setup at the slow corner, placed | trial goal -0.36 ns | +0.008 ns WNS | p7 (`make report`) |
| setup, routed, slow / typical / fast | met | -0.219 ns (19 endpoints) / +1.097 / +1.845 ns | r4 `slack` |
| hold, routed, slow / typical / fast | met | +0.155 / +0.089 / +0.053 ns | r4 `slack` |
| clock insertion, skew over both clocks | 2.7 ns, 0.6 ns | 2.390 ns, 0.278 ns routed and extracted | `scripts/clock_tree` on r4 |
| clock slew, port skew | 150 ps at typical, 0.5 ns | 41 ps, 0.158 ns | r4 `clocks` |
| outline, utilization | 1.5:1, 53% | core 1,552.32 x 2,328.48 um (1.500), die 1,572.48 x 2,358.72 um; 52.8% planned, 48.2% placed, 53.4% routed | floorplan, p7, `scripts/utilization` on r4 |
| workload power | no bound | 158.21 mW at the typical corner | r4 `power` |
| idle standard-cell power | at most 15% of load | 6.06% (8.9 mW idle, 147.2 mW workload, typical corner) | `scripts/idle_power` on r3 |
| static IR drop | within 2% per rail | 0.131% (VDD), 0.122% (VSS) | r3 and r4 `ir` |
| DRC, LVS | clean | DRC clean (the deck did not check density); LVS clean | r3 and r4 `drc`, `lvs` |
| routing, antennas | clean | 0 router violations; 0 antenna nets | r3 and r4 `routing`, `antenna` |
| slew, capacitance, fanout | Liberty limits | 2 SRAM enables over their slew limit (0.62 ns against 0.595 ns), 15 SRAM outputs over 64 fF (77 fF); fanout met | r4 `electrical` (r3: 16 pins, 49 pins) |
| pair check | within 50 ps | 10 / 18 ps (slow setup / hold), 8 / 10 ps (fast) | `make pair-check` on r3 |
| scan shift | 8 chains at 50 MHz | 8 chains of 1,390 or 1,391 flops, one lockup latch, flush passes on the final netlist | `make scan-flush` on r3 |
| four-state after reset | no unknown control output | passes on RTL, synthesis and final netlists | `make fourstate fourstate-netlists` on r3 |
| equivalence, final netlist against synthesis and RTL | proved | proved | r3 and r4 `equiv`, `rtl` |
| gate-level bench from random starts | pass | pass | r3 and r4 `gatesim` |
| coverage, mutants | 90% lines and branches, 85% / 70% | 98.8% / 98.5%; 28 of 30, 20 of 20 | r4 `coverage`, `mutants` |
| cell count | about 32,000 (ceiling 48,000 logic cells) | 57,867 cells with buffers and ties after synthesis; the size check passes | synthesis, r4 `size` |

## Status

Figures are from commits `10dc633` (flow of r3) and `11ab174` (ECO stage of r4); the records follow in later
commits that change no script.

Closed:
- trial netlist: full-size RTL, model, testbench, flow through placement at 140 MHz;
- the first full pass: scan stitching with a lockup latch, a placed clock trunk up the strips with gate copies per
  tile and branch balancing, global and detailed route with antenna rounds, an ECO stage on the routed database,
  fill, GDS, hand-off views (`make views`), and the project's own checks, each seen failing on a bad input;
- in r3 and r4: hold at every corner and mode, clock insertion and skew, clock slew and port skew, antennas,
  fanout, DRC, LVS, IR drop, utilization, gate-level bench, idle power, the pair check on the routed database, the
  scan flush and the four-state run of the final netlist (the last four on r3).

Open (each stands in `signoff/pending` with its figure):
- setup at the slow corner, -0.219 ns at 19 endpoints (r4): `ans_valid` into the enables of the scoreboard's
  clock-gate copies, whose clock arrives 0.6 ns before the registers', and lane 2's long wires into its geometry
  address; the ECO stage repairs setup by sizing only;
- slew at 2 SRAM enables (0.62 ns against 0.595 ns) and capacitance at 15 SRAM read-data pins (77 fF against
  64 fF) in r4: the ECO stage mends such nets in one pass from its own extraction, which reads less capacitance than
  sign-off's slow corner;
- the cell count, about twice the plan because of the three 32-word queues of the ingest;
- the surviving mutants 19 and 20, which change no output within the specified reset lengths.

**The block is not signed off.** No run has given SIGNOFF PASS.

RTL freeze: the RTL is frozen at commit `1222b6d`. A later RTL change needs a reason from a report, a review or a
failing test, and is recorded in `runs/`.

## Use

Required tools: `signoff` (the project's sign-off command), Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator,
Icarus Verilog and KLayout, with the IHP SG13G2 kit in `$PDK_ROOT`.

The test command, which CI runs:

    make test

It runs `signoff run signoff/salina_rb.toml --only lock,design,bench,mutants,coverage`, the flow through stitched
placement, `signoff run --early` on the placed database, the four-state run with its two bad inputs, the row
simulation, and the floorplan and scan check.

Other targets:

| target | what it does |
|---|---|
| `make gds` | the flow from synthesis to `build/flow/final.gds`, a stage at a time with a database after each |
| `make report`, `make picture` | placement reports and picture, routed picture (`doc/routed.png` is that picture reduced by ImageMagick's `convert -resize 640x -colors 64`) |
| `make views` | LEF, netlists, SPEF, SDC, share-port pin order and Liberty (slow, typical, fast) in `build/views/` |
| `make signoff` | everything above, the whole `signoff` run with `--record`, then the own checks |
| `make clock-tree utilization idle-power` | insertion and skew, utilization, idle against workload power |
| `make scan-flush fourstate-netlists pair-check` | scan flush, four-state on both netlists, pair check |
| `make checks-bad-inputs pair-check-bad fourstate-bad` | each own check on an input that it must reject |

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
