Workload and idle power by clock network stage and by unit (p11)
=================================================================

Sign-off gave release 1.0 (run r10) a workload power of 159.04 mW at the typical corner, and release 1.1 must reach
at most 156.0 mW. This record splits r10's power by clock network stage and by unit, on r10's final database and
SPEF and on the workload and idle windows of r10's own gate-level workload dump, the dump that r10's idle power check
simulated. Every power figure here is read with the platform's typical Liberty (0.1.3), which ``scripts/clock_power`` and
``scripts/idle_power`` read since ``852d6d8``, as sign-off does. r10's own idle power figures (148.35 mW workload,
13.10 mW idle, standard cells) were taken with the kit's 0.1.4 copy. With the platform's Liberty the same windows give
146.85 and 12.96 mW, still 8.83%.

The total of 158.59 mW lies 0.45 mW under sign-off's 159.04 mW. Sign-off simulates and analyses the workload in a run
of its own, which this record neither repeated nor compared line by line.

Breakdown of r10
----------------

``scripts/clock_power.tcl`` puts every instance in one clock network stage and in one unit. The stages are those of
record c2, with three more groups: register buffers (found by their property ``clock_register_buffer``, none in r10),
the tree buffers below them, and the tree builder's dummy loads (an inverter or buffer on a clock net that drives
nothing), which record c2 counted among the other cells. A unit is the instance name's hierarchy prefix. The four road
lanes, the four geometry lookups and the four mask unions are each added up over the layers. Every clock network cell,
from the trunk to the dummy loads, counts in one row of its own, and the registers count with their units. A buffer,
inverter or delay cell at the top level, which placement, repair or the port buffering added, takes the unit of the
cell that drives its chain. So the reset distribution tree counts with the reset synchronizers, and the tree behind
``scan_en`` with the port input buffers.

.. list-table:: r10 final database, typical corner, mW
   :header-rows: 1
   :widths: 52 16 16 16

   * - row (cells)
     - workload
     - idle
     - share of workload
   * - trunk buffers (61)
     - 1.689
     - 1.689
     - 1.1%
   * - register buffers (0)
     - 0.000
     - 0.000
     -
   * - tree buffers above the gates (100)
     - 3.432
     - 3.432
     - 2.2%
   * - tree buffers below the register buffers (0)
     - 0.000
     - 0.000
     -
   * - balancing buffers before gates (733)
     - 2.615
     - 2.615
     - 1.6%
   * - balancing buffers before registers (1,014)
     - 3.858
     - 3.858
     - 2.4%
   * - clock gates (227)
     - 1.459
     - 0.466
     - 0.9%
   * - tree buffers below the gates (2,637)
     - 63.506
     - 0.004
     - 40.0%
   * - tree dummy loads (1,359)
     - 0.791
     - 0.052
     - 0.5%
   * - free-running registers (138)
     - 0.849
     - 0.829
     - 0.5%
   * - gated registers (10,985)
     - 57.341
     - 0.007
     - 36.2%
   * - other cells (212,901, fill and antenna cells included)
     - 11.311
     - 0.009
     - 7.1%
   * - SRAM macros (6)
     - 11.744
     - 0.001
     - 7.4%
   * - **total by stage**
     - **158.594**
     - **12.961**
     -
   * - ingest
     - 32.804
     - 0.304
     - 20.7%
   * - sorter
     - 7.830
     - 0.057
     - 4.9%
   * - seed buffer
     - 3.013
     - 0.001
     - 1.9%
   * - table front end
     - 1.130
     - 0.000
     - 0.7%
   * - table bridge
     - 0.005
     - 0.000
     -
   * - road lanes, four
     - 9.608
     - 0.002
     - 6.1%
   * - geometry lookups, four (logic)
     - 4.114
     - 0.001
     - 2.6%
   * - mask unions, four
     - 2.394
     - 0.025
     - 1.5%
   * - request collector
     - 0.960
     - 0.000
     - 0.6%
   * - scoreboard
     - 5.108
     - 0.347
     - 3.2%
   * - AXI4-Lite slave
     - 0.001
     - 0.001
     -
   * - counters
     - 2.410
     - 0.085
     - 1.5%
   * - reset synchronizers
     - 0.022
     - 0.022
     -
   * - port input buffers
     - 0.101
     - 0.000
     - 0.1%
   * - other top-level cells (ties, fill, antenna diodes, lockup latch)
     - 0.000
     - 0.000
     -
   * - clock network (6,131)
     - 77.348
     - 12.115
     - 48.8%
   * - SRAM macros
     - 11.744
     - 0.001
     - 7.4%
   * - **total by unit**
     - **158.594**
     - **12.961**
     -
   * - standard cells
     - 146.850
     - 12.960
     -

Both splits add up to the sum over the instances within rounding, and the script stops when either differs from it
by more than 0.5 uW. That sum is held to 0.01% of the power report's own total, because the report adds in single
precision. Compared directly, the first version of the check failed on the workload window (158.5938 mW against
158.5961 mW), and 2.3 uW is the whole difference.

What the breakdown justifies
----------------------------

Half of the workload power is the clock network, and 63.5 mW of it sits in the 2,637 tree buffers below the gates.
Every one of them is an ``sg13g2_buf_16``. Of all 2,737 tree buffers, 2,183 drive only registers, SRAM clock pins
and dummy loads, and their edges at the slow corner are at most 48 ps (34 ps on average), against the 150 ps that
sign-off allows at the typical corner. The internal energy of a ``buf_16`` is four times a ``buf_4``'s, and its input
capacitance 17 fF against 3.7 fF (typical Liberty), so the tree's drivers are the largest saving that leaves the RTL
alone. The registers' own clock pins (57.3 mW) only shrink
when the gates close more often, which is an RTL change.

Two other savings are smaller. The free-running network (trunk, tree above the gates and balancing buffers, 11.6 mW in
both windows) shrinks with the register buffers that the flow now builds, and record c2 estimated 3.9 mW less in the
free-running clock buffers. Downsizing data cells off the critical paths (``repair_timing -recover_power``) can reach
only the data cells and registers of drive 2 and above, about 7.0 mW in the workload window, so it would save a few mW
at most, and the slow corner's setup margin of +0.095 ns sits on the lanes' paths. The trunk (1.7 mW) is not worth
resizing. Neither of these was tried here.

Trial: tree buffers sized down
------------------------------

``runs/p11-clock-tree-sizing-trial.tcl`` ran in OpenROAD on r10's final database, with the ECO stage's timing setup:
``ECO_SLOW_LIBS`` and ``ECO_FAST_LIBS``, r10's nominal SPEF with every capacitance scaled by 1.12 at slow and 0.88 at
fast, and the functional SDC. From the leaves up it gave each tree builder's buffer and split buffer the smallest of
``buf_4``, ``buf_8`` and ``buf_16`` whose output edge at the slow corner stays within 0.10 ns. It then restored the
sizes on the clock path of every register that launches a path below the ECO's setup margin (0.02 ns) or captures one
below its hold margin, and timed the written database again in a session of its own. Power comes from
``scripts/unit_power`` on the trial's database with r10's SPEF and dump, and insertion and skew from
``scripts/clock_tree``.

The pass sized 2,714 of the 2,737 tree buffers down (2,404 to ``buf_4``, 310 to ``buf_8``). Its own session then read
+0.006 ns of setup at the slow corner (a fresh session on the same sizes reads +0.007 ns, at
``u_collector.req_mask[37]_reg``, launched in lane 0), and the restore round put back 3 buffers on the clock paths of
the registers that launch the failing paths. The session still read +0.006 ns after the round, while the written
database, timed afresh, reads +0.025 ns. The SDC derives the port budgets from the mean clock arrival when it is read,
which is one difference between the two sessions. The trial did not look further.

.. list-table:: r10 final database before and after the trial
   :header-rows: 1
   :widths: 52 24 24

   * - figure
     - r10
     - trial
   * - tree buffers ``buf_16`` / ``buf_8`` / ``buf_4``
     - 2,737 / 0 / 0
     - 26 / 309 / 2,402
   * - workload power, typical (standard cells)
     - 158.594 mW (146.850)
     - 119.662 mW (107.918)
   * - tree buffers below the gates, above the gates, clock gates (workload)
     - 63.506, 3.432, 1.459 mW
     - 26.465, 2.340, 1.068 mW
   * - idle power, typical (standard cells)
     - 12.961 mW (12.960)
     - 11.838 mW (11.837)
   * - idle against workload, standard cells
     - 8.83%
     - 10.97%
   * - setup WNS slow / fast
     - +0.095 / +2.219 ns
     - +0.025 / +2.266 ns
   * - hold WNS slow / fast
     - +0.181 / +0.044 ns
     - +0.137 / +0.033 ns
   * - setup TNS
     - 0
     - 0
   * - slowest register or gate clock edge, slow
     - 0.064 ns
     - 0.100 ns
   * - insertion, skew (``scripts/clock_tree``)
     - 2.602, 0.360 ns
     - 2.626, 0.375 ns

The trial takes 38.93 mW (24.5%) off the workload and 1.12 mW off idle, which would put r10's workload at about
120 mW against the goal of 156.0 mW. Idle power rises from 8.83% to 10.97% of the workload's standard-cell power,
because the workload falls more than idle, against the limit of 15%. The setup at the slow corner and the hold at the
fast corner stay above the ECO's margins of 0.02 ns. Insertion rises by 24 ps at the same latest register
(``u_scoreboard.answer_tag[1][10]_reg``), whose two lowest tree buffers became ``buf_4``, and stays 74 ps under its
limit. With the platform's Liberty ``scripts/clock_tree`` reads r10 at 2.602 and 0.360 ns, where r10's own check read
2.626 and 0.353 ns with the kit's copy. The slow setup and fast hold of r10 equal sign-off's r10 figures. The fast
setup reads 22 ps under sign-off's +2.241 ns. The ECO's setup is not sign-off's (it leaves ``scan_en`` free, for
one), and that difference was not traced.

The trial keeps r10's wires and SPEF. A ``buf_4`` or ``buf_8`` has its pins elsewhere than a ``buf_16``, so the
routed wires of the trial's database no longer end on those pins, the space freed is not filled, and its figures are
estimates until a routed run measures them. No sign-off run has judged it.

The sizing should enter the flow, but in the clock tree stage rather than as an ECO step: in ``flow/cts.tcl`` after
the tree builder and the split of nets over eight pins and before the balancing pass, with the edge target as a
setting. There the balancing, both routes and the ECO rounds work on the final sizes, and no clock net has to be
rerouted. The tree builder's own ``-tree_buf`` and ``-sink_clustering_buffer`` options may give the same result and
were not tried. As a post-route ECO step it would reroute about 2,700 clock nets at their pins and keep a balance
that was computed for the old sizes, and here r10's setup margin at the slow corner fell by 0.07 ns.

Release 1.1 took the sizing into the clock tree stage for the leaf buffers only. Sized at every level there, the
tree's latest branch moved from 2.254 to 2.548 ns. Record r11 gives the routed and signed-off result.

Bad inputs
----------

``make unit-power-bad-inputs`` runs the breakdown on an empty dump and on r10's ``route.odb``, which has no SPEF beside
it, and both fail:

::

   unit power breakdown on an empty dump
   FAIL the dump does not cover both windows
   UNIT POWER FAIL
   unit power breakdown on .../r10/flow/route.odb without a SPEF
   Error: clock_power.tcl, 40 a routed database needs its SPEF
   FAIL the power run of the busy window stopped before its end
   UNIT POWER FAIL
   the unit power breakdown rejected both bad inputs

The register buffer group was checked on a copy of record c2's routed trial database, whose 8 register buffers carry
names but not the property. With the property added, ``scripts/clock_power`` with the clocks alone gave 8 register
buffers (0.181 mW) and 62 tree buffers below them (1.688 mW). r10 has none, so its rows read zero.

Commands
--------

With ``R10`` for r10's build folder, at 3 threads:

::

   scripts/unit_power R10/flow/final.odb R10/tests/power/final/workload.vcd
   make unit-power-bad-inputs CHECK_DB=R10/flow/final.odb CHECK_DUMP=R10/tests/power/final/workload.vcd
   TRIAL_DB=R10/flow/final.odb TRIAL_SPEF=R10/flow/final.spef TRIAL_OUT=build/p11_trial \
       make -f flow/flow.mk THREADS=3 --eval='trial: ; openroad -no_init -no_splash -exit -threads 3 \
       runs/p11-clock-tree-sizing-trial.tcl' trial
   scripts/unit_power build/p11_trial/trial.odb R10/tests/power/final/workload.vcd \
       R10/tests/power/final/workload.log R10/flow/final.spef
   scripts/clock_tree build/p11_trial/trial.odb R10/flow/final.spef

``scripts/unit_power`` cuts both windows from the dump, runs ``scripts/clock_power.tcl`` on each and prints both
splits side by side. It fails on a missing dump, log or window, a run that stops early, a missing section, an unparsed
row, less than 95% of pins annotated, or a split that does not add up. It ran in 5 minutes on r10. ``make unit-power``
runs it on the idle power check's dump, and gave the same figures on r10 with ``CHECK_DB`` and ``CHECK_DUMP`` set as
above.

The drive-2 figure (7.0 mW) and the tree buffers' edges before the trial came from one-off OpenROAD sessions on r10's
database, which are not kept. The first used the power script's setup and the workload window, the second the
trial's timing setup.

Not covered
-----------

The trial's power and timing rest on r10's SPEF and are estimates. It was not routed, extracted, filled or judged by
sign-off, and the idle power check and the views were not run on it. Only one edge target (0.10 ns) was run. The
restore round read the sizing session's own timing, which did not agree with the fresh timing of the written
database, and the cause was not traced. ``repair_timing -recover_power``, smaller trunk buffers and the tree builder's
buffer options were not tried. The workload power by unit covers the one workload dump of r10. Sign-off's 0.45 mW
above this total was not traced.
