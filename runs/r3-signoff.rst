Routed run r3 and its sign-off
==============================

r3 is the first layout built by ``make`` from synthesis to GDS in one folder (``build/flow3``), with the RTL of
commit ``1222b6d``. Synthesis to placement ran at commit ``d143619``'s flow (tie cells of eight loads, 23% allowance),
the clock tree at ``d143619`` (placed trunk), global route at ``cecac52`` (diodes follow their gates), detailed route
at ``cecac52``, the ECO stage at ``58a2a8d`` and the final stage at ``10dc633`` (nets renamed away from instance
names). The route stage's log ended in a Tcl error after it had written ``route.odb``, because the antenna loop
of ``1ce1a3a`` replaced the script while it ran; the later stages were run with ``make -o route``. Sign-off:
``signoff run --record -D flow_build=build/flow3``, in ``build/signoff/full_r3``.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - stage
     - result
   * - floorplan
     - core 1,552.32 x 2,328.48 um, die 1,572.48 x 2,358.72 um, 52.76% planned
   * - place, stitch (p7)
     - 704 tie cells added; setup +0.008 ns, 68,697 cells, 48.2% utilization, no overflow (``make report``)
   * - clock tree
     - 202 gate copies, 16 taps of seven ``sg13g2_buf_16`` each from the pin, 908 balancing buffers; mean arrival
       clk 2.200 ns, aclk 2.176 ns; setup -0.451 ns and hold +0.048 ns after repair; ``scripts/clock_tree``
       2.282 ns insertion, 0.160 ns skew (861 s)
   * - global route
     - no overflow (28.4% usage), 1,596 diodes, antennas repaired to 0; setup -0.914 ns at global route (1,126 s)
   * - detailed route
     - 23,306 violations after the first pass, 0 after the 4th; 64 antenna nets, 1 after the first round, 0 after
       the second; a third route ran with nothing to repair (4,297 s)
   * - ECO
     - extracted before repair: setup -0.690 ns at 237 endpoints, hold -0.015 ns at 6; 42 cells sized up and 23
       hold buffers; after rerouting and a fresh extraction: setup -0.478 ns at 19 endpoints, hold +0.047 ns;
       0 router violations, 0 antenna nets (963 s)
   * - final
     - 56 nets renamed; setup -0.274 ns and hold +0.010 ns on the final stage's own nominal extraction

Own checks on the final database (``make -o route FLOW_BUILD=build/flow3 ...``):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - result
   * - ``scripts/clock_tree``
     - insertion 2.393 ns, skew 0.280 ns over clk and aclk, 6 SRAM clock pins, PASS
   * - ``scripts/utilization``
     - 53.40%, PASS
   * - ``make scan-flush``
     - 8 chains of 1,390 or 1,391 flops, PASS
   * - ``make fourstate-netlists``
     - synthesis and final netlists, 7,173 edges, no unknown control output, PASS
   * - ``make views pair-check``
     - every boundary path within 10 / 18 ps (slow setup / hold) and 8 / 10 ps (fast), PASS
   * - ``scripts/idle_power``
     - 6.06% (8.923 mW idle against 147.249 mW busy, typical corner), PASS

Sign-off
--------

From ``build/signoff/full_r3`` (lines that ``signoff`` printed)::

   FAIL  slack        setup/func/slow_1p08V_125C: -0.30196 ns, ans_valid[2] to
                      u_scoreboard.u_gate.u_cell_tile_5_11/GATE; 43 of 22824 endpoints miss, by 4.15 ns in all
   FAIL  electrical   slew/func/slow_1p08V_125C: 16 pins over; worst g_layer[1].u_geometry.u_ram.u_macro/A_MEN
                      0.9303 ns (at most 0.5952)
   FAIL  electrical   capacitance/func/slow_1p08V_125C: 49 pins over; worst u_table_front.u_cot_ram.u_macro/A_DOUT[2]
                      99.33 fF (at most 64)
   FAIL  antenna      pending/nets: nothing fails under the pending row salina_rb:antenna:nets: remove the row
   PASS  drc          3 of 3 items passed, 4698 s
   PASS  lvs          11 of 11 items passed, 1429 s
   SIGNOFF FAIL salina_rb (not signed off): 24 passed; failed: gatesim, antenna, slack, clocks, electrical

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - check
     - r2
     - r3
   * - slack, setup slow / typical / fast
     - -1.235 ns (1,115 endpoints) / met / met
     - -0.302 ns (43 endpoints) / +1.060 / +1.830 ns
   * - slack, hold slow / typical / fast
     - -0.400 / -0.286 / -0.218 ns
     - +0.152 / +0.087 / +0.052 ns
   * - clocks
     - port skew 1.46 ns, clock slew 344 ps at typical
     - pass: port skew 0.122 ns, clock slew 46 ps at typical, mean arrival 2.155 ns
   * - electrical
     - slew 1,027 pins (7.2 ns), capacitance 50 pins (95 fF), fanout 67 pins (32)
     - slew 16 pins (0.93 ns), capacitance 49 pins (99 fF), fanout met
   * - antenna
     - 4 nets
     - 0 nets (fails only on the stale pending row)
   * - gatesim
     - reset tests fail from random starts
     - pass (fails only on the stale pending row)
   * - ir, power
     - 0.35%, 160.71 mW
     - 0.131% (VDD), 158.19 mW
   * - drc, lvs, routing
     - clean
     - clean, 0 router violations, 5.84 m of wire

The checks antenna, gatesim and clocks failed only on pending rows that r3 made stale, which the next commit
removes. Every other check passed: lock, design, size, bench, structure, placement, grid, coverage, crossings,
macros, parasitics, corners, exceptions, constrained, sdc, equiv, power, routing, mutants, ir, rtl, lvs, drc and
goals.

Diagnosis
---------

The placed trunk removed the clock wires that went round the SRAMs. Routed and extracted, the registers and SRAM
clock pins of both clocks lie within 0.28 ns, against 1.72 ns in r2, and the hold misses of r2 (-0.40 ns) are gone
before the ECO adds 23 buffers. The tie cells with at most eight loads removed the 7.2 ns slews of r2, and the
antenna rounds after detailed routing left no antenna net.

Setup still misses at the slow corner by 0.30 ns at 43 endpoints. The worst path runs from ``ans_valid[2]`` (3.6 ns
port budget) through four gates and a fanout tree into the enables of the scoreboard's clock-gate copies, whose
clock arrives at 0.96 ns while the registers see 1.6 to 1.9 ns. The others run from lane 2's cot scale into its
geometry SRAM address and from the geometry edges into the union banks, both across long wires. The ECO stage sizes
cells only, since the resizer cannot rebuffer on the routed database's guides.

The electrical misses are at SRAM pins. The read-data registers lie up to 330 um from the SRAM outputs (99 fF
against 64 fF), and repair at placement judged them with no margin. A tie cell that serves four BIST pins along an
SRAM edge, and the memory enables, whose nets took antenna diodes after repair, break the SRAM inputs' 0.595 ns slew
limit at the slow corner.

Run r4: the ECO stage with slew and capacitance mending
--------------------------------------------------------

r4 takes r3's routed database into ``build/flow4`` and reruns the ECO stage of commit ``11ab174``, which also mends
the nets that its own extraction finds over a slew or capacitance limit, then fill, final and GDS
(``make -o route FLOW_BUILD=build/flow4 gds picture``). The stage mended 171 nets with 34 tie cells beside SRAM pins,
67 buffers and 97 drivers sized up, and rerouted 524 nets with 0 router violations and 0 antenna nets (1,987 s).
Sign-off: ``signoff run --record -D flow_build=build/flow4`` in ``build/signoff/full_r4``::

   OPEN  electrical   slew/func/slow_1p08V_125C: 2 pins over; worst u_table_front.u_cot_ram.u_macro/A_MEN
                      0.6207 ns (at most 0.5952)
   OPEN  electrical   capacitance/func/slow_1p08V_125C: 15 pins over; worst
                      g_layer[1].u_geometry.u_ram.u_macro/A_DOUT[20] 77.29 fF (at most 64)
   OPEN  slack        setup/func/slow_1p08V_125C: -0.21879 ns, ans_valid[2] to
                      u_scoreboard.u_gate.u_cell_tile_1_4/GATE; 19 of 22824 endpoints miss, by 1.761 ns in all
   SIGNOFF OPEN salina_rb (not signed off): 27 passed; open: slack, electrical

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - check
     - r3
     - r4
   * - setup slow / typical / fast
     - -0.302 ns (43 endpoints) / +1.060 / +1.830 ns
     - -0.219 ns (19 endpoints) / +1.097 / +1.845 ns
   * - hold slow / typical / fast
     - +0.152 / +0.087 / +0.052 ns
     - +0.155 / +0.089 / +0.053 ns
   * - electrical, slow corner
     - slew 16 pins (0.93 ns), capacitance 49 pins (99 fF)
     - slew 2 pins (0.62 ns), capacitance 15 pins (77 fF)
   * - clocks
     - skew 0.304 ns, port skew 0.160 ns, slew 46 ps
     - skew 0.301 ns, port skew 0.158 ns, slew 41 ps
   * - ir, power, drc, lvs
     - 0.131%, 158.19 mW, clean, clean
     - 0.131%, 158.21 mW, clean, clean

``scripts/utilization`` gives 53.44% and ``scripts/clock_tree`` 2.390 ns and 0.278 ns on r4's final database. The
scan flush, four-state, pair and idle power checks ran on r3 only.

The misses left are at the margin of the ECO stage's own extraction, which reads both corners at nominal
capacitance while sign-off adds 12% at the slow corner. A trial (r5, ``build/flow5``, not committed) wrote the
ECO's slow and fast SPEFs with capacitance times 1.12 and 0.88: a partial sign-off (slack, electrical, antenna,
routing, clocks) gave capacitance at 3 pins (71 fF) but slew at 10 pins (0.64 ns), and setup -0.227 ns at 14
endpoints, so one mending pass does not converge either way. A second check and mending round after the reroute is
the next step.
