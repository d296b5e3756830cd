Placement run p5
================

p5 tried timing-driven global placement on the netlist and power grid of p4 (commit ``0d48e10`` RTL, the
``pdn.odb`` of p4), in a scratch folder with the flow's scripts. The ports are buffered before global placement, the
placer runs with ``-timing_driven -routability_driven``, and stitching and ``repair_timing`` follow as in p4.

From the report stage::

   [report] slow corner: setup WNS -2.555 ns, TNS -1986.562 ns, hold WNS -0.710 ns; fast corner hold WNS -0.295 ns
   [report] 68751 cells, 1277989 um2 of cells and 428976 um2 of macros, utilization 50.45%

and the last line of timing repair::

   final |   9 |   237 |   390 |   0 |   0 |  +0.2% |  -1.530 |  -197.1 |  -1977.9 |  3799 |

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - figure
     - p4
     - p5
   * - setup WNS (ns)
     - -1.667
     - -2.555
   * - setup TNS (ns)
     - -7,164
     - -1,987
   * - endpoints failing after repair
     - 10,357
     - 3,799
   * - cells
     - 65,446
     - 68,751

TNS fell to a quarter and the failing endpoints to a third. The worse WNS comes from one path: ``repair_timing``
strung 46 single-load ``rebuffer`` cells (``sg13g2_buf_1``) on the lane's cot-theta product into
``product_z_center``, 5.7 ns of buffers on a path that ends 2.6 ns late. The flow now removes such chains after
each setup repair (``remove_rebuffer_chains`` in ``flow/common.tcl``) and repairs again, and placement is timing
driven from here on.

Not checked in p5: hold repair, and the global route congestion, which the report stage estimated only for p4.
