# Salina-RB

Salina-RB is the calorimeter-seeded road builder of a Level-2 tracking trigger ASIC. One instance serves one
calorimeter trigger sector: it takes the sector's clusters, keeps the 16 with the highest E_T together with the
clusters that its east and west neighbours share across the sector edges, and returns for every event one 128-bit
module mask per silicon layer, plus a retire word once the layer readouts have answered. It is hardened as one flat
macro in IHP SG13G2 at 140 MHz, and the chip abuts four instances in an east-west row.

This build serves four layers (`NUM_LAYERS` = 4, the accepted size nearest the planned cell count) with two table
SRAMs and four geometry SRAMs. **It is not signed off.** The last full run, r6 (`make signoff` in a fresh clone of
commit `7fe122b` with an empty `build/`), met setup, hold, slew and capacitance at every corner, passed DRC, LVS and
every own check, and ended SIGNOFF FAIL on one item: two scan ports without a buffer (`port_buffers`). The other two
failing lines were pending rows of r4 that nothing failed under any more. The fix is in the stitch stage and has not
been run through routing.

![routed layout](doc/routed.png)

## Targets and results

Routed figures come from run r6 (`make signoff` at commit `7fe122b`, record `runs/r6-signoff.rst`; `runs/signoff.csv`
holds its `--record` figures). The own checks ran on r6's final database in the same invocation.

| target | required | measured | run |
|---|---|---|---|
| throughput, `bench_throughput_pct` | at least 100 | 100.00 | r6 `bench` (`+test=workload`) |
| share latency, `bench_share_latency_cycles` | at most 4 | 3 | r6 `bench` |
| request latency, `bench_request_latency_cycles` | at most 30 | 29 | r6 `bench` |
| setup, routed, functional, slow / typical / fast | met | +0.030 / +1.548 / +2.292 ns | r6 `slack` |
| hold, routed, functional, slow / typical / fast | met | +0.174 / +0.088 / +0.035 ns | r6 `slack` |
| scan shift, setup / hold at the slow and fast corners | met | +7.442 / +0.235 ns slow, +8.911 / +0.052 ns fast | r6 `slack` |
| clock insertion, skew over both clocks | 2.7 ns, 0.6 ns | 2.624 ns, 0.326 ns routed and extracted | `scripts/clock_tree` on r6 |
| clock slew, port skew | 150 ps at typical, 0.5 ns | 39 ps, 0.263 ns | r6 `clocks` |
| outline, utilization | 1.5:1, 53%, die at most 3,710,000 um2 | core 1,552.32 x 2,328.48 um, die 1,572.48 x 2,358.72 um (3,709,040 um2, 1.500); 52.7% planned, 48.4% placed, 53.5% routed | floorplan, r6 `goals`, `scripts/utilization` on r6 |
| workload power | no bound | 159.05 mW at the typical corner | r6 `power` |
| idle standard-cell power | at most 15% of load | 8.84% (13.1 mW idle, 148.4 mW workload, typical corner) | `scripts/idle_power` on r6 |
| static IR drop | within 2% per rail | 0.159% | r6 `ir` |
| DRC, LVS | clean | DRC clean (the deck did not check density); LVS clean | r6 `drc`, `lvs` |
| routing, antennas | clean | 0 router violations; 0 antenna nets | r6 `routing`, `antenna` |
| slew, capacitance at SRAM pins | Liberty limits | 0.173 ns against 0.595 ns; 12.4 fF against 64 fF | r6 `electrical` |
| port buffers | every port buffered | **2 scan ports unbuffered** (`scan_in[3]`, `scan_out[0]`) | r6 `electrical` |
| pair check | within 50 ps | setup / hold 24 / 32 ps slow, 19 / 26 ps typical, 17 / 21 ps fast | `make pair-check` on r6 |
| scan shift | 8 chains at 50 MHz | 8 chains of 1,390 or 1,391 flops, one lockup latch, flush passes on the final netlist | `make scan-flush` on r6 |
| four-state after reset | no unknown control output | passes on RTL, synthesis and final netlists | `make fourstate` (x2), `make fourstate-netlists` on r6 |
| equivalence, final netlist against synthesis and RTL | proved | proved | r6 `equiv`, `rtl` |
| gate-level bench from random starts | pass | pass | r6 `gatesim` |
| coverage, mutants | 90% lines and branches, 85% / 70% | 98.8% / 98.5%; 27 of 30, 20 of 20 in r6; mutant 0 caught once `own_backlog` is listed, 19 and 20 proved port-equivalent | r6 `coverage`, `mutants`; CI run at `e2f467d`; `make formal-mutants` |
| cell count | about 32,000 planned, ceiling 64,000 | 57,785 after synthesis (52,697 logic cells); the specification's size is now this measurement | r6 `size` |

## Status

Figures are from run r6 at commit `7fe122b`. Later commits change the stitch stage (scan port buffers), the bench's
run list (`own_backlog`), the formal mutant runs and the documents; none of them has been through a full run.

Closed:
- the full flow from RTL to GDS and hand-off views in one `make`, with scan stitching and a lockup latch, a placed
  clock trunk with gate copies per tile and branch balancing, global and detailed route with antenna rounds, an ECO
  stage in check-and-mend rounds, fill and GDS; the own checks, each seen failing on a bad input;
- in r6: setup and hold at every corner and mode, slew and capacitance at every SRAM pin, clocks, antennas, DRC,
  LVS, IR drop, equivalence, gate-level bench, power, and every own check;
- the outline is fixed in the floorplan script at the frozen figures, and the locked limits hold die area and aspect;
- the scoreboard's answer registers run on the free clock, so no answer port reaches a clock-gate enable (record x2),
  and pre-tree repair sees each clock gate 0.8 ns ahead of its registers;
- each lane's cells lie in a region of their own on its SRAM's pin side; every read-data register is placed at its
  SRAM pin and every SRAM input is driven from a cell at the pin;
- the ECO stage times with sign-off's Liberty and capacitance scale (within 1 ps of sign-off on r4, equal on r6) and
  runs bounded rounds (record x1);
- mutant 0 is killed by the bench run `own_backlog`; mutants 19 and 20 are proved to change no port under the
  specified reset lengths (`make formal-mutants`, record x3). The proofs start every register that both designs
  share at zero, so a power-up value is not covered.

Open:
- `port_buffers`: in r6, `scan_in[3]` and `scan_out[0]` met their chain's flop directly. The stitch stage now
  buffers every scan port (commit after `7fe122b`, tried on r6's placement only); the item stands in
  `signoff/pending` until a full run shows it;
- the clock insertion delay rose to 2.624 ns (76 ps under the limit) and idle power to 8.84%; the causes were not
  traced;
- the routed ECO cannot rebuffer (RSZ-0074 and RSZ-0075 on a few nets), so it repairs setup by sizing;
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
