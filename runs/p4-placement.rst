Placement run p4
================

p4 is the first run of the committed flow with every change of p3 in it, the close permission registered at the
sorter, and the first event after ``rst_n`` opened by any own word. It ran ``make report`` from synthesis.

From ``build/flow/report.log``::

   [report] slow corner: setup WNS -1.667 ns, TNS -7164.207 ns, hold WNS -0.720 ns; fast corner hold WNS -0.299 ns
   [report] 65446 cells, 1236768 um2 of cells and 428976 um2 of macros, utilization 49.23%
   [report] global route: usage 35.43%, overflow 0 (largest 0 horizontal, 0 vertical)

and the last line of timing repair in the stitch stage::

   final |      48 |    1942 |      358 |      0 |     0 |    +0.6% |   -1.469 |     -613.5 |    -7051.7 |  10357 |

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - figure
     - p1
     - p4
   * - setup WNS (ns)
     - -9.764
     - -1.667
   * - setup TNS (ns)
     - -34,311
     - -7,164
   * - global route overflow
     - 8,467
     - 0
   * - cells
     - 69,772
     - 65,446

The overflow of p1 lay in the south band, in the ingest queues and the sorter. In p4 the synthesis buffers are
removed before global placement and the fanout trees are built from placed cells, and the global route is clean at
35% usage.

Worst paths of p4, from ``place_timing.rpt``: the sorter's open tag into the west share queue's storage (the tag
compare of the queue head decides the pop, which moves every stored word; -1.51 ns), the lane's cot-theta product
(-1.50 ns), and the scoreboard's answer match into the unmatched count (-1.49 ns). Each needs an RTL change: the head
compare against a registered next tag, a product split over two stages with the latency that the spare edge allows,
and a registered match vector in the scoreboard.

Not checked: hold repair, which the flow does not run before the clock tree, and any timing after the clock tree.
The trial-netlist target (clk WNS no worse than -0.36 ns at placement) is not met.
