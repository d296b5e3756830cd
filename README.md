# Salina-RB

Salina-RB is the calorimeter-seeded road builder of a Level-2 tracking trigger ASIC. One instance serves one
calorimeter trigger sector: it takes the sector's clusters, keeps the 16 with the highest E_T together with the
clusters that its east and west neighbours share across the sector edges, and returns for every event one 128-bit
module mask per silicon layer, plus a retire word once the layer readouts have answered. It is hardened as one flat
macro in IHP SG13G2 at 140 MHz, and the chip abuts four instances in an east-west row.

This build serves four layers (`NUM_LAYERS` = 4, the accepted size nearest the planned cell count) with two table
SRAMs and four geometry SRAMs. **It is not signed off.** The design is at the trial-netlist stage: RTL, model,
testbench and flow through stitched placement. Clock tree, routing, GDS and the hand-off views are not built yet.

![placed layout](doc/placed.png)

## Targets and results

Figures come from the runs named beside them, at commit given under Status. Placement figures are estimates from
placement parasitics.

| target | required | measured | run |
|---|---|---|---|
| throughput, `bench_throughput_pct` | at least 100 | 100.00 | bench `+test=workload` |
| share latency, `bench_share_latency_cycles` | at most 4 | 3 | bench `+test=workload` |
| request latency, `bench_request_latency_cycles` | at most 30 | 29 | bench `+test=workload` |
| setup at the slow corner, placed | met (trial goal -0.36 ns) | -1.667 ns WNS, -7,164 ns TNS | runs p4 |
| hold at the fast corner | met | -0.299 ns before any hold repair | runs p4 |
| outline aspect, utilization | 1.5, 53% | core 1,502 x 2,253 um (1.500), 52.7% planned, 49.2% placed | floorplan check, runs p4 |
| global route at placement | no overflow | 0 overflow, 35% usage | runs p4 |
| clock insertion, skew | 2.7 ns, 0.6 ns | no clock tree yet | |
| idle power | at most 15% of load | not measured | |
| static IR drop | within 2% per rail | not measured | |
| DRC, LVS | clean | no layout yet | |
| pair check | within 50 ps | not built | |
| scan shift | 8 chains at 50 MHz | 8 chains of 1,348 or 1,349 flops stitched, one lockup latch; flush not simulated | runs p4 |

## Status

Placement figures are from commit `0d48e10` (runs p4), bench figures from `signoff run --only lock,design,bench,mutants` at the same commit, where mutants catch 27 of 30 (90%) and 20 of 20 in control logic.

Closed:
- specification, interface and review table (`doc/`), reference model, RTL of every unit at full size;
- the self-checking testbench: all eleven runs pass, and the mutant check passes;
- the four-instance row simulation and the four-state reset simulation pass;
- the flow from synthesis through floorplan, scan replacement, power grid, placement and chain stitching, with a
  floorplan and scan check.

Open:
- placed timing misses by 1.7 ns (runs p4); RTL work on the share queue's tag compare, the lane product and the
  scoreboard match is next;
- three mutants survive, none of which the ports can show as far as the bench work found: a counter gate-enable bit
  that is always 0 after reset (the clock then only stays on), the table request register without reset (it is
  low again within the 8-cycle minimum of `rst_n`), and the cot SRAM's read enable held high during writes (its
  output is read only after a fresh read);
- the cell count after placement (65,446) is above the planned 32,000 by about twice; the three 32-word queues of
  the ingest take 22,500 cells;
- clock tree, routing, GDS, hand-off views, the pair check, idle power, IR drop and the scan flush;
- the full `signoff` run; items that fail stand in `signoff/pending`.

## Use

Required tools: `signoff` (the project's sign-off command), Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator,
Icarus Verilog and KLayout, with the IHP SG13G2 kit in `$PDK_ROOT`.

The test command, which CI runs:

    make test

It runs `signoff run signoff/salina_rb.toml --only lock,design,bench,mutants`, the flow through stitched
placement, `signoff run --early` on the placed database, the four-state and row simulations, and the floorplan
check. `make report` adds the placement reports and the layout picture under `build/flow/`; `make signoff` runs
every check.

| folder | content |
|---|---|
| `rtl/` | the design, one module per file |
| `model/` | the reference model |
| `tb/` | the top-level testbench |
| `tests/` | row simulation, four-state simulation |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | synthesis and physical flow, one script per stage |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `scripts/` | the floorplan and scan check |
| `doc/` | specification, interface, design review |
| `runs/` | run table and records |
