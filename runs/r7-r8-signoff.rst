Clean build r7 and release run r8
=================================

Run r7 is one ``make signoff`` in a fresh clone of commit ``b805ae2`` with an empty ``build/``, at the pinned 8
threads. It was the first full run with a buffer at every scan port. It built the block through detailed routing
and was stopped in the ECO stage, because sizing could not mend its worst path.

Run r8 is ``make signoff`` in a fresh clone whose ``build/flow`` was seeded with r7's stages from synthesis to
detailed routing. Their scripts, settings and inputs are byte-identical at the commits involved, so make skipped
them by their content stamps. The clone ran the new ECO stage at ``d8a5b93``, and was then brought to ``67cefe0``,
whose final stage fixes the netlist's scan inputs (below), and ``make signoff`` there ran the final stage, GDS, the
hand-off views, the whole sign-off with ``--record`` and the own checks. Beside it, ``signoff run --release -j 4``
judged the same database. The release commit ``b66e124`` changes only how the views are written, and the views
and their three checks were rebuilt there from r8's database.

r7: through detailed routing
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - stage
     - time (s)
     - result
   * - synth to stitch
     - 1,102
     - the same netlist as r6; every scan port buffered at stitching
   * - cts
     - 596
     -
   * - grt
     - 730
     - no overflow; setup repair ended at -0.155 ns, and -0.248 ns after the diodes were legalized
   * - route
     - 3,336
     - 0 router violations, 5,614,399 um of wire
   * - eco
     - stopped
     - round 0 read -0.245 ns at 33 endpoints; sizing alone reached -0.236 ns by its own estimate

The ECO's first timing of the routed database::

   [flow] round 0 timed: setup WNS -0.245 ns, TNS -2.922 ns, 33 endpoints below 0.020 ns; hold WNS -0.005 ns, 1 endpoints below 0.020 ns; 0 nets over a slew or capacitance limit
   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'g_layer\[3\].u_lane._0851_/X' and net 'g_layer\[3\].u_lane._0310_' at grid (241200, 1537200): found route to 1 pins, expected 3
   [flow] setup repair with rebuffering stopped (RSZ-0074), so it repairs by sizing only

The worst path runs from lane 3's ``rows_cot_sum`` through its adder into ``product_z_low[2]``. One stage on it,
a ``sg13g2_nor3_2`` that the resizer had left driving a long wire, took 0.989 ns::

   Fanout  Cap    Slew   Delay  Time
        1  0.121  1.194  0.989  7.911 ^ g_layer[3].u_lane._0909_/Y (sg13g2_nor3_2)
        8  0.097  0.132  0.486  8.396 ^ wire35512/X (sg13g2_buf_8)

The kit has no larger ``nor3``, and the resizer's rebuffering fails on the routed database (RSZ-0074 stops it, and
RSZ-0075 leaves it without a buffer), so the ECO could only size the cells around it. The scoreboard's clock-gate
enables (-0.174 ns) had a ``sg13g2_buf_2`` driving eight loads and 256 fF with a 0.66 ns edge, which sizing can mend
but did not reach in that round.

Fix
---

Before its setup repair, each ECO round follows every path below the repair margin and takes each driver whose
slow-corner edge is slower than 0.5 ns. A cell with a larger size in its family takes the next size, and a cell at
its largest size gets a ``sg13g2_buf_8`` at its output pin. The setup repair then aims at 0.08 ns instead of the
clean margin of 0.02 ns, because in r6 the reroute of a round's changed nets took 0.057 ns off the resizer's
estimate.

r8: ECO rounds
--------------

::

   [flow] round 0 timed: setup WNS -0.245 ns, TNS -2.922 ns, 33 endpoints below 0.020 ns; hold WNS -0.005 ns, 1 endpoints below 0.020 ns; 0 nets over a slew or capacitance limit
   [flow]   g_layer[3].u_lane._0909_/Y (sg13g2_nor3_2) edge 1.194 ns: buffered
   [flow]   fanout40705/X (sg13g2_buf_2) edge 0.829 ns: sized to sg13g2_buf_4
   [flow]   u_scoreboard._6190_/Y (sg13g2_o21ai_1) edge 0.545 ns: buffered
   [flow]   g_layer[3].u_geometry._0461_/X (sg13g2_or2_2) edge 0.882 ns: buffered
   [flow]   g_layer[3].u_lane._0965_/Y (sg13g2_nor4_2) edge 0.695 ns: buffered
   [flow] round 1 timed: setup WNS -0.031 ns, TNS -0.031 ns, 1 endpoints below 0.020 ns; hold WNS 0.044 ns, 0 endpoints below 0.020 ns; 0 nets over a slew or capacitance limit
   [flow]   u_scoreboard._5092_/Y (sg13g2_nor3_2) edge 0.774 ns: buffered
   [flow] round 2 timed: setup WNS 0.095 ns, TNS 0.000 ns, 0 endpoints below 0.020 ns; hold WNS 0.044 ns, 0 endpoints below 0.020 ns; 0 nets over a slew or capacitance limit
   [flow] round 2: checks clean

The stage took 1,842 s. By the flow's counts its two rounds added 6 cells (5 driver buffers and one hold buffer)
and resized 22. The resizer's own estimate after a driver buffer
is pessimistic, because the buffer's input net keeps the extracted wire until the reroute (EST-0027 warns that the
new nets have no parasitics), so the measured figure of the next round is the one to read.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure (slow corner, ECO's timing)
     - r7 after routing
     - r8 after the ECO
   * - worst setup, functional
     - -0.245 ns, 33 endpoints
     - +0.095 ns
   * - setup TNS
     - -2.922 ns
     - 0
   * - worst hold
     - -0.005 ns
     - +0.044 ns

The release run read the same +0.095 ns, at ``g_layer[0].u_lane.road_phi_high[0]_reg/Q`` to
``u_collector.req_mask[37]_reg/D``, so the ECO's timing and sign-off agree on this database to the picosecond.

The netlist writer and the scan input buffers
---------------------------------------------

The first sign-off of r8's database failed ``structure``: the eight ``scan_in`` ports read nothing, and eight
buffer inputs had no driver::

   FAIL  structure    5 of 7 items passed, 64 s
           fail unread_input: 8 unread inputs not listed under [[allow]] what = "unread_input": scan_in[0], scan_in[1], scan_in[2], scan_in[3], scan_in[4] and 3 more
           fail undriven: 8 undriven nets and pins not listed under [[allow]] what = "undriven": hold40608.A, hold40628.A, hold41207.A, scan_port_buffer_10.A, scan_port_buffer_12.A and 3 more

The stitch stage puts each scan port on a new net between the port and its buffer. The database was right, but
OpenROAD's Verilog writer joins an output port to a net of another name by an ``assign`` and leaves an input port
unconnected, so ``final.v`` read ``.A(scan_port_buffer_10_net)`` with nothing driving that net. The final stage now
gives each port's net the port's name before it writes the netlists. Both sign-off runs were stopped, and r8 was
run again from the final stage, which is the run recorded here. The layout is unchanged by the renaming.

Sign-off
--------

``signoff run signoff/salina_rb.toml --release -j 4`` on r8's final database::

   PASS  electrical   19 of 19 items passed, 1470 s
   PASS  slack        42 of 42 items passed, 1472 s
   PASS  drc          3 of 3 items passed, 2051 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  mutants      2 of 2 items passed, 2330 s
   SIGNOFF PASS salina_rb: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

``make signoff`` in the same clone ran the whole sign-off with ``--record`` beside the own checks::

   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed, 4078 s
           note: density was not checked
   SIGNOFF PASS salina_rb: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   [signoff] failed: row-timing

The DRC of this run also ran the kit's extra rules. Every own check passed except the row timing::

   south ports     -0.011 / +0.293    +1.371 / +0.149    +2.172 / +0.059
   [row] slow: FAIL south ports setup slack -0.011 ns at u_sector_0/ret_ready

Sign-off's flat timing gives the same port +0.119 ns (``ret_ready`` to ``u_scoreboard.ret_status[3]_reg/D``). The
views had been written with the kit's standard-cell Liberty (revision 0.1.4), while sign-off reads the platform's
(0.1.3), and the budget check of the same run, which times the block with the views' Liberty, gave ``ret_ready``
-0.007 ns. Commit ``b66e124`` writes the views, and times the pair check's flat reference and the row's drivers,
with sign-off's Liberty. ``make views pair-check view-budgets row-timing`` on r8's database at that commit then
gave ``ret_ready`` +0.119 ns in the budget check, equal to sign-off, and the row passed.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure (sign-off)
     - r6
     - r8
   * - setup, functional, slow / typical / fast
     - +0.030 / +1.548 / +2.292 ns
     - +0.095 / +1.460 / +2.241 ns
   * - hold, functional, slow / typical / fast
     - +0.174 / +0.088 / +0.035 ns
     - +0.181 / +0.092 / +0.044 ns
   * - shift setup at slow, hold at fast
     - +7.442, +0.052 ns
     - +7.340, +0.070 ns
   * - port buffers
     - 2 scan ports unbuffered
     - every port buffered
   * - SRAM input slew, worst capacitance
     - 0.173 ns, SRAM read data 12.4 fF
     - 0.170 ns, 280.7 fF at ``fanout40732/X`` (limit 300 fF)
   * - clock slew, port skew at slow
     - 39 ps, 0.263 ns
     - 39 ps, 0.270 ns
   * - IR drop VDD / VSS
     - 0.159% / 0.126%
     - 0.159% / 0.126%
   * - workload power
     - 159.05 mW
     - 159.04 mW
   * - mutants, all / control
     - 27 of 30, 20 of 20
     - 28 of 30, 20 of 20

Own checks on the same database
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - check
     - result
     - figures
   * - floorplan and scan
     - PASS
     - 74 checks; four lane regions; 8 chains
   * - clock tree
     - PASS
     - insertion 2.626 ns (limit 2.7), skew 0.353 ns (limit 0.6)
   * - utilization
     - PASS
     - 53.54%
   * - idle power
     - PASS
     - 8.83% (13.1 mW idle, typical corner)
   * - scan flush
     - PASS
     - 8 chains, 11,122 scan flops, every chain of the final netlist
   * - four-state
     - PASS
     - synthesis and final netlists, 7,173 edges each
   * - pair check
     - PASS
     - setup / hold difference 25 / 33 ps slow, 20 / 27 ps typical, 18 / 21 ps fast (kit Liberty views);
       25 / 25, 20 / 22, 17 / 18 ps at ``b66e124``
   * - views budgets
     - PASS
     - 0.000 ps at all 638 timed ports in both modes and three corners, at both commits
   * - row timing
     - FAIL, then PASS
     - -0.011 ns at ``ret_ready`` (slow) with kit Liberty views; at ``b66e124`` links +1.263 / +0.838 ns slow,
       worst port +0.073 ns setup (slow), +0.080 ns hold (fast)

Not covered
-----------

r8 did not start from an empty ``build/``: its stages up to detailed routing are r7's, whose inputs are
byte-identical at ``b805ae2`` and ``67cefe0``. The release rests on ``make signoff`` at ``67cefe0`` and the views'
checks at ``b66e124``, two invocations instead of one. The sign-off mutant check still lists mutants 19 and 20 as
survivors, which record x3 proves port-equivalent. Metal density was not checked.
