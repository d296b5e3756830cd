Passes on the held share words (r16, r17)
=========================================

Runs r16 and r17 lay out the sorter that keeps the share words taken before the first own word after a reset in
their queues. Both use the layout plan of r15 (outline, bands, regions, placement at overflow 0.15 with the
timing-driven repair virtual) and the pinned 8 threads.

r16: the first RTL of the change, with fitted wire estimates
------------------------------------------------------------

Run r16 placed the RTL of commit ``f7436ef`` in ``/var/cache/salina_rb/build8/flow``. From the tree stage on it
estimated wires with the capacitance fitted to r15's extraction, scaled for each corner (``flow/estimate_rc.tcl``,
commit ``dc9940d``, and record r15 for the fit). Synthesis gave 67,082 cells and 12,917 flops.

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - stage
     - time (s)
     - result
   * - place
     - 1,726
     - legalizer moves 8.1 um on average, HPWL 6.13e6 to 6.41e6 um
   * - stitch
     - 3,429
     - 8 chains of 1,614 and 1,615 flops; the repair ended at -2.020 ns, TNS -961.4 ns, on the slots'
       ``share_commit`` register (-0.025 ns in r15). The stage shared the cores with other runs.
   * - cts
     - 2,736
     - 663 balancing buffers, branch means 2.295 to 2.653 ns, mean arrival at the slow corner 2.485 ns (``clk``) and
       2.475 ns (``aclk``); repair from -4.240 ns to -2.569 ns (``share_commit``), TNS -1,146.9 ns; 1,072 hold
       buffers to +0.050 ns
   * - grt
     - 2,094, failed
     - 134 overflowing edges after 50 extra iterations (Metal3 51, Metal5 71, Metal2 6, Metal4 6), all in two
       columns at x = 547 to 554 um and x = 1,188 to 1,195 um between y = 1,173 and 1,346 um, beside the channels of
       the layer 4 and layer 5 geometry SRAMs. r15 routed the same plan with no overflow.

The worst paths after the tree, timed with the fitted estimates, were the RTL's own::

   u_sorter.u_slots.share_commit_reg/D    -2.586
   u_sorter.u_slots.share_replay_reg/D    -2.545
   u_sorter.u_slots.next_tag[9]_reg/D     -2.046
   g_layer[2].u_geometry.ram_address[4]   -1.919
   u_ingest.u_own_fifo.level[29]_reg/D    -1.448

The restart decision waited for the share pops through the tag of the latest own word taken, and the share
accept terms compared the heads with the own words' tags. Commit ``75d0e48`` takes both out of the pops. The same
run's bench of a later test (``share_held``) had meanwhile found that a replayed queue stalled with the ingest clock
gated (commit ``3cafce8``). r16 was not continued.

What r16 leaves open: whether the fitted estimates close the gap between global route and extraction (r16 never
routed), and the overflow at the two SRAM channel mouths, whose cause was not found (the tree stage's extra repair
cells are the suspect, not confirmed).

r17: commit 75d0e48
-------------------

Run r17 lays out commit ``75d0e48`` in ``/var/cache/salina_rb/build9/flow``, cores 8 to 14 (``taskset``), with the
fitted estimates. Synthesis gave 67,308 cells and 12,918 flops. Zero-wire timing of its netlist: ``next_tag`` 5.82 ns,
the own FIFO's level 5.93 ns (from the sorter's timer through the close and the own pops), ``share_commit`` 3.67 ns.

Its placement (``place.odb``, 1,902 s) is the picture ``doc/salina_rb6_placed.png``. The congested columns of r16
lie at the west and east mouths of the channel between the layer 4 and layer 5 geometry SRAMs, where the lane
regions' logic fills the channel up to the SRAM edges.

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - stage
     - time (s)
     - result
   * - place
     - 1,902
     - placement at overflow 0.15 as in r15
   * - stitch
     - 1,834
     - repair to -0.408 ns after the second pass (``u_ingest.u_east_input.first_word[0]``), 141 and 83 buffers of
       repair chains removed
   * - cts
     - 3,446
     - 94 trunk buffers and 30 taps, 3,123 tree buffers, 599 balancing buffers; branch means 2.256 to 2.763 ns,
       mean arrival at the slow corner 2.470 ns (``clk``) and 2.474 ns (``aclk``); repair to -0.721 ns, 490 buffers
       of repair chains removed, 1,107 hold buffers; the stage ends at setup -0.763 ns, TNS -94.9 ns, hold
       +0.050 ns
   * - grt, first attempt
     - 5,382, crashed
     - 2,288 diodes; no overflow, 37.62% usage; repair from -2.464 ns (the scoreboard's occupancy count) to
       -0.797 ns (lane 5's geometry address), TNS -202.0 ns; then ``remove_buffers`` on 169 buffers of repair chains
       crashed in ``GlobalRouter::removeNet``, since the global router still held the nets that the removal
       destroys
   * - grt
     - 4,147
     - flow of commit ``781d84c``, which keeps the chains at this stage; the same repair to -0.797 ns, 83 hold
       buffers; after the diodes were moved back and their nets routed, setup -1.178 ns, TNS -86.1 ns, hold
       +0.027 ns
   * - route
     - 10,957
     - cores 7 to 14; router violations 36,446 after the first iteration, 0 after the sixteenth; antenna nets 152
       (264 diodes), then 8 (18 diodes), 1 and 0 after the third round
   * - eco
     - 166
     - ``ECO_ROUNDS=0``: the stage extracts and times the routed database and repairs nothing, so that the pass,
       sign-off and the own checks fit one session. Round 0 at the slow corner (capacitance x1.12): setup WNS
       -1.356 ns, TNS -92.958 ns, 542 endpoints under 0.020 ns; hold WNS -0.021 ns, 25 endpoints under 0.020 ns;
       no net over a slew or capacitance limit
   * - fill, final, gds
     - 12, 175, 21
     - the final stage times each corner on its own SPEF: setup -1.333 ns, TNS -67.004 ns, hold +0.002 ns; clock
       network latency at the slow corner up to 2.582 ns (``aclk``) and 3.130 ns (``clk``, a collector register)
       in its report

Extracted, r17 loses 0.18 ns from global route (-1.178 to -1.356 ns), where r15 lost 1.58 ns (-0.162 to -1.737 ns)
with the kit's estimate values: the fitted wire capacitance brought the estimates to within 0.2 ns of the
extraction. The routed picture is ``doc/salina_rb6_routed.png``.

The global route stage repeats exactly at the pinned 8 threads: its second run started from the same tree database
and printed the same repair table up to the removal. The chains it keeps are the cost of the crash: after the tree,
their removal took 490 buffers out.

r17: sign-off and the own checks
--------------------------------

``make signoff BUILD=/var/cache/salina_rb/build9 THREADS=8 ECO_ROUNDS=0 SIGNOFF_JOBS=6``, started at commit
``ab48f9a`` on cores 0 to 14, found every stage unchanged and ran the whole sign-off run with ``--record`` beside the
views and the own checks. There was no ``signoff/pending`` yet, so every miss counts as a failure::

   PASS  size, structure, placement, bench, grid, crossings, antenna, coverage, macros, parasitics, electrical,
         corners, equiv, exceptions, constrained, sdc, routing, lvs, power, gatesim, ir, rtl, mutants, drc, goals
   FAIL  slack        41 of 42 items passed, 778 s
         fail setup/func/slow_1p08V_125C: -1.333 ns (at least 0), g_layer[5].u_lane.z_scale[3]_reg/Q to
         g_layer[5].u_geometry.ram_address[5]_reg/D; 424 of 26617 endpoints miss, by 67.02 ns in all
   FAIL  clocks       12 of 13 items passed, 1240 s
         fail port_skew/func/slow_1p08V_125C/clk: 0.54249 ns (at most 0.5), u_collector.req_mask[42]_reg/CLK at
         2.972, mean 2.43; 81 of 637 port registers over
   PASS  drc          3 of 3 items passed, 5214 s
   SIGNOFF FAIL salina_rb6 (not signed off): 27 passed; failed: slack, clocks; not applicable: frozen, rebuilt,
   levels, faults, record

Figures of the run (``runs/signoff.csv``): power 143.2 mW (clock 46.3 mW), IR drop 1.583 mV (0.13%), utilization
54.78%, 93,022 placed cells, 9.03e6 um of wire, hold +0.0015 ns at the fast corner, DRC 0.

The own checks: floorplan, utilization (54.78%), idle power (7.99%), scan flush (8 chains), four-state on both
netlists, pair check, views budgets and the seam check passed. The clock tree check failed::

   clock clk: 12546 pins, arrival 2.188 to 3.130 ns
   clock aclk: 381 pins, arrival 2.428 to 2.582 ns
   FAIL insertion delay 3.130 ns, limit 2.7 ns
   FAIL skew over clk and aclk 0.942 ns, limit 0.6 ns

The latest pins are the collector's pair stage and the scoreboard's entries, on the branches that the tree stage's
balancing delayed to a branch mean of 2.763 ns; the earliest are lane 3's bend sums. The row of four, timed from
the views, failed at the slow corner alone: share ready links -0.267 ns (``she_out_ready``), north ports -0.688 ns
(``req_ready``), south ports -0.028 ns (``ret_ready``).

The five misses stand in ``signoff/pending``, the own checks' rows under the prefix ``own:``, since sign-off refuses
a ``salina_rb6:`` row that names none of its checks. ``signoff run --only slack,clocks`` on the same database with
the rows in place read ``OPEN`` for both (slack 182 s, clocks 520 s): the rows cover exactly what failed.
