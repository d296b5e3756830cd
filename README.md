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

Figures in the table are from runs r3 and r4 (flow of commits `10dc633` and `11ab174`). The closure work since
then is in the flow of commit `7fe122b` and later, and its first full run, r6 (`make signoff` in a fresh clone with an
empty `build/`), has not finished at the time of writing; its records replace the table's figures when it does.

Closed:
- trial netlist: full-size RTL, model, testbench, flow through placement at 140 MHz;
- the first full pass: scan stitching with a lockup latch, a placed clock trunk up the strips with gate copies per
  tile and branch balancing, global and detailed route with antenna rounds, an ECO stage on the routed database,
  fill, GDS, hand-off views (`make views`), and the project's own checks, each seen failing on a bad input;
- in r3 and r4: hold at every corner and mode, clock insertion and skew, clock slew and port skew, antennas,
  fanout, DRC, LVS, IR drop, utilization, gate-level bench, idle power, the pair check on the routed database, the
  scan flush and the four-state run of the final netlist (the last four on r3);
- the outline is fixed in the floorplan script at the frozen figures, and the locked limits hold the die area and
  aspect;
- the scoreboard's answer registers run on the free clock, so no answer port reaches a clock-gate enable (record
  x2: bench, latency figures and mutant verdicts unchanged), and pre-tree repair sees each clock gate 0.8 ns ahead
  of its registers;
- each lane's cells are placed in a region of their own on its SRAM's pin side; every read-data register is placed
  at its SRAM pin and every SRAM input is driven from a cell at the pin (at placement: 7.8 fF at most on read data,
  0.145 ns at most on inputs, against 64 fF and 0.595 ns);
- the ECO stage times with sign-off's Liberty and capacitance scale, within 1 ps of sign-off on r4's database, and
  runs bounded check-and-mend rounds (record x1);
- mutant 0 is killed by the bench run `own_backlog`; mutants 19 and 20 are proved to change no port under the
  specified reset lengths (`make formal-mutants`: 19 on a cut of the reset synchronizers, slave and bridge with a
  check of the table units behind it, 20 on the table path; record x3). The proofs start every register that both
  designs share at zero, so a power-up value is not covered.

Open:
- setup at the slow corner: -0.219 ns at 19 endpoints in r4, -0.262 ns in x1 (r4's placement, so before the RTL and
  placement fixes above); r6 will show the effect of the fixes;
- slew and capacitance at SRAM pins (r4: 2 and 15 pins; x1: none and 1), and the slew of `test_mode` in x1, which
  the stitch stage now buffers;
- the flow's stages before the ECO read the kit's standard-cell Liberty (revision 0.1.4) while sign-off reads the
  platform's (0.1.3); the kit's tables read the worst data paths about 0.15 ns slower, which the earlier stages
  keep as margin.

**The block is not signed off.** No run has given SIGNOFF PASS.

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
with an empty `HOME` at commit `e2f467d` passed in about 41 minutes.

Other targets:

| target | what it does |
|---|---|
| `make gds` | the flow from synthesis to `build/flow/final.gds`, a stage at a time with a database after each |
| `make report`, `make picture` | placement reports and picture, routed picture (`doc/routed.png` is that picture reduced by ImageMagick's `convert -resize 640x -colors 64`) |
| `make views` | LEF, netlists, SPEF, SDC, share-port pin order and Liberty (slow, typical, fast) in `build/views/` |
| `make signoff` | everything above, the whole `signoff` run with `--record`, and beside it the own checks (floorplan, clock tree, utilization, idle power, scan flush, four-state on both netlists, pair check at three corners) |
| `make clock-tree utilization idle-power` | insertion and skew, utilization, idle against workload power |
| `make scan-flush fourstate-netlists pair-check` | scan flush, four-state on both netlists, pair check |
| `make checks-bad-inputs pair-check-bad fourstate-bad formal-bad` | each own check on an input that it must reject |
| `make formal-mutants` | formal port equivalence of the surviving mutants 19 and 20 against the design |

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
