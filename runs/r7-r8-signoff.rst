Clean build r7 and release run r8
=================================

Run r7 is one ``make signoff`` in a fresh clone of commit ``b805ae2`` with an empty ``build/``, at the pinned 8
threads. It was the first full run with a buffer at every scan port. It built the block through detailed routing
and was stopped in the ECO stage, because sizing could not mend its worst path. Run r8 is ``make signoff`` in a
fresh clone of commit ``c5ae543`` (release 1.0), whose ``build/flow`` was seeded with r7's stages from synthesis to
detailed routing. Their scripts, settings and inputs are byte-identical at the two commits, so make skipped them
by their content stamps, and r8 ran the new ECO stage, fill, final, GDS, the hand-off views, the whole sign-off with
``--record`` and the own checks. Beside it, ``signoff run --release -j 4`` judged the same database.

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
