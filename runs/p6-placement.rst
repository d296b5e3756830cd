Placement run p6
================

p6 is ``make report`` at the RTL of commit ``1222b6d`` (every unit's long paths shortened) with the flow of commit
``46a9d51``: timing-driven global placement, data slews held to 0.6 ns in repair, buffer chains removed after each
setup repair, and scan stitching that ends each chain on a flop with a reset.

From ``build/flow/report.log``::

   [report] slow corner: setup WNS -0.007 ns, TNS -0.007 ns, hold WNS -0.710 ns; fast corner hold WNS -0.295 ns
   [report] 67804 cells, 1304015 um2 of cells and 428976 um2 of macros, utilization 50.54%
   [report] global route: usage 32.81%, overflow 0 (largest 0 horizontal, 0 vertical)

and the last lines of the two setup repairs in the stitch stage::

   final |  1 |  26 |  10 |  0 |  0 |  +0.0% |  -0.005 |  -67.7 |  -0.0 |  1 | g_layer\[2\].u_geometry.ram_address\[4\]_reg/D
   final |  0 |   0 |   2 |  0 |  0 |  +0.0% |   0.002 |  -67.7 |   0.0 |  0 | g_layer\[2\].u_geometry.ram_address\[4\]_reg/D

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - p4
     - p5
     - p6
   * - setup WNS (ns)
     - -1.667
     - -2.555
     - -0.007
   * - setup TNS (ns)
     - -7,164
     - -1,987
     - -0.007
   * - hold WNS, slow / fast (ns)
     - -0.720 / -0.299
     - -0.710 / -0.295
     - -0.710 / -0.295
   * - global route overflow
     - 0
     - 1
     - 0
   * - cells
     - 65,446
     - 68,751
     - 67,804

The one failing path is lane 2's ``z_scale`` register into its geometry SRAM address (-0.007 ns), the path that
missed by 1.5 ns in p4. The trial-netlist target, clk WNS no worse than -0.36 ns after placement at the slow corner
with scan flops, clock gates, 5% OCV and 0.2 ns uncertainty, is met. Scan chains hold 1,390 or 1,391 flops, with
one lockup latch.

Not checked here: hold, which the clock tree stage repairs, and timing with a built clock tree. The timing-driven
placer grew the cell area by 15% in its own repair estimate (GPL-0107), which the utilization after the tree will
show.
