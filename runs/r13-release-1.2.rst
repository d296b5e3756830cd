Clean run r13 (release 1.2)
===========================

Run r13 is one ``make signoff`` in a fresh clone of commit ``cd377ec`` with an empty ``build/``, at the pinned 8
threads. In that one invocation it rebuilt release 1.1's database from synthesis, wrote its views and ran its whole
sign-off with ``--record`` and its own checks, and, starting from release 1.1's final database as soon as that was
written, ran the ECO (patched sources, synthesis, import, route, one check-and-mend round, fill, GDS, views), the
ECO level's whole sign-off with ``--record`` and its own checks. It started at 19:32 and its ECO sign-off ended at
23:30 (UTC); the own checks of the ECO level ran after it. ``signoff run signoff/salina_rb_eco.toml --release -j 8``
judged the ECO's database after ``make signoff`` had ended (see *Release run* below).

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 14 18 10 58

   * - level
     - stage
     - time (s)
     - result
   * - release 1.1
     - synth to stitch
     - 771
     - as r11
   * - release 1.1
     - cts, grt, route
     - 321, 458, 2,465
     - as r11
   * - release 1.1
     - eco
     - 1,733
     - rounds as r11; the final database is byte-identical to the one r11's flow wrote in the development build
   * - ECO
     - src, synth
     - 1, 56
     - patched sources; 59,115 cells after synthesis
   * - ECO
     - import
     - 217
     - 24 new flops, 3,378 cells imported (124 of them the logic behind ``ret_ready``, a copy per endpoint), 1,035
       repair buffers, 3,022 cells swept, 130 released cells resized and 56 of them moved; setup -0.278 ns, hold
       -0.071 ns with placement parasitics; the same figures as the scratch build of record e11
   * - ECO
     - route
     - 2,838
     - every signal net routed again, no router violation after two antenna rounds, no antenna break
   * - ECO
     - eco (one round)
     - 1,185
     - round 0 -1.804 ns; the round sized up 22 drivers and buffered 24, resized 161 cells and added 25; round 1
       +0.044 ns setup, +0.036 ns hold, as in record e11's scratch build
   * - ECO
     - fill, final, gds
     - 111
     -

Sign-off
--------

Release 1.1's level, ``signoff run signoff/salina_rb.toml --record`` inside ``make signoff``::

   PASS  drc          3 of 3 items passed, 3134 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS salina_rb: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Its 20 figures are those of r11 to the last digit, so ``runs/signoff.csv`` did not change for ``salina_rb``.

The ECO level, ``signoff run signoff/salina_rb_eco.toml --record`` inside ``make signoff``::

   PASS  frozen       6 of 6 items passed, 329 s
   PASS  equiv        6 of 6 items passed, 510 s
   PASS  power        4 of 4 items passed, 686 s
   PASS  rtl          7 of 7 items passed, 877 s
   PASS  lvs          11 of 11 items passed, 1076 s
   PASS  mutants      2 of 2 items passed, 1496 s
   PASS  drc          3 of 3 items passed, 2904 s
   OPEN  goals        12 of 15 items passed, 0 s
           fail cells_added: 4438 (at most 4000) [open]
           fail cells_moved: 88 (at most 0) [open]
           fail nets_rerouted: 56520 (at most 7000) [open]
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN salina_rb-eco (not signed off): 28 passed; open: goals; not applicable: lock, rebuilt, levels, faults, record

Every check that the ECO level runs passed but the three size goals, which stand in ``signoff/pending`` with their
attempts (records e1 to e8 for the rerouted nets, e11 and e12 for the cells added and moved). The lock check reads
N/A in the clone, which has no locked limits beside it; ``signoff lock`` in the project gives ``LOCK PASS``.

Patch size and frozen figures
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 35 20 45

   * - figure (ECO sign-off, ``frozen``)
     - r13
     - target (specification, *Release 1.2 ECO*)
   * - cells added
     - 4,438
     - at most 4,000 (pending)
   * - cells removed
     - 3,022
     - at most 3,100
   * - cells resized
     - 182
     - at most 1,700
   * - released cells moved
     - 88
     - none (pending)
   * - nets rerouted
     - 56,520
     - at most 7,000 (pending)
   * - new flops
     - 24
     - 24
   * - frozen: ports, pins, pin order, outline, clock tree
     - 0 changes each; the 24 new flops are the clock tree's only listed exception
     - no change

The 4,438 cells added are the 3,378 imported cells (24 flops among them), the import's 1,035 repair buffers and
the round's 25; the route's antenna diodes are physical cells, which ``frozen`` does not count. Sign-off's
``size`` check counts 52,697 cells in release 1.1's synthesis and 53,976 in the patched synthesis, buffers and
ties aside (57,785 and 59,115 in all).

Slack before and after
----------------------

Sign-off's ``slack`` check on release 1.1's database (before) and on the ECO's (after), both from r13.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - mode, check, corner
     - release 1.1 (ns)
     - ECO (ns)
   * - functional setup, slow / typical / fast
     - +0.050 / +1.600 / +2.308
     - +0.044 / +1.496 / +2.199
   * - functional hold, slow / typical / fast
     - +0.074 / +0.035 / +0.021
     - +0.104 / +0.060 / +0.036
   * - shift setup, slow / typical / fast
     - +7.215 / +8.442 / +8.934
     - +7.084 / +8.397 / +8.905
   * - shift hold, slow / typical / fast
     - +0.168 / +0.074 / +0.021
     - +0.183 / +0.081 / +0.035

The functional setup path at the slow corner moved from ``g_layer[0].u_geometry.phi_edge_low[1]`` to
``u_collector.req_mask[122]`` (release 1.1) to ``u_scoreboard.head[0]`` to ``u_scoreboard.ret_status[3]``, through
the new retire logic. Hold reads higher at every corner; the worst functional hold path at the fast corner is now
``shw_in_data[43]`` to ``u_ingest.u_west_input.port_tag[3]`` (+0.036 ns), where release 1.1's was
``u_sorter.east_enable`` to ``u_seed_buffer.stored[34]`` (+0.021 ns).

Worst paths through the new logic
---------------------------------

``make eco-paths`` (``eco/paths.tcl``: functional mode, the views' SPEF of each corner, one session a corner) on
r13's ECO database, after the run; a new cell is one that release 1.1's database did not hold, repair buffers
included. The first lines of each corner and side::

   [paths] slow setup 0.044 ns u_scoreboard.head[0]_reg/Q -> u_scoreboard.ret_status[3]_reg/D (26 new cells on the path)
   [paths] slow setup 0.049 ns u_scoreboard.head[0]_reg/Q -> u_scoreboard.ret_status[4]_reg/D (26 new cells on the path)
   [paths] slow setup 0.057 ns u_scoreboard.head[0]_reg/Q -> u_scoreboard.entry_valid[3]_reg/D (19 new cells on the path)
   [paths] slow setup 0.059 ns g_layer[0].u_geometry.phi_edge_low[1]_reg/Q -> u_collector.req_mask[126]_reg/D (3 new cells on the path)
   [paths] slow hold 0.473 ns u_collector.event_disable[7]_reg/Q -> u_scoreboard.skid_tag[3]_reg/SCD (1 new cells on the path)
   [paths] typ setup 1.496 ns ret_ready -> u_scoreboard.scoreboard_full_reg/D (3 new cells on the path)
   [paths] typ setup 1.522 ns ret_ready -> u_scoreboard.ret_tag[10]_reg/D (9 new cells on the path)
   [paths] typ hold 0.272 ns u_collector.event_disable[7]_reg/Q -> u_scoreboard.skid_tag[3]_reg/SCD (1 new cells on the path)
   [paths] fast setup 2.199 ns req_ready -> u_collector.u_request_gate.u_cell_tile_7_11/GATE (3 new cells on the path)
   [paths] fast setup 2.283 ns ret_ready -> u_scoreboard.ret_tag[10]_reg/D (9 new cells on the path)
   [paths] fast hold 0.154 ns u_collector.event_disable[7]_reg/Q -> u_scoreboard.skid_tag[3]_reg/SCD (1 new cells on the path)

The worst setup path of every corner runs through new cells: at slow the retire path from the head pointer through
the new retire-status logic, at typical and fast the late inputs ``ret_ready`` and ``req_ready`` into the new
logic. The worst hold paths through new cells are scan links into and out of the new flops (+0.154 ns at fast);
the block's worst hold paths are released ones.

Own checks
----------

.. list-table::
   :header-rows: 1
   :widths: 25 12 63

   * - check (ECO level, r13)
     - result
     - figures (release 1.1 in r13 in brackets)
   * - LEF, share-port pin order
     - PASS
     - byte-identical to release 1.1's (``make eco-views-unchanged``)
   * - clock tree
     - PASS
     - insertion 2.314 ns (2.280), skew 0.352 ns (0.347); limits 2.7 and 0.6 ns
   * - utilization
     - PASS
     - 51.82% (51.22%)
   * - idle power
     - PASS
     - 6.92% of the workload's, 7.531 of 108.877 mW of standard cells (6.93%, 7.504 of 108.280 mW)
   * - scan flush
     - PASS
     - 8 chains of 1,390 to 1,407 flops, 11,146 scan flops
   * - four-state
     - PASS
     - synthesis and final netlists, 7,173 edges each
   * - pair check
     - PASS
     - largest difference setup / hold 29 / 31 ps slow, 24 / 29 ps typical, 22 / 22 ps fast (19 / 19, 14 / 18,
       12 / 14); limit 50 ps
   * - views budgets, row timing, seam check
     - PASS
     - as release 1.1

Power and drop from sign-off: workload power 121.07 mW (120.47), of it the clock network 39.36 mW (39.24); IR drop
0.108% (0.109%).

Release run
-----------

``signoff run signoff/salina_rb_eco.toml --release -j 8 --out build/signoff/salina_rb-eco-release`` in the r13
clone, started when ``make signoff`` had ended at 23:38 and so after the ``--record`` figures were written::

   PASS  drc          3 of 3 items passed, 1033 s
   PASS  lvs          11 of 11 items passed, 1106 s
   FAIL  goals        12 of 15 items passed, 0 s
           fail cells_added: 4438 (at most 4000) [open: ...]
           fail cells_moved: 88 (at most 0) [open: ...]
           fail nets_rerouted: 56520 (at most 7000) [open: ...]
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF FAIL salina_rb-eco (not signed off): 29 passed; failed: goals; not applicable: lock, rebuilt, levels, faults

A release admits no open item, so the three pending goals fail it; every other check passed, and the record check
found r13's figures as recorded. The release run's DRC leaves out the kit's extra rules (over 10,000 cells); the
``--record`` run above ran them.
