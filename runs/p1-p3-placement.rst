Placement runs p1 to p3
=======================

All three runs place the whole design at ``NUM_LAYERS`` = 4 on the floorplan of the specification: a core of
1,512 by 2,268 um, the four geometry SRAMs in a centred column in two face-to-face pairs with a 121 um channel,
and the two table SRAMs in the south band.

p1: placement without timing repair
-----------------------------------

The first placement ran global placement, port buffering, ``repair_design`` and detailed placement, with no
timing repair. Its report::

   [report] slow corner: setup WNS -9.764 ns, TNS -34311.289 ns, hold WNS -0.747 ns; fast corner hold WNS -0.312 ns
   [report] 69772 cells, 1259732 um2 of cells and 428976 um2 of macros, utilization 49.24%

The worst paths were chains of ``sg13g2_buf_1`` that ``repair_design`` had built for fanout (1.2 to 1.9 ns a
stage at 0.2 pF), for example from ``u_axi.cfg_east_enable_reg`` through the sorter's slot logic to the write
enables of the west share queue (16.4 ns arrival). The reset network of about 11,000 flops had the same
buf_1 stages with 1.7 ns slews.

p2: chains stitched, timing repaired
------------------------------------

The chains were stitched by location (8 chains of 1,348 or 1,349 flops, one lockup latch where chain 0 passes from
``aclk`` to ``clk`` flops), then ``repair_design`` and ``repair_timing -setup`` ran at placement::

   final |       9 |    1509 |      367 |      0 |     0 |    +0.6% |   -1.940 |    -1012.1 |   -11397.2 |  15780 |

Many of the remaining paths started at ``test_mode`` or ``aresetn`` and ran through the reset synchronizers'
test bypass into the whole clk domain. Those paths do not exist in functional mode, where ``test_mode`` is low.

p3: synthesis and placement changes
-----------------------------------

Four changes went in together, each from a path read in p2:

- ``set_case_analysis 0`` on ``test_mode`` in the functional SDC (the reset bypass paths above);
- ABC mapped at a 4.5 ns target instead of the 7.142 ns period, since it sees no wires, fanout trees or OCV;
- ``hilomap -singleton``, which removed about 4,300 tie cells, one per constant bit;
- ``remove_buffers`` before global placement, so that the fanout trees are built from placed locations.

Result after stitching and repair::

   final |      43 |    2141 |      570 |      0 |     0 |    +0.8% |   -1.342 |     -554.0 |    -5415.8 |   7475 |
   tns max -5496.976
   wns max -2.029

The worst path is now the lane's cot-theta product into the product register (``g_layer[*].u_lane.z_scale`` to
``product_z_center``, -2.03 ns), which has 0.58 ns of slack before placement. Most other failing paths lie between
-1.2 and -1.4 ns and cross unit boundaries: the close permission from the scoreboard in the north band into the
ingest queues in the south band (1,253 endpoints), the sorter's candidates into the seed buffer, and the
scoreboard's answer match. The close permission is now registered at the sorter (the RTL change after p3), which a
20-cycle close spacing allows without changing any close.

Not checked in these runs: hold after repair, the fast corner, congestion at global route (p2 and p3), and timing
after the clock tree. The target of the trial netlist, a clk WNS no worse than -0.36 ns at placement, is not met.
