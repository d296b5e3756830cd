Pass on the mended sorter (r15)
===============================

Run r15 is the full pass of ``salina_rb6`` on the RTL with the mended sorter (commit ``d8c7f24``, the candidate
slots take words at the close edge and the first event after a reset opens from a share word), with the layout
plan of the first full pass r14: the same derived outline, bands, regions, retire move and stage scripts. It ran
with the pinned 8 threads in the scratch build ``/var/cache/salina_rb/build7b/flow`` (``FLOW_BUILD``), from the
placement script of commit ``2ad51cc``, which the first attempts below led to.

Synthesis
---------

Synthesis gives 69,163 cells and 12,821 flops, against 68,783 and 12,808 before the mend. The 13 new flops are the
next tag that the share inputs compare against at a close edge, and the flag of an event that only share words have
opened. Without wires, the sorter's own paths grew: the slots' candidate valid bits arrive at 5.0 ns (3.8 before) and
the stale counters at 5.1 ns (2.5), through the compare of a taken share word's tag with the tag that opens. The
own FIFO's level loop through the slots is unchanged at 4.95 ns.

Placement
---------

The first attempt (r15a) placed the mended netlist with the placement script of r14, and ended at -31.5 ns on the
placed database, from the scoreboard's request count through the south band and back::

   place33199/X (sg13g2_buf_8)          at (1287.8, 68.0) um, between scoreboard gates at y = 2,377 um
   -31.503 slack u_scoreboard.entry_error[6][5]_reg/D <- u_scoreboard.request_count[2]_reg

Global placement keeps the repair buffers of its timing-driven iterations (11,077 on the first), and those join no
region group. As cells of the area outside the regions they raised that area's target density to 1.03 after the
repair (0.84 for the RTL before the mend, in a trial placement of the same script), and once the regions had
finished, the wirelength of the cells outside them grew from 5.2e6 to 1.79e7 um on the way to overflow 0.10::

      870 |   0.2655 |  5.193410e+06 |   -1.89% |
      930 |   0.1406 |  9.087504e+06 |  +17.79% |
      997 |   0.0983 |  1.786386e+07 |          |

The trial placement of the unmended RTL had diverged in the same place, was reverted by the placer to its snapshot at
overflow 0.177 (``GPL-0998``), and so escaped. Repair after placement then inserted 21,615 buffers, against 704 in
the trial.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - placement (same netlist, same floorplan)
     - placed WNS (ns), estimated wires
     - after the stitch stage's repair (ns)
     - worst path
   * - r15a: overflow 0.10, repair buffers kept
     - -31.503
     - stopped
     - scoreboard through the south band
   * - overflow 0.20, buffers kept
     - -8.348
     - -1.517 after the first round
     - lane 3's products through buffers in the south band
   * - overflow 0.15, buffers kept
     - -5.113
     - -2.767 after the first round
     - the same
   * - overflow 0.10, repair virtual
     - -7.404
     - -0.687 after the first round
     - lane 5's geometry address
   * - overflow 0.15, repair virtual (r15)
     - -6.874
     - -0.025
     - lane 5's geometry address

With the repair kept virtual (``-keep_resize_below_overflow 0``) the placer leaves no buffers, and the repair after
it buffers from the final locations, where the new cells join the group of the region they lie in. The placed
figure is then worse, because that repair builds the fanout trees of the own FIFO's level loop from the smallest
buffer, but the stitch stage's repair resizes them. At overflow 0.15 the legalizer moved cells by 9.0 um on
average.

Tree and global route
---------------------

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - stage
     - time (s)
     - result
   * - stitch
     - 1,098
     - 8 chains of 1,602 and 1,603 flops; -0.025 ns at the end of the repair; ``flow/report.tcl`` then reads
       -1.073 ns, TNS -23.164 ns on the legalized database (the retire status from the scoreboard's head pointer,
       north to south), 83,111 cells, 50.45%, global route estimate 35.31% with no overflow
   * - cts
     - 1,850
     - 515 balancing buffers; mean arrival at the slow corner 2.327 ns (``clk``) and 2.312 ns (``aclk``), branch
       means 2.119 to 2.462 ns after the third round; repair from -3.957 ns (the enable of the scoreboard's gate
       copy by the retire pins) to -0.251 ns (lane 5's products), 1,125 hold buffers from -1.079 ns at an SRAM data
       pin to +0.050 ns
   * - grt
     - 2,855
     - 2,288 diodes; no overflow, 37.31% usage; repair from -1.646 ns (the scoreboard's occupancy count) to
       -0.162 ns (lane 5's geometry address), TNS -119.9 ns at the repair's start of the last pass, hold +0.051 ns
   * - route
     - 7,683
     - router violations 35,656 and 8,466 after the first two iterations, 0 after the eighth; the antenna check
       then found 124 nets, 5 were left after the first antenna round, 2 after the second and none after the third
   * - eco
     - running
     - round 0 on the extracted routed database (slow corner, capacitance x1.12): setup WNS -1.737 ns, TNS
       -566.423 ns, 2,489 endpoints below 0.020 ns; hold WNS -0.008 ns, 21 endpoints below 0.020 ns; one net over a
       slew or capacitance limit

Setup fell from -0.162 ns at global route to -1.737 ns once the routed wires were extracted, which the ECO stage's rounds must repair. The global route stage took three times r14's 890 s, most of it in setup repair on global-route parasitics, which
printed no progress for 40 minutes.

The ECO stage's first round added 105 cells and resized 1,425, and its repair ended at -1.899 ns on the same
endpoint (``g_layer[5].u_geometry.ram_address[5]``) before the reroute, which the end of the session stopped. The
pass went no further: the sorter changed again (the share words taken before the first own word after a reset),
and run r16 lays out that RTL. The fill and final stages, the GDS, sign-off and the own checks were never run on
r15.

The extracted worst path shows where the routed setup went. Read on the routed database with the nominal SPEF it
is -1.284 ns, and with the slow corner's (capacitance x1.12) -1.737 ns, against -0.162 ns at global route. Its
largest steps are small gates that drive long wires at the slow corner::

   g_layer[5].u_lane.u_cot_scale._0995_/X (sg13g2_xor2_1)   0.082 pF   slew 1.067 ns   0.969 ns
   g_layer[5].u_lane._0767_/Y (sg13g2_a22oi_1)               0.065 pF   slew 0.875 ns   0.729 ns
   g_layer[5].u_lane._0722_/Y (sg13g2_nand4_1)               0.039 pF   slew 0.732 ns   0.670 ns

A fit of the extracted capacitance of 1,370 routed nets against their length on each layer
(``scripts/wire_cap_fit``) gives 0.145, 0.173, 0.181 and 0.194 fF/um on Metal2 to Metal5 and 0.108 fF a via. The
kit's estimate values give Metal4 0.166 and Metal5 0.086 fF/um, so nets over 300 um were estimated 11% light at the
nominal corner (median), and the slow corner adds 12% that no estimate carried. Run r16 gives the estimates of the
tree and global route stages the fitted values at each corner's scale.
