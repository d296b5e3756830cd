Routed runs r1 and r2 and the first full sign-off
=================================================

The first routed database was built from the placement of p6 (RTL of commit ``1222b6d``). The clock tree stage ran
from ``make gds`` with the flow of commit ``46a9d51``. Global routing then overflowed after the tree, so the later
stages were run one session each with the scripts and settings of commit ``f56e0d6`` onwards (global route
adjustments), ``31c85fb`` (router layers) and, for r2, ``7c34afc`` (final stage). Both runs skip the ECO stage, which
stops on the routed database (see below), and take the routed database straight to fill, the final stage and the
GDS.

- r1: ``signoff run --record`` on ``build/flow_route`` (``-D flow_build=build/flow_route``).
- r2: the same database with the final stage of commit ``7c34afc``, which renames the net that a scan output port
  left, and with the SDC, configuration and bench of commits ``7c34afc`` and ``be5fa8b``.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - stage
     - result
   * - clock tree
     - 307 branches balanced in four rounds with 2,503 buffers, branch means 2.86 to 3.15 ns before repair; setup
       -0.804 ns (17 endpoints), hold met after 1,173 hold buffers (``build/flow/cts.log``)
   * - global route
     - no overflow, 29.8% usage; antenna repair in four rounds to 0; setup -0.987 ns after repair at global route
   * - detailed route
     - 25,397 violations after the first pass, 0 after the 6th stubborn-tile pass; 61 antenna nets repaired, and 0
       router violations after the second route, with 4 antenna nets left
   * - ECO
     - stops in ``repair_timing`` with RSZ-0074 (no tree from global routes for ``g_layer[2].u_lane._0143_``) after
       ``global_route -start_incremental`` on the routed database; not run in r1 and r2
   * - extracted timing, slow corner, nominal SPEF
     - setup -1.113 ns, hold -0.330 ns before any routed repair

Sign-off
--------

From ``build/signoff/full_r1`` and ``full_r2`` (the lines that ``signoff`` printed)::

   r1 FAIL  structure    fail drivers: 1 nets with drivers that can fight ...: scan_out[0]
   r1 FAIL  slack        fail setup/func/slow_1p08V_125C: -9.0482 ns, scan_en to u_scoreboard.u_gate.u_cell_tile_1_11/SCE
   r1 FAIL  equiv        fail registers: 70 of 11128 registers' next states differ from the synthesised netlist
   r2 PASS  structure    7 of 7 items passed
   r2 PASS  equiv        6 of 6 items passed
   r2 FAIL  slack        fail setup/func/slow_1p08V_125C: -1.2353 ns, g_layer[2].u_lane.z_scale[4]_reg/Q to
                         g_layer[2].u_geometry.ram_address[4]_reg/D; 1115 of 22810 endpoints miss, by 446 ns in all
   r2 FAIL  slack        fail hold/func/slow_1p08V_125C: -0.40014 ns, g_layer[1].u_geometry.ram_wdata[19]_reg/Q to
                         g_layer[1].u_geometry.ram_wdata[20]_reg/SCD; 51 of 22810 endpoints miss

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - check
     - r1
     - r2
   * - lock, design, bench, coverage, mutants, size
     - pass
     - pass
   * - structure
     - 20 unread inputs not listed, ``scan_out[0]`` with two drivers
     - pass
   * - equiv, rtl
     - 70 registers differ (the ``scan_out[0]`` net)
     - pass
   * - gatesim
     - every run fails at edge 0
     - seed 1 passes, seeds 2, 3 and all ones fail at edge 2
   * - crossings, placement, macros, grid, routing, corners, parasitics, power, ir, lvs
     - pass
     - pass
   * - antenna
     - 4 nets
     - 4 nets
   * - electrical
     - 18 of 19 items fail (slew, capacitance, fanout)
     - the same
   * - slack
     - setup -9.048 ns (``scan_en``), hold -0.400 ns
     - setup -1.235 ns at the slow corner only, hold -0.400 ns
   * - clocks
     - port skew 1.6 ns, clock slew 344 ps at typical
     - the same
   * - sdc, constrained, exceptions
     - pass
     - pass
   * - drc
     - clean (3 of 3 items, 4,429 s); density not checked by the deck
     - clean (3 of 3 items, 4,903 s)


r1 ended ``SIGNOFF FAIL`` with 21 checks passed, r2 with 24 (failed: gatesim, antenna, slack, clocks, electrical).

Diagnosis
---------

The scan output port ``scan_out[0]`` was moved to its chain's end at stitching, and the constant that drove it
stayed on a net of the port's name with 65 logic inputs. The database is right (LVS passes), but the netlist
writer joined that net to the port again, so in r1 the netlist had two drivers on ``scan_out[0]``, 70 registers
differed from the synthesis netlist and the RTL, and the gate-level bench failed. r2 renames the net and passes
``structure``, ``equiv`` and ``rtl``. The bench also judged the clk ports from edge 0, before the reset had passed
its synchronizer; from a random start that failed every gate-level run.

In r1 the functional SDC left ``scan_en`` free, as the flow needs it, and sign-off timed it into every clock gate's
test enable (-9.05 ns). r2 holds it low in functional sign-off.

The clock reaches the geometry SRAM branches of the northern lane pair at 4.4 ns in the extracted layout, against
about 3.0 ns in the placement estimate. The clock nets into the pair channels enter only from the channel ends and
go round the SRAMs, which the estimate does not see. The tiles of the clock gate copies also span the SRAM edges.
A tile row edge at every SRAM edge (one tile never holds registers on both sides of an SRAM) and a placed trunk into
each channel are the next changes to the clock tree stage.

Open after r2: setup at the slow corner (the lane's ``z_scale`` into the geometry address, 1.2 ns, with the late
capture clock of that branch), hold on scan and lane paths (no routed repair), the reset tree's slew at the
scoreboard (7.2 ns against 2.5 ns), the SRAM read-data loads (95 fF against 64 fF), fanout 32 at the first buffer
of gated clock trees, port skew, clock slew at the typical corner, and 4 antenna nets.
