ECO correlation and rounds (x1)
===============================

The ECO stage times the routed database by its own extraction and repairs what it finds. In routed run r4 it
read the block 0.17 ns better than sign-off on the union and table paths, so it stopped short of sign-off's
setup, slew and capacitance limits. This record measures where the stage's timing departs from sign-off's, sets
the stage's corners and margins from that, and runs the stage in check-and-mend rounds.

How sign-off builds its corners
-------------------------------

Sign-off extracts the final database once with the platform's ``IHP_rcx_patterns.rules`` at nominal, after setting
the cut resistances that the kit's technology LEF also gives. It then writes one SPEF a corner that differs only in
its unit line: ``*C_UNIT 1.12 PF`` at slow and ``*C_UNIT 0.88 PF`` at fast, so every capacitance to ground and
every coupling capacitance is scaled and the resistance is kept. The SPEF text of sign-off r4 is identical to the
final stage's own nominal ``final.spef`` apart from that line. Each corner is timed in a session of its own with
the platform's standard-cell Liberty (``$FLOW_HOME/platforms/ihp-sg13g2/lib``, revision 0.1.3) and the kit's SRAM
views. The flow reads the kit's standard-cell Liberty (revision 0.1.4), whose tables differ.

Measurement
-----------

All figures are from r4's final database (``build/flow4/final.odb``) at the slow corner for setup, slew and
load, and at the fast corner for hold. The old column is the ECO stage of r4 (kit Liberty, nominal capacitance at
both corners), the new column is the stage's corners now (platform Liberty, capacitance scaled as sign-off does).
Sign-off figures are from ``build/signoff/full_r4`` (``sta.tsv``, ``max_slew.rpt``, ``max_capacitance.rpt``).

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - figure
     - old ECO
     - new ECO
     - sign-off
     - new - sign-off
   * - setup, ``bend_address[4]_reg/D``
     - +0.109
     - -0.0616
     - -0.0616
     - 0.000
   * - setup, ``g_layer[3].u_union.bank[245]_reg/D``
     - +0.125
     - -0.0301
     - -0.0301
     - 0.000
   * - setup, ``g_layer[2].u_union.bank[0]_reg/D``
     - +0.118
     - -0.0059
     - -0.0059
     - 0.000
   * - setup, scoreboard clock gate ``u_cell_tile_1_4/GATE`` (worst)
     - -0.176
     - -0.2753
     - -0.2188
     - -0.057
   * - setup WNS, fast
     - not read
     - +1.8279
     - +1.8452
     - -0.017
   * - hold, ``u_bend_ram`` ``A_DIN[11]`` (worst, fast)
     - +0.0475
     - +0.0528
     - +0.0528
     - 0.000
   * - hold, ``stage_west_window[5]_reg/D``, fast
     - +0.0102
     - +0.0531
     - +0.0531
     - 0.000
   * - hold, ``u_cot_ram`` ``A_ADDR[6]``, fast
     - +0.0505
     - +0.0532
     - +0.0532
     - 0.000
   * - hold WNS, slow
     - not read
     - +0.1546
     - +0.1547
     - 0.000
   * - slew, ``u_cot_ram`` ``A_MEN`` (ns)
     - 0.5875
     - 0.6207
     - 0.6207
     - 0.000
   * - slew, ``g_layer[1]`` SRAM ``A_MEN`` (ns)
     - 0.5555
     - 0.5971
     - 0.5971
     - 0.000
   * - load, ``g_layer[1]`` SRAM ``A_DOUT[20]`` (fF)
     - 68.2 to 70.3
     - 77.3
     - 77.29
     - 0.0
   * - load, ``u_cot_ram`` ``A_DOUT[13]`` (fF)
     - 62.5 to 64.5
     - 70.8
     - 70.79
     - 0.0
   * - load, ``g_layer[2]`` SRAM ``A_DOUT[53]`` (fF)
     - 61.1 to 63.2
     - 69.3
     - 69.34
     - 0.0
   * - load, ``u_bend_ram`` ``A_DOUT[6]`` (fF)
     - 57.2 to 59.4
     - 65.1
     - 65.05
     - 0.0

Slacks are in ns. The old loads are a range because the kit's Liberty gives each input a capacitance range. With the
scaled extraction but the kit's Liberty, the union and table paths read 0.15 ns worse than sign-off
(``bend_address[4]`` -0.2196 ns) and ``A_MEN`` 0.647 ns, so both the corner scale and the Liberty matter.

The one figure that still departs is the scoreboard's clock-gate check, which the stage reads 57 ps worse than
sign-off. The stage times both corners in one session, and that path starts at a port whose budget counts from the
mean clock arrival. It is pessimistic, so it can cost repair effort but not a miss.

Settings
--------

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - setting
     - value
     - reason
   * - ``ECO_SLOW_LIBS``, ``ECO_FAST_LIBS``
     - platform standard cells, kit SRAMs
     - the views that sign-off reads
   * - ``ECO_RC_SCALE_SLOW``, ``ECO_RC_SCALE_FAST``
     - 1.12, 0.88
     - sign-off's capacitance scale on the nominal rules
   * - ``ECO_SETUP_MARGIN``, ``ECO_HOLD_MARGIN``
     - 0.02 ns
     - the stage reads sign-off's slack within 1 ps, and the margin covers the change from the resizer's
       global-route estimate to the routed wire of each repaired net
   * - ``ECO_LIMIT_MARGIN``
     - 3%
     - SRAM pins are held to 0.577 ns and 62.1 fF, since mending one net reroutes its neighbours. Standard-cell
       limits (2.5 ns, 0.3 pF) stand as they are.
   * - ``ECO_ROUNDS``
     - 3
     - a round took 14 to 27 minutes on 6 threads

The stage also renames nets that carry an instance's name before its first extraction, as the final stage does.
Otherwise the SPEF reader drops the clock trunk's coupling (STA-1652 on ``clock_*`` pins in r4's ECO log).

Rounds
------

Run x1 took r4's routed database (``build/flow4/route.odb``) into ``build/eco3_1`` and ran the stage with three
rounds at most. Each line below is the stage's own check at the start of a round, on a fresh extraction of the
database that the round before wrote.

.. list-table::
   :header-rows: 1
   :widths: 10 18 18 18 36

   * - round
     - setup WNS, TNS (ns)
     - setup / hold endpoints below 0.02 ns
     - nets over a limit
     - repair, and time
   * - 0 (route)
     - -0.799, -70.791
     - 326 / 1 (hold WNS +0.017)
     - 59
     - 104 cells sized up, 1 hold buffer; 26 tie cells, 49 buffers, 4 drivers sized up; 319 nets rerouted (916 s)
   * - 1
     - -0.319, -3.946
     - 34 / 0 (+0.032)
     - 7
     - 15 cells sized; 8 tie cells, 5 buffers; 172 nets rerouted (1,618 s)
   * - 2
     - -0.322, -3.768
     - 19 / 0 (+0.032)
     - 1
     - nothing to size or mend; 23 nets rerouted after the global router's incremental pass (836 s)
   * - 3
     - -0.322, -3.769
     - 19 / 0 (+0.032)
     - 1
     - gained nothing, so the stage kept round 2's database

Every round ended with 0 router violations and 0 antenna nets, and round 2's database has no net without wires.
The stage took 3,480 s on 6 threads. Fill, final and GDS followed (``make gds -o route FLOW_BUILD=build/eco3_1
THREADS=6``), and a partial sign-off (``signoff run signoff/salina_rb.toml -j 4 --only slack,electrical -D
flow_build=build/eco3_1 --out build/signoff/eco3_1``) gave::

   OPEN  slack        setup/func/slow_1p08V_125C: -0.26197 ns, ans_valid[2] to
                      u_scoreboard.u_gate.u_cell_tile_5_11/GATE; 19 of 22824 endpoints miss, by 2.801 ns in all
   OPEN  electrical   slew/func/slow_1p08V_125C: 10 pins over; worst g_layer[1].u_geometry.u_ram._3_/A 2.759 ns
                      (at most 2.507)
   OPEN  electrical   capacitance/func/slow_1p08V_125C: 1 pins over; worst
                      g_layer[1].u_geometry.u_ram.u_macro/A_DOUT[13] 64.68 fF (at most 64)

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - figure
     - r4
     - x1
   * - setup slow / typical / fast (ns)
     - -0.219 (19 endpoints) / +1.097 / +1.845
     - -0.262 (19 endpoints) / +1.087 / +1.844
   * - hold slow / typical / fast (ns)
     - +0.155 / +0.089 / +0.053
     - +0.151 / +0.086 / +0.032
   * - slew, slow corner
     - 2 SRAM ``A_MEN`` pins (0.62 ns)
     - 0 SRAM pins (``u_cot_ram`` ``A_MEN`` 0.412 ns); 10 pins of ``test_mode`` (2.76 ns)
   * - capacitance, slow corner
     - 15 SRAM ``A_DOUT`` pins (77 fF)
     - 1 SRAM ``A_DOUT`` pin (64.7 fF)

The union banks and ``bend_address`` now meet setup. Of the 19 misses, 16 are the scoreboard's clock-gate
enables from ``ans_valid`` and 3 run from lane 2's ``z_scale[4]`` into its geometry SRAM address (-0.176 ns). The
stage read round 2's database exactly as sign-off read the final one: -0.1763 ns on ``ram_address[4]``, +0.032 ns
of hold at fast, 64.7 fF on ``A_DOUT[13]`` and 2.759 ns on ``test_mode``.
The clock-gate enables read 43 ps worse than in r4, and that path was not examined.

Weaknesses
----------

- Rebuffering still cannot run on the routed database. Each round's setup repair stopped with RSZ-0074 (round 1:
  net ``g_layer[2].u_lane.u_cot_scale._0037_``, route to 1 of 3 pins; rounds 2 and 3: ``net37319`` driven by
  ``fanout37330``, 1 of 2 pins) and fell back to sizing, which left lane 2's address path at -0.176 ns.
- ``test_mode`` is driven straight from its port into 41 pins across the die. Its slew rose from 2.48 ns in r4 to
  2.76 ns, over the standard cells' 2.507 ns limit. The stage mends nets by their driving cell and cannot mend a
  net that a port drives. A buffer at the port, before placement, is the fix.
- ``A_DOUT[13]`` at 64.7 fF was not listed by the stage's own check. On the final database, in the stage's
  corners, ``report_check_types -max_capacitance -verbose`` names that pin with a slack of -0.0007 pF and
  ``report_net`` reads the same load as sign-off, but ``report_check_types -max_capacitance -violators`` lists
  nothing, with the Liberty limit or with a cell limit of 62.1 fF. The violator list that the stage mends from
  therefore misses macro outputs here. Checking each macro pin's slew and load directly would close this gap, and
  has not been written.
- The stage reads the scoreboard clock-gate check 57 ps worse than sign-off (one session for both corners).
- A round whose repair changes nothing still reroutes the nets that the incremental global route takes off (round
  3 spent 836 s so).

Commands
--------

The correlation used the report script ``flow/eco_correlate.tcl`` on r4's final database, once with each view::

   . build/ana2/env.sh
   export FLOW_BUILD=build/eco3_corr THREADS=2 CORRELATE_DB=build/flow4/final.odb
   export CORRELATE_ENDPOINTS='...' CORRELATE_PINS='...'
   CORRELATE_SPEF_SLOW=build/flow4/final.spef CORRELATE_SPEF_FAST=build/flow4/final.spef \
       openroad -no_init -no_splash -exit -threads 2 flow/eco_correlate.tcl
   CORRELATE_SPEF_SLOW=build/signoff/full_r4/parasitics/slow_1p08V_125C.spef \
   CORRELATE_SPEF_FAST=build/signoff/full_r4/parasitics/fast_1p32V_m40C.spef \
       openroad -no_init -no_splash -exit -threads 2 flow/eco_correlate.tcl

The third run set ``SLOW_LIBS`` and ``FAST_LIBS`` to the platform's standard-cell Liberty as well. The rounds ran
on a copy of r4's ``route.odb``::

   cp build/flow4/route.odb build/eco3_1/
   make eco -o route FLOW_BUILD=build/eco3_1 THREADS=6
