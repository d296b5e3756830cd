Clock insertion and idle power since r3 (c2)
============================================

The clock insertion delay rose from 2.393 ns in r3 (2.390 ns in r4) to 2.624 ns in r6 and 2.626 ns in r8, and the
idle standard-cell power from 6.06% to 8.83% of the workload's. This record traces both rises on the runs' own
databases: r3's clock tree and final databases in ``build/flow3``, r4's final database in ``build/flow4`` and r8's
release databases. ``scripts/clock_tree`` gives the same figures on them again: 2.393 / 0.280 ns (r3), 2.390 /
0.278 ns (r4) and 2.626 / 0.353 ns (r8) routed, and 2.282 / 0.160 ns (r3) and 2.555 / 0.244 ns (r8) on the clock
tree stage's databases.

Cause
-----

The clock scripts (``flow/clock_trunk.tcl``, ``flow/cts.tcl``, ``flow/clock_balance.tcl``) have not changed since
r3's tree was built at ``d143619``. The change that moved the tree is ``8b073a9`` (record x2), which put the
scoreboard's answer registers on the free-running clock. These 57 flops (``ans_ready``, ``answer_valid``,
``answer_tag``, ``answer_error``) lie in the north band, so the trunk gives them to the north-west tap. That tap
drove the 7 scoreboard gate copies in r3 and drives 64 pins in r8. The tree builder builds one tree over all 64 pins,
three levels deep where r3 had two, and the scoreboard gate copies behind it now get their clock 0.17 ns later.
Their branches are the latest of both clocks before balancing, so the balancing target rose from 2.271 to 2.461 ns
(flow log, placement estimate), and every other branch of both clocks was delayed to meet it.

Each free-running register is a branch of its own and gets a chain of ``sg13g2_buf_2`` at its own clock pin. The 57
answer registers reach 1.74 to 1.80 ns before balancing and took five or six buffers each, 341 in all. Along the
longest chain, at ``answer_tag[1][10]``, each buffer takes 0.13 to 0.15 ns, where the balancing step counts 0.12 ns.
That register ends 0.165 ns above the mean of the latest gated branch (2.461 ns) and sets r8's insertion::

   clk latest: u_scoreboard.answer_tag[1][10]_reg/CLK, 2.626 ns
      1.290   0.032   0.148  trunk        sg13g2_buf_16         1  clock_clk_tap_north_west
      1.421   0.002   0.130  leaf tree    sg13g2_buf_16         8  clkbuf_0_clock_clk_tap_north_west
      1.653   0.061   0.171  leaf tree    sg13g2_buf_16         2  clkbuf_3_3_0_clock_clk_tap_north_west
      1.765   0.005   0.108  leaf tree    sg13g2_buf_16         4  clkbuf_4_7__f_clock_clk_tap_north_west
      1.896   0.001   0.129  balancing    sg13g2_buf_2          1  clock_balance_119939172
      ...
      2.626   0.001   0.131  balancing    sg13g2_buf_2          1  clock_balance_120439177

The balancing buffers sit in front of a gate or of a free-running register, so every one of them toggles while the
block idles. Their number
went from 908 to 1,747, which adds 3.18 mW of the 4.18 mW that idle power rose by.

A trial on r8's own stitched database confirms the cause. With only the 57 answer registers put back on the
scoreboard gate, the tree stage gives r3's figures again: target 2.287 ns, 931 balancing buffers and 2.300 ns of
insertion, against 2.271 ns, 908 and 2.282 ns in r3. The other changes since r3 (the fixed outline, the lane regions,
the cells at the SRAM pins and the gate lead in stitch repair) account for at most 0.018 ns at that stage.

Clock paths at the slow corner
------------------------------

Late arrivals in ns on the routed final databases, with the extracted SPEF and the 5% late derate, as
``scripts/clock_tree`` reads them. The trunk column holds the root buffer and the six trunk buffers to the tap, the
tree column the tree builder's levels and split buffers, and the wire column every net from the clock port on. The
clock ports have no buffer of their own, and each drives its trunk's root buffer directly.

.. list-table::
   :header-rows: 1
   :widths: 14 6 38 8 8 10 8 8

   * - group
     - run
     - sink
     - trunk
     - gate
     - balancing
     - tree
     - wire, total
   * - ``clk`` latest
     - r3
     - ``g_layer[3].u_union.bank[177]_reg``
     - 1.074
     - 0.230
     - 0.263 (2)
     - 0.592
     - 0.234, 2.393
   * -
     - r8
     - ``u_scoreboard.answer_tag[1][10]_reg``
     - 1.109
     - none
     - 0.852 (6)
     - 0.408
     - 0.257, 2.626
   * - ``clk`` earliest
     - r3
     - ``u_ingest.u_east_input.storage[3]_reg``
     - 0.915
     - 0.213
     - 0.119 (1)
     - 0.742
     - 0.143, 2.132
   * -
     - r8
     - ``u_ingest.u_east_input.storage[1269]_reg``
     - 0.915
     - 0.214
     - 0.241 (2)
     - 0.747
     - 0.156, 2.274
   * - ``aclk`` latest
     - r3
     - ``u_reset_aclk.stage2_reg``
     - 0.825
     - none
     - 1.108 (10)
     - 0.229
     - 0.109, 2.272
   * -
     - r8
     - ``u_axi.geometry_low[25]_reg``
     - 0.858
     - 0.236
     - 0.710 (6)
     - 0.541
     - 0.129, 2.473
   * - ``aclk`` earliest
     - r3
     - ``u_axi.read_address[5]_reg``
     - 0.825
     - 0.217
     - 0.436 (4)
     - 0.521
     - 0.113, 2.113
   * -
     - r8
     - ``u_axi.table_wdata[56]_reg``
     - 0.846
     - 0.214
     - 0.628 (6)
     - 0.485
     - 0.113, 2.287
   * - SRAM latest
     - r3
     - ``g_layer[2].u_geometry`` SRAM
     - 1.065
     - 0.219
     - 0.233 (2)
     - 0.520
     - 0.198, 2.236
   * -
     - r8
     - ``u_table_front.u_bend_ram`` SRAM
     - 0.932
     - 0.215
     - 0.422 (4)
     - 0.699
     - 0.158, 2.425
   * - SRAM earliest
     - r3
     - ``u_table_front.u_bend_ram`` SRAM
     - 0.937
     - 0.216
     - 0.125 (1)
     - 0.737
     - 0.168, 2.183
   * -
     - r8
     - ``g_layer[1].u_geometry`` SRAM
     - 1.108
     - 0.214
     - 0.320 (3)
     - 0.525
     - 0.208, 2.375

The ``clk`` maximum sits on a free-running register in r8 and on a gated union bank in r3. The trunk, the gates
and the trees below the gates take about the same time in both runs, and the balancing grew with the target. The
scoreboard's branch at the north-west tap, routed:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - figure
     - r3
     - r8
   * - clock pins on the north-west tap
     - 7 gate copies
     - 7 gate copies, 57 registers
   * - tree levels from the tap to a gate copy
     - 2
     - 3
   * - tap output, gate copy clock pin
     - 1.330, 1.595 ns
     - 1.290, 1.763 ns
   * - a register behind one of the tap's gate copies
     - 2.319 ns (``entry_answered[10]``)
     - 2.466 ns (``entry_elapsed[81]``)

The clock tree stage's own figures:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - figure (clock tree stage database, slow corner, placement estimate)
     - r3
     - r8
   * - gate copies, trunk buffers
     - 202, 56
     - 195, 61
   * - clock branches
     - 321
     - 371
   * - registers that a tap drives without a gate
     - 81
     - 138
   * - balancing target (round 1)
     - 2.271 ns
     - 2.461 ns
   * - balancing buffers before gates, before registers
     - 364, 544
     - 733, 1,014 (341 at the answer registers)
   * - mean arrival ``clk``, ``aclk``
     - 2.200, 2.176 ns
     - 2.383, 2.376 ns

Idle power
----------

``scripts/clock_power`` splits the standard-cell power by clock network stage, on the same final databases and SPEFs
and on the same busy and idle windows as ``scripts/idle_power`` (r3's windows are those of its own idle power run).
Its totals agree with the idle power check's within 2 uW. Figures in mW at the typical corner:

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - group (cells in r3, r8)
     - r3 idle
     - r8 idle
     - r3 busy
     - r8 busy
   * - trunk buffers (56, 61)
     - 1.626
     - 1.705
     - 1.626
     - 1.705
   * - tree buffers above the gates (78, 100)
     - 2.882
     - 3.468
     - 2.882
     - 3.468
   * - balancing buffers before gates (364, 733)
     - 1.324
     - 2.666
     - 1.324
     - 2.666
   * - balancing buffers before registers (544, 1,014)
     - 2.054
     - 3.893
     - 2.054
     - 3.893
   * - clock gates (234, 227)
     - 0.478
     - 0.466
     - 1.506
     - 1.498
   * - free-running registers (81, 138)
     - 0.483
     - 0.829
     - 0.486
     - 0.850
   * - tree buffers below the gates, gated registers, other cells
     - 0.077
     - 0.073
     - 137.369
     - 134.271
   * - standard cells
     - 8.923
     - 13.099
     - 147.247
     - 148.350

Idle power rose by 4.18 mW: 3.18 mW in the 839 added balancing buffers (3.75 uW each), 0.59 mW in the larger trees
above the gates, 0.35 mW in the 57 free-running answer registers and 0.08 mW in the trunk. The workload's power
rose by only 1.10 mW, since the trees below the gates, which dominate it, shrank. So the ratio went from 6.06% to
8.83%.

Trial on r8's stitched database
-------------------------------

The clock tree stage ran three times on r8's ``stitch.odb`` in ``build/insertion``, each at 3 threads:

- as built, with ``flow/cts.tcl``; its ``cts.odb`` is byte for byte r8's, which was built at 8 threads;
- with the 57 answer registers moved onto the scoreboard gate's output before the stage, as their clock stood at r3;
- with copies of the trunk and balancing scripts in which a tap that drives gates and registers drives its registers
  through one more ``sg13g2_buf_16`` placed at their centre. The tree builder builds below that buffer as a tap of
  its own, and the balancing pass delays the registers of a tap together at that buffer's input.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - figure (slow corner, placement estimate)
     - r3
     - r8 as built
     - registers gated
     - register buffer
   * - clock branches
     - 321
     - 371
     - 314
     - 241
   * - balancing target
     - 2.271 ns
     - 2.461 ns
     - 2.287 ns
     - 2.287 ns
   * - balancing buffers
     - 908
     - 1,747
     - 931
     - 411
   * - ``scripts/clock_tree`` insertion, skew
     - 2.282, 0.160 ns
     - 2.555, 0.244 ns
     - 2.300, 0.162 ns
     - 2.313, 0.176 ns
   * - setup WNS, TNS after the stage's repair
     - -0.451, -4.100 ns
     - -0.089, -0.451 ns
     - -0.097, -0.551 ns
     - -0.063, -0.480 ns
   * - hold WNS
     - +0.048 ns
     - +0.050 ns
     - +0.050 ns
     - +0.050 ns
   * - free-running clock buffers, typical corner
     - 7.86 mW
     - 11.72 mW
     - 8.05 mW
     - 7.82 mW

The power row comes from ``scripts/clock_power`` with the data inputs held still and both clocks running, which
gives r8's final database the same 11.73 mW in those buffers as its idle dump.

The register buffer keeps the design as it is and takes 0.242 ns off the insertion at the tree stage. From the tree
stage to the routed layout the insertion grew by 0.111 ns in r3 and by 0.071 ns in r8, so about 2.38 to 2.42 ns is
to be expected routed, against 2.626 ns. With 1,336 fewer balancing buffers, the free-running clock buffers take
3.9 mW less, which would put idle power near 9.2 mW, about 6.4% of the workload's. Neither figure has been measured
on a routed layout, and the change is not in the flow.

Routed trial of the register buffer
-----------------------------------

The register buffer was then taken through routing in a scratch build, with the patch
``runs/c2-register-buffer.patch`` applied to ``flow/clock_trunk.tcl`` and ``flow/clock_balance.tcl`` and r10's
stages up to stitching reused (their inputs are unchanged). Every later stage ran at the pinned 8 threads with the
flow's settings. The figures are the flow's own and those of ``scripts/clock_tree`` on the trial's final database
and SPEF. No sign-off run judged the trial, and the patch is not in the flow.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - r10
     - trial
   * - balancing buffers
     - 1,747
     - 411
   * - setup after global route (flow's estimate)
     - -0.248 ns
     - -0.162 ns
   * - detailed route
     - 3,457 s, 0 violations
     - 3,470 s, 0 violations
   * - ECO rounds, setup WNS
     - -0.245, -0.031, +0.095 ns
     - -0.270, -0.183, +0.098 ns
   * - ECO hold WNS after the last round
     - +0.044 ns
     - +0.046 ns
   * - insertion, skew (``scripts/clock_tree`` on the final database)
     - 2.626, 0.353 ns
     - 2.355, 0.234 ns

The routed insertion fell by 0.271 ns, a little more than the tree stage promised, and the ECO closed in the same
three rounds. Its round-1 miss sat in the scoreboard's answer counters (``inc_answers_unmatched``), whose
registers now take their clock from the new buffer. The idle power check was started on the trial, but its
time-out of 20 minutes ended it before the idle window was analysed, so the trial's idle power was not measured.

Commands
--------

::

   scripts/clock_tree DATABASE
   CLOCK_PATH_SINKS='u_scoreboard.entry_elapsed[81]_reg/CLK u_scoreboard.entry_answered[10]_reg/CLK' \
       scripts/clock_paths DATABASE [SPEF]
   scripts/clock_power DATABASE [SPEF] [VCD]
   build/insertion/run_branches.sh DATABASE SPEF TABLE; python3 build/insertion/branch_summary.py TABLE
   build/insertion/run_experiments.sh

``scripts/clock_paths`` prints the latest and earliest sink of ``clk``, ``aclk`` and the SRAM clock pins with every
cell and wire on its path, and stops when a path's stages do not add up to its arrival. ``scripts/clock_power``
prints the power of each stage. Both are reports with no limit. The branch table and the trial scripts are one-off
and stay in ``build/insertion``.

Not covered
-----------

Only the register buffer was routed (above), and no sign-off run has judged it, so its figures are the flow's. The
trial with the answer registers on the gate undoes record x2's fix and serves only to isolate the cause. The chains
at single registers overshoot because a ``sg13g2_buf_2`` with one load takes more than the 0.12 ns that the
balancing step counts. No trial of that setting was run.
