Release run r11 (release 1.1)
=============================

Release 1.1 keeps release 1.0's RTL, outline, pins, testbench and reference model, and changes the clock tree and the
flow around it. Run r11 is one ``make signoff`` in a fresh clone of commit ``5e964e2`` with an empty ``build/``, at
the pinned 8 threads: every stage from synthesis to the hand-off views, the whole sign-off with ``--record`` and the
own checks in that one invocation. After it, ``signoff run signoff/salina_rb.toml --release -j 8`` judged the same
database (a first release run, started beside it, ended too early, as *Sign-off* explains).

What changed
------------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - change
     - reason
   * - a register buffer at each trunk tap that drives gates and registers together
     - In release 1.0 the north-west tap drove seven gate copies and the scoreboard's 57 free-running answer
       registers through one tree three levels deep, and that branch set the balancing target for both clocks
       (record c2). The buffer is found by the tap's loads and marked by an ``odb`` property, which balancing and
       the reports read.
   * - leaf buffers sized down to a 0.10 ns edge at slow
     - The tree builder gives every buffer ``sg13g2_buf_16``. The trees below the gates took 63.5 of 158.6 mW of
       r10's workload (record p11). Sized at every level in a tree-stage trial, the latest branch moved from 2.254
       to 2.548 ns; the leaves alone left it at 2.257 ns.
   * - balancing aimed at the latest branch less a lead of 0.15 ns
     - The specification's clocking section derives the lead from skew, setup, hold and the port budgets. Release
       1.0 padded every branch to the latest one with 1,747 buffers.
   * - the tree stage onwards read the platform's standard-cell Liberty
     - It is the one that sign-off, the ECO and the views read. Synthesis and placement keep the kit's copy (see
       *One library* below).
   * - each stage reads the SDC once its tree is balanced and its wires are estimated or extracted
     - The port budgets take as reference the register nearest the mean clock arrival when the SDC is read (review
       finding K4).

Flow
----

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - stage
     - time (s)
     - result
   * - synth to stitch
     - 1,142
     - 57,785 cells after synthesis, as in r10; the same Liberty and inputs as r10 up to the stitched database
   * - cts
     - 496
     - 8 register buffers, 2,287 leaf buffers sized, 73 of 241 branches keep the lead, 280 balancing buffers;
       setup -0.004 ns, hold +0.051 ns after the stage's repair (r10: -0.089, +0.050)
   * - grt
     - 716
     - no overflow; -0.395 ns after repair (r10: -0.248)
   * - route
     - 3,443
     - 0 router violations, 0 antenna violations
   * - eco
     - 2,212
     - rounds -1.046, -0.104, +0.050 ns; checks clean after round 2
   * - fill, final, gds
     - 132
     -
   * - views
     - about 780
     - LEF, Liberty at three corners with their minimum-delay views, SPEF, SDC per mode and corner, manifest

The ECO rounds, as the stage logged them::

   [flow] round 0 timed: setup WNS -1.046 ns, TNS -28.922 ns, 140 endpoints below 0.020 ns; hold WNS -0.003 ns, 1 endpoints below 0.020 ns; 1 nets over a slew or capacitance limit
   [flow] round 1 timed: setup WNS -0.104 ns, TNS -0.104 ns, 3 endpoints below 0.020 ns; hold WNS 0.021 ns, 0 endpoints below 0.020 ns; 0 nets over a slew or capacitance limit
   [flow] round 2 timed: setup WNS 0.050 ns, TNS 0.000 ns, 0 endpoints below 0.020 ns; hold WNS 0.021 ns, 0 endpoints below 0.020 ns; 0 nets over a slew or capacitance limit
   [flow] round 2: checks clean

Round 0 failed on the scoreboard gate's enables: a ``sg13g2_nor4_2`` in the sorter-to-scoreboard enable path drove
a 0.230 pF net with a 2.98 ns edge (-1.045 ns at ``u_scoreboard.u_gate.u_cell/GATE``). The round's driver step
sized up or buffered ten drivers with edges over 0.5 ns, which took the path to -0.104 ns, and round 2 closed.
The global-route stage's worst path was another scoreboard path, ``request_count[2]`` to
``inc_answers_unmatched[1]``, whose capture branch kept the lead and was clocked 0.285 ns ahead of its launch.


Sign-off
--------

``make signoff`` ran the sign-off with ``--record``, with the kit's extra DRC rules::

   PASS  slack        42 of 42 items passed, 266 s
   PASS  power        4 of 4 items passed, 986 s
   PASS  mutants      2 of 2 items passed, 1247 s
   PASS  lvs          11 of 11 items passed, 1338 s
   PASS  drc          3 of 3 items passed, 3973 s
           note: density was not checked
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS salina_rb: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   [signoff] sign-off run and own checks passed

The first release run started beside ``make signoff`` and ended before that run had written its ``--record``
figures, so its ``record`` check compared r11 with r10's figures in ``runs/signoff.csv`` and failed::

   FAIL  record       20 of 22 items passed, 0 s
           fail cell_area_um2: 1.4224e+06, recorded as 1.5064e+06 (within 3.01e+04)
           fail power_mw: 120.47, recorded as 159.04 (within 3.18)

The release run was repeated once ``make signoff`` had ended, on the same database::

   PASS  drc          3 of 3 items passed, 1282 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS salina_rb: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The lock check reads N/A in the clone, which has no locked limits beside it. ``signoff lock`` in the project gave
``LOCK PASS``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure (sign-off)
     - r10
     - r11
   * - setup, functional, slow / typical / fast
     - +0.095 / +1.460 / +2.241 ns
     - +0.050 / +1.600 / +2.308 ns
   * - hold, functional, slow / typical / fast
     - +0.181 / +0.092 / +0.044 ns
     - +0.074 / +0.035 / +0.021 ns
   * - shift setup / hold, slow / typical / fast
     - +7.340 / +0.256, +8.414 / +0.145, +8.919 / +0.070 ns
     - +7.215 / +0.168, +8.442 / +0.074, +8.934 / +0.021 ns
   * - clock slew at typical, port skew
     - 39 ps, 0.270 ns
     - 76 ps, 0.215 ns
   * - mean register clock arrival, ``clk`` slow / typical / fast
     - 2.294 / 1.469 / 1.005 ns
     - 2.110 / 1.348 / 0.919 ns
   * - workload power (typical), of it the clock network
     - 159.04 mW, 77.35 mW
     - 120.47 mW, 39.24 mW
   * - IR drop VDD / VSS
     - 0.159% / 0.126%
     - 0.109% / 0.087%
   * - cell area, placed cells (fill excluded)
     - 1,506,382 um2, 78,462
     - 1,422,432 um2, 76,666
   * - wire length, vias
     - 5,614,482 um, 623,603
     - 5,571,789 um, 614,198
   * - LVS
     - 230,161 instances, 77,147 nets, 644 ports
     - 235,090 instances, 75,353 nets, 644 ports
   * - mutants, all / control; coverage lines / branches
     - 28 of 30, 20 of 20; 98.8% / 98.5%
     - 28 of 30, 20 of 20; 98.8% / 98.5%

Hold fell at every corner, to +0.021 ns at fast in both modes. The hold repair after the tree, at global route and
in the ECO pads to its own margins (0.05 ns after the tree, 0.02 ns in the ECO), and the leading branches and the
slower leaf edges leave less above them than release 1.0's fully balanced tree did. The clock slew doubled with
the ``sg13g2_buf_4`` leaves and stays at half its limit.


Own checks on the same database
-------------------------------

Each own check ran in the same invocation, on r11's final database and views.

.. list-table::
   :header-rows: 1
   :widths: 25 12 63

   * - check
     - result
     - figures (r10 in brackets)
   * - floorplan and scan
     - PASS
     - 74 checks
   * - clock tree
     - PASS
     - insertion 2.280 ns (2.626), skew 0.347 ns (0.353); limits 2.7 and 0.6 ns
   * - utilization
     - PASS
     - 51.22% (53.54%)
   * - idle power
     - PASS
     - 6.93% of the workload's, 7.50 of 108.28 mW of standard cells (8.83%)
   * - scan flush
     - PASS
     - 8 chains, 11,122 scan flops
   * - four-state
     - PASS
     - synthesis and final netlists, 7,173 edges each
   * - pair check
     - PASS
     - setup / hold difference 19 / 19 ps slow, 14 / 18 ps typical, 12 / 14 ps fast (25 / 25, 20 / 22, 17 / 18)
   * - views budgets
     - PASS
     - 0.000 ps at all 638 timed ports, both modes, three corners
   * - row timing
     - PASS
     - links +1.339 / +0.643 ns slow, +4.775 / +0.221 ns fast (+1.263 / +0.838, +4.749 / +0.286); south ports
       +0.355 ns setup (``clu_valid``, slow), +0.029 ns hold (``clu_tag[1]``, fast) (+0.073 at ``ret_ready``,
       +0.080 at ``s_axi_awaddr[12]``)
   * - seam
     - PASS
     - no marker of the main or extra deck in the seam zone; 112 touching pairs, each a share pin and its twin


Clock tree
----------

``scripts/clock_tree`` on r11's final database and SPEF, at the slow corner::

   clock clk: 10802 pins, arrival 1.933 to 2.280 ns
   clock aclk: 327 pins, arrival 2.079 to 2.251 ns
   PASS insertion delay 2.280 ns, limit 2.7 ns
   PASS skew over clk and aclk 0.347 ns, limit 0.6 ns

``scripts/clock_paths`` splits the path to the latest register clock pin into its stages. In r10 that pin was a
scoreboard answer register on the north-west tap, padded by six balancing buffers to the target that its own
three-level tree set. In r11 it is a sorter register behind a gate copy, padded by three buffers to the latest
branch.

.. list-table:: Insertion delay of the latest ``clk`` pin, slow corner, ns
   :header-rows: 1
   :widths: 40 20 20

   * - stage
     - r10 (``u_scoreboard.answer_tag[1][10]_reg``)
     - r11 (``u_sorter.u_slots.candidate_et[3]_reg``)
   * - trunk root and trunk (7 ``sg13g2_buf_16``)
     - 1.109
     - 0.911
   * - tree above the gates
     - 0.408 (three levels on the tap)
     - 0.273 (two levels)
   * - balancing buffers
     - 0.852 (six)
     - 0.374 (three)
   * - gate copy
     - none
     - 0.212
   * - tree below the gate
     - none
     - 0.373 (two levels, leaf ``sg13g2_buf_4``)
   * - wires
     - 0.257
     - 0.136
   * - total
     - 2.626
     - 2.280

.. list-table:: Clock network, r10 against r11
   :header-rows: 1
   :widths: 40 20 20

   * - figure
     - r10
     - r11
   * - insertion, skew (``scripts/clock_tree``, slow)
     - 2.626 ns, 0.353 ns
     - 2.280 ns, 0.347 ns
   * - register buffers
     - none
     - 8
   * - balancing buffers
     - 1,747
     - 280
   * - branches keeping the lead
     - none (every branch aimed at the latest)
     - 73 of 241
   * - tree buffers, leaves sized to ``sg13g2_buf_4`` / ``_8`` / kept at ``_16``
     - all ``sg13g2_buf_16``
     - 2,221 / 43 / 23 of 2,287 leaves; 482 upper buffers kept at ``_16``
   * - utilization (``scripts/utilization``)
     - 53.54%
     - 51.22%


Power by clock network stage and by unit
----------------------------------------

Both windows of each run's own workload dump (the idle-power check's simulation of the final netlist), timed
with the final SPEF and the platform's typical Liberty by ``scripts/unit_power`` (record p11 explains the split).
r10's figures are record p11's. Clock network cells count in their own row of the unit table.

.. list-table:: Power by clock network stage, typical corner, mW
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - row
     - r10 workload
     - r10 idle
     - r11 workload
     - r11 idle
   * - trunk buffers
     - 1.689
     - 1.689
     - 1.678
     - 1.678
   * - register buffers
     - 0.000
     - 0.000
     - 0.181
     - 0.181
   * - tree buffers above the gates
     - 3.432
     - 3.432
     - 2.290
     - 2.290
   * - tree buffers below the register buffers
     - 0.000
     - 0.000
     - 0.952
     - 0.952
   * - balancing buffers before gates
     - 2.615
     - 2.615
     - 0.913
     - 0.913
   * - balancing buffers before registers
     - 3.858
     - 3.858
     - 0.073
     - 0.073
   * - clock gates
     - 1.459
     - 0.466
     - 1.453
     - 0.464
   * - tree buffers below the gates
     - 63.506
     - 0.004
     - 30.930
     - 0.002
   * - tree dummy loads
     - 0.791
     - 0.052
     - 0.765
     - 0.109
   * - free-running registers
     - 0.849
     - 0.829
     - 0.845
     - 0.825
   * - gated registers
     - 57.341
     - 0.007
     - 56.973
     - 0.007
   * - other cells
     - 11.311
     - 0.009
     - 11.225
     - 0.009
   * - SRAM macros
     - 11.744
     - 0.001
     - 11.744
     - 0.001
   * - total
     - 158.594
     - 12.961
     - 120.025
     - 7.505

.. list-table:: Power by unit, typical corner, mW
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - row
     - r10 workload
     - r10 idle
     - r11 workload
     - r11 idle
   * - ingest
     - 32.804
     - 0.304
     - 32.588
     - 0.303
   * - sorter
     - 7.830
     - 0.057
     - 7.799
     - 0.056
   * - seed buffer
     - 3.013
     - 0.001
     - 2.999
     - 0.001
   * - table front end
     - 1.130
     - 0.000
     - 1.129
     - 0.000
   * - table bridge
     - 0.005
     - 0.000
     - 0.005
     - 0.000
   * - road lanes (four)
     - 9.608
     - 0.002
     - 9.540
     - 0.002
   * - geometry lookups (four)
     - 4.114
     - 0.001
     - 4.094
     - 0.001
   * - mask unions (four)
     - 2.394
     - 0.025
     - 2.376
     - 0.025
   * - request collector
     - 0.960
     - 0.000
     - 0.956
     - 0.000
   * - scoreboard
     - 5.108
     - 0.347
     - 5.076
     - 0.345
   * - AXI4-Lite slave
     - 0.001
     - 0.001
     - 0.001
     - 0.001
   * - counters
     - 2.410
     - 0.085
     - 2.392
     - 0.085
   * - reset synchronizers
     - 0.022
     - 0.022
     - 0.022
     - 0.022
   * - port input buffers
     - 0.101
     - 0.000
     - 0.066
     - 0.000
   * - clock network
     - 77.348
     - 12.115
     - 39.237
     - 6.663
   * - SRAM macros
     - 11.744
     - 0.001
     - 11.744
     - 0.001
   * - total
     - 158.594
     - 12.961
     - 120.025
     - 7.505

The saving is in the clock network: 38.1 of the 38.6 mW of workload. The leaf sizing gives 32.6 mW (trees below
the gates), and the balancing 5.5 mW (balancing buffers, 6.473 to 0.986 mW). The register buffers and the trees
below them take 1.1 mW, about what the shallower trees above the gates give back. The units' own cells moved by at most 0.22 mW, where the ECO sized
differently. Idle power fell from 12.96 to 7.51 mW, and its share of the standard-cell workload from 8.83% to
6.93%.

Sign-off's workload figure, from its own simulation and analysis, is 120.47 mW against 159.04 mW for r10
and the goal of at most 156.0 mW.

The breakdown leaves two more savings that this release does not take. The 482 upper tree buffers stay at
``sg13g2_buf_16`` (sized with the leaves in a tree-stage trial, the latest branch moved by 0.29 ns), and the gated
registers (57.0 mW) and their units' logic are the RTL's. The trunk takes 1.7 mW.


One library
-----------

Every stage from the tree onwards now times with the platform's standard-cell Liberty (revision 0.1.3), as
sign-off does. The first attempt also moved synthesis and placement to it (development run ``build/dev11``, from
commit ``852d6d8``). Synthesis then differed from r10's only in a few gates of the east input queue, but global
placement drew 1,673 of the scoreboard's 5,582 cells below the middle of the lane band (383 in r10), where the
configuration registers of its answer timeout lie. The placed database read -2.225 ns of setup slack, against
-0.221 ns for r10's placement timed with the same Liberty, on a path from ``u_scoreboard.answer_timeout[1]_reg``
that crossed the core twice through 16 wire buffers. The stitch stage's second setup repair had not finished its
first iteration after 35 minutes (r10's whole stitch stage took 384 s), and the run was stopped. Synthesis and
placement up to the stitched database therefore keep the kit's copy (0.1.4).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - database, Liberty
     - setup WNS
     - setup TNS
     - note
   * - r10 ``place.odb``, platform's
     - -0.221 ns
     - -2.293 ns
     - placement estimate
   * - dev11 ``place.odb`` (all stages on the platform's), platform's
     - -2.225 ns
     - -78.272 ns
     - placement estimate
   * - r10 ``stitch.odb``, kit's (as the stage timed it)
     - -0.034 ns
     - -0.052 ns
     - placement estimate
   * - r10 ``stitch.odb``, platform's
     - +0.095 ns
     - 0.000 ns
     - placement estimate
   * - r10 global route, kit's
     - -0.248 ns
     -
     - the stage's own figure
   * - r11 global route, platform's
     - -0.395 ns
     -
     - the stage's own figure, with the new tree

r11's synthesized netlist and stitched database are byte-identical to r10's, since every stage up to stitching
reads the same Liberty and inputs.

Review of the clock plan
------------------------

The changed clock plan was reviewed before this run by working hold at the fast corner, the share ports against
their twins, the SRAM clock pins and scan shift through the tree stage on release 1.0's stitched database. The
four faults it showed (K1 to K4 in the design review) are fixed in ``5e964e2``: output port registers were not
found, a leading gate branch moved its own enable check, ideal-clock slack overstated a balanced tree's by up to
0.32 ns, and the SDC's reference register was picked before the tree was balanced or the wires estimated. The
tree stage of r11 logged::

   [flow] 2769 tree buffers, leaves sized to an edge of 0.10 ns: sg13g2_buf_4 2221 sg13g2_buf_8 43 sg13g2_buf_16 23
   [flow] 769 port registers and gates
   [flow] 73 branches may lead by 0.150 ns; no lead for 70 with a port register or gate, 59 with a gate enable and 39 with a data input under 1.000 ns of setup slack
   [flow] 280 balancing buffers inserted

Not covered
-----------

Metal density was not checked. The sign-off mutant check lists mutants 19 and 20 as survivors, which record x3
answers with formal runs that were not repeated on r11 (the RTL is unchanged). The placement report picture
``doc/placed.png`` is r10's, whose placement r11 repeats. The upper tree levels were not sized, and the platform's
Liberty does not yet reach synthesis and placement (see *One library*). ``make bad-inputs`` ran on r10's and on the
development builds; on r11's database it ran the scan flush, pair check, row timing, seam and views budget cases, and
every one rejected its bad input (``[bad-inputs] every own check rejected its bad inputs``).
