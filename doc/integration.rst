Salina-RB integration notes
===========================

Salina-RB builds the calorimeter-seeded roads of one trigger sector for the Level-2 tracking trigger. It is a flat
hard macro in IHP SG13G2 that runs at 140 MHz, and the chip places four instances side by side in an east-west row,
where each instance exchanges share words with its neighbours over its west and east edges. You integrate it from
the hand-off views alone: the layout abstract, the Liberty models and the constraints below.

Measured figures on this page come from run r11, the clean ``make signoff`` of release 1.1 (commit ``5e964e2``),
and from its hand-off views, unless a line names release 1.0's runs r8 or r10. Release 1.1 changed the clock tree
only, so the outline, pins, supply straps and scan chains are those of release 1.0.

Hand-off views
--------------

``make views`` writes the views of the final database into ``build/views/``. The corners are ``slow``
(1.08 V, 125 C), ``typ`` (1.20 V, 25 C) and ``fast`` (1.32 V, -40 C).

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - file
     - content
   * - ``build/flow/final.gds``
     - layout, written by the flow's GDS stage and listed in the manifest
   * - ``salina_rb.lef``
     - abstract with outline, signal pins, supply pins and blockages
   * - ``salina_rb_slow.lib``, ``salina_rb_typ.lib``, ``salina_rb_fast.lib``
     - timing models with the latest clock-to-output delays, for maximum delays
   * - ``salina_rb_slow_early.lib``, ``salina_rb_typ_early.lib``, ``salina_rb_fast_early.lib``
     - the same models with the earliest clock-to-output delays, for minimum delays
   * - ``salina_rb.v``, ``salina_rb_pg.v``
     - gate-level netlist, without and with supply connections
   * - ``salina_rb_slow.spef``, ``salina_rb_typ.spef``, ``salina_rb_fast.spef``
     - extracted parasitics of each corner
   * - ``salina_rb_<corner>.func.sdc``, ``salina_rb_<corner>.shift.sdc``
     - constraints of the functional and scan shift modes at each corner, in plain SDC
   * - ``share_pin_order.csv``
     - share pins by slot, with their height and their twins on the other edge
   * - ``manifest.tsv``
     - the files above with their size and SHA-256, the commit and the database that the views were built from

Placement and abutment
----------------------

The outline is 1,572.48 um wide and 2,358.72 um tall, with its origin at the south-west corner. Place all four
instances in R0 at the same height, each 1,572.48 um east of the previous one, so that the row is 6,289.92 um wide.
Do not mirror an instance, because the share pins are already mirrored between the west and east edges.

Only the Metal3 share pins reach the west and east edges. At abutment each one touches its twin on the
neighbour, and the nearest other metal of two neighbours lies 2.2 um apart (Metal2 and Metal4, record s1).

A signal pin is a 0.2 um wide shape that reaches 1.0 um into the outline from its edge.

.. list-table::
   :header-rows: 1
   :widths: 12 12 30 22 12 12

   * - edge
     - layer
     - pins
     - centres (um)
     - pitch (um)
     - count
   * - south
     - Metal4
     - ``s_axi_*``
     - x 49.92 to 538.08
     - 4.32
     - 114
   * - south
     - Metal4
     - ``aresetn``
     - x 542.40
     -
     - 1
   * - south
     - Metal4
     - ``clu_*``
     - x 546.72 to 780.00
     - 4.32
     - 55
   * - south
     - Metal4
     - ``clk``, ``aclk``, ``rst_n``
     - x 784.32, 788.16, 792.48
     -
     - 3
   * - south
     - Metal4
     - ``ret_*``
     - x 796.80 to 887.52
     - 4.32
     - 22
   * - south
     - Metal4
     - ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - x 891.84 to 965.28
     - 4.32
     - 18
   * - north
     - Metal4
     - ``ans_*``
     - x 296.64 to 579.84
     - 4.8
     - 60
   * - north
     - Metal4
     - ``req_*``
     - x 584.64 to 1,275.84
     - 4.8
     - 145
   * - west
     - Metal3
     - ``shw_*``
     - y 626.64 to 766.50
     - 1.26
     - 112
   * - east
     - Metal3
     - ``she_*``
     - y 626.64 to 766.50
     - 1.26
     - 112

The LEF gives the exact position of each pin. Each share pin on the west edge has a twin at the same height on the
east edge, and the twin is the pin that it meets in the row:

.. list-table::
   :header-rows: 1
   :widths: 12 28 28 32

   * - slots
     - west pin
     - east pin
     - centre height (um)
   * - 0
     - ``shw_out_valid``
     - ``she_in_valid``
     - 626.64
   * - 1
     - ``shw_out_ready``
     - ``she_in_ready``
     - 627.90
   * - 2 to 55
     - ``shw_out_data[i]``
     - ``she_in_data[i]``
     - 629.16 + 1.26 i
   * - 56
     - ``shw_in_valid``
     - ``she_out_valid``
     - 697.20
   * - 57
     - ``shw_in_ready``
     - ``she_out_ready``
     - 698.46
   * - 58 to 111
     - ``shw_in_data[i]``
     - ``she_out_data[i]``
     - 699.72 + 1.26 i

In the row, the east pins of one instance touch the west pins of the next at the common edge. Each share link is
then one Metal3 shape 2 um long and needs no routing. The pin order in ``share_pin_order.csv`` and the heights
in the LEF agree for all 112 slots of run r8.

At the two ends of the row one share side has no neighbour. Tie that side's share inputs low, leave its share
outputs open, and keep the side disabled in ``CONTROL`` (its reset value). A disabled side sends no words and drops
any that arrive. The models characterize each share input with its twin output as the driver, so they do not
describe a share input that another cell drives.

The LEF blocks Metal1 to TopMetal1 over the whole outline, apart from the pins. TopMetal2 is free for your routing
and your power grid.

Power
-----

The supply pins are vertical TopMetal1 straps, 2.2 um wide, that run from about 15 um above the south edge to
about 15 um below the north edge. Their left edges are at x = 60.38 + 75.6 k um for the 20 VDD straps and at
x = 22.58 + 75.6 k um for the 21 VSS straps (k from 0), so VDD and VSS alternate every 37.8 um. Connect each strap
to your TopMetal2 grid with TopVia2 where your straps cross it. Where two TopMetal2 lines run side by side for more
than 50 um and one of them is wider than 5 um, keep them 5 um apart (the kit's rule TM2.bR).

The static IR drop of the block in run r11, at 1.2 V with the testbench's sustained workload (120 mW, about
100 mA per instance), was 1.31 mV (0.109%) on VDD and 1.04 mV (0.087%) on VSS. That analysis fed each strap along
its whole length, so the drop along a strap between your vias belongs to your part. The drops of the chip grid and
of the block add, and the limit of 2% applies to their sum. Your grid may therefore drop at most 1.89% on VDD and
1.91% on VSS. The specification planned about 1% for each level, and the block uses about a tenth of its part.
Release 1.0 drew 159 mW and dropped 0.159% and 0.126%.

Clocks
------

``clk`` (140 MHz) and ``aclk`` (70 MHz) must come from one source. Divide ``aclk`` by two outside the block so that
each rising edge of ``aclk`` meets a rising edge of ``clk`` at the block's pins, with both pins reached at the same
time. The block times the paths between the two clocks as synchronous paths and has no synchronizer between them.
In scan shift, both pins carry the same 50 MHz tester clock, so your divider needs a bypass for that mode.

Balance each clock pin of the block as a sink with an internal delay equal to the block's mean clock arrival, so
that the block's registers and yours see the edge together. The mean is taken over all register clock pins, each
midway between its early and late arrival with 5% derates, and leaves the SRAM clock pins out.

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 26 26

   * - corner
     - ``clk`` mean (ns)
     - ``aclk`` mean (ns)
     - ``clk`` range in Liberty (ns)
     - ``aclk`` range in Liberty (ns)
   * - slow
     - 2.111
     - 2.101
     - 1.833 to 2.167
     - 1.953 to 2.133
   * - typ
     - 1.348
     - 1.336
     - 1.175 to 1.382
     - 1.240 to 1.352
   * - fast
     - 0.919
     - 0.915
     - 0.804 to 0.947
     - 0.859 to 0.923

The means are those of run r11's views SDC, taken as sign-off takes the port budgets' reference. They are 0.18 ns
(slow) to 0.09 ns (fast) earlier than in release 1.0, so rebalance your tree to them. The ranges are the
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs (rising edge, without derates) of r11's views. Inside the
block, the latest clock pin at the slow corner is at 2.280 ns against a limit of 2.7 ns, and the skew over both
clocks and the SRAM clock pins is 0.347 ns against 0.6 ns (``scripts/clock_tree`` on r11). Release 1.0 read
2.626 ns and 0.353 ns. Both pairs of figures were read with the slow corner's cells on nominal wire capacitance,
since the check then took the nominal extraction.

The four instances must see the same clock phase, because each share link is timed from one instance's registers
to its neighbour's. Any skew between the ``clk`` pins of neighbours comes directly off the share-link slack of the
row run below. The smallest such slack in the pair check of run r11 was 0.220 ns of hold at the fast corner.

Resets
------

Both resets are active low. Each passes two flops on the clock of its domain, and neither flop has an asynchronous
clear, so both the assertion and the release reach the domain on a clock edge. The clocks must therefore run while
a reset is held.

.. list-table::
   :header-rows: 1
   :widths: 14 12 28 20 26

   * - reset
     - clock
     - minimum assertion
     - input budget
     - synchronizer
   * - ``rst_n``
     - ``clk``
     - 8 ``clk`` cycles (57.1 ns)
     - 2.143 ns
     - ``u_reset_clk``
   * - ``aresetn``
     - ``aclk``
     - 4 ``aclk`` cycles (57.1 ns)
     - 4.286 ns
     - ``u_reset_aclk``

You can assert either reset alone or both together. *Salina-RB interface*, section Resets, gives what each one
clears. The Liberty models time each reset pin as a synchronous input of its clock, so drive it from a register on
that clock. If your reset source is asynchronous to the clock, the two stages resolve metastability, and the path
to the first stage needs an exception at chip level with its reason. In ``test_mode`` the synchronizers are
bypassed and the pins drive the internal resets directly.

Port budgets
------------

A budget is the part of the clock period that belongs to the logic outside the block. Each input and output delay
of the block's constraints counts from the clock edge as it arrives at the block's registers on average, not from
the edge at the clock pin. Each corner has its own hand-off SDC, which states that reference as a plain
``-reference_pin`` to the register clock pin whose arrival lies nearest the mean at that corner. It is the register
that sign-off chooses, and ``make view-budgets`` shows that every port has the same slack under the hand-off SDC as
under sign-off's constraints. For example, at the slow corner of run r11 a cluster
input may change at its pin until 2.111 + 3.2 = 5.311 ns after the clock edge at ``clk``, and an output is valid
at its pin at least 3.2 ns before the next edge reaches the registers on average. The minimum delays are 0, so an
input may change as early as that average arrival and an output holds until it.

.. list-table::
   :header-rows: 1
   :widths: 24 30 10 12 12 12

   * - interface
     - ports
     - clock
     - input (ns)
     - output (ns)
     - load
   * - west and east share
     - ``shw_*``, ``she_*``
     - ``clk``
     - 2.5
     - 2.5
     - 10 fF
   * - cluster input and retire
     - ``clu_*``, ``ret_*``
     - ``clk``
     - 3.2
     - 3.2
     - 25 fF
   * - requests and answers
     - ``req_*``, ``ans_*``
     - ``clk``
     - 3.6
     - 3.6
     - 25 fF
   * - AXI4-Lite
     - ``s_axi_*``
     - ``aclk``
     - 6.4
     - 6.4
     - 25 fF
   * - resets
     - ``rst_n``, ``aresetn``
     - ``clk``, ``aclk``
     - 2.143, 4.286
     -
     -
   * - test, functional mode
     - ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``clk``
     - 2.143
     - 2.143
     - 25 fF
   * - all ports, shift mode
     - all but the clocks
     - tester clock
     - 6.0
     - 6.0
     - 25 fF

Each input was timed as driven by ``sg13g2_buf_4``. In runs r8 and r11 sign-off met these budgets with 0.2 ns of setup
and 50 ps of hold uncertainty and 5% derates. Place a repeater near each north and south pin so that your loads
stay within the table. At chip level you time the block from its Liberty models, and a path across the boundary
only needs positive slack there. The budgets matter where you time the block alone from its netlist and SPEF with
the hand-off SDCs.

Timing with the Liberty models
------------------------------

Each Liberty model was written from the routed database and the SPEF of its corner, in a session with that corner's
Liberty files alone and with the clocks propagated. The models describe the functional mode (``test_mode`` low).
Read both files of a corner, propagate your clocks, and give the macro's delay arcs the same cell derates as any
other cell:

.. code-block:: tcl

   read_liberty -max salina_rb_slow.lib
   read_liberty -min salina_rb_slow_early.lib
   set_propagated_clock [all_clocks]
   set_timing_derate -early -cell_delay 0.95
   set_timing_derate -late -cell_delay 1.05
   set_timing_derate -early -net_delay 0.95
   set_timing_derate -late -net_delay 1.05

The values above are the block's sign-off derates, which the pair check used. The models hold two kinds of arc, and
the derates are already split between them:

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - arc
     - how it was written
     - what you apply
   * - clock to output
     - without derates, from the clock pin through the block's tree and output register
     - your late and early cell delay derates
   * - setup and hold at inputs
     - with the block's 5% derates, so the data path and the clock path inside each carry their side
     - no derate (set no ``-cell_check`` derate on these instances)

The ``_early`` model holds the earliest clock-to-output arrival of each arc. With sign-off's Liberty the two
models of run r11 differ by at most 1 ps, and their setup and hold constraints are the same.

The capacitance of each output pin is the block's own net, and its delay tables run over the whole load of the
driver, so your load adds to it. The setup and hold constraints are single values. Each share input was measured
with the slew of its twin output driving it, as in the row (0.028 to 1.062 ns at the slow corner in run r8). The
other inputs were measured with an ideal edge, so keep their edges sharp with the repeaters near the pins.

The pair check is the proof of this method. It places two abutted instances, times each boundary path once from
these models and once flat from both netlists and their SPEF, and fails where the two differ by more than 50 ps.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - corner (run r11)
     - worst setup slack (ns)
     - worst hold slack (ns)
     - setup difference (ps)
     - hold difference (ps)
   * - slow
     - 1.339
     - 0.643
     - 19
     - 19
   * - typ
     - 3.559
     - 0.367
     - 14
     - 18
   * - fast
     - 4.775
     - 0.220
     - 12
     - 14

The slacks are from the models, with both instances clocked from one port.

Row timing
----------

``make row-timing`` times four abutted instances from the views alone. It places them by the LEF outline, joins
each instance's east share pins to its east neighbour's west share pins, and reads the Liberty models of each corner
with their ``_early`` files as above. The row's constraints bring ``clk`` and ``aclk`` to all four instances in the
same phase, and apply the block's south and north budgets from the hand-off SDC of the corner at each instance's
ports. The share inputs at the row's two ends are tied low and their outputs left open, as described above. Since a
model hides the register that an SDC budget counts from, the row counts each budget from the midpoint of the
model's earliest and latest clock arrival instead. The run fails on negative slack, on a share input of an inner
link that reaches a register but is not timed from the neighbour, and on a view that it cannot read. With one
setup arc deleted from a model, ``make row-timing-bad`` shows it failing and naming the pin.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - corner
     - inner links, setup / hold (ns)
     - south ports, setup / hold (ns)
     - north ports, setup / hold (ns)
   * - slow
     - +1.339 / +0.643
     - +0.355 / +0.172
     - +0.838 / +0.472
   * - typ
     - +3.559 / +0.367
     - +1.661 / +0.075
     - +1.802 / +0.261
   * - fast
     - +4.775 / +0.221
     - +2.384 / +0.029
     - +2.345 / +0.152

The figures are the worst slack over the three links and over the four instances' ports, from the views of run r11.
The three links give the same figures, and each lies within 1 ps of the pair check's figure from the models. The
row counts each budget from the models' midpoint clock arrival, not from sign-off's reference register, so a port
can read a little differently here than in sign-off's flat timing. The least margin is the hold of the south port
``clu_tag[1]`` at the fast corner (+0.029 ns, against +0.080 ns at ``s_axi_awaddr[12]`` in release 1.0).

Test mode and scan
------------------

In functional mode ``test_mode`` and ``scan_en`` must be low. ``test_mode`` has no timing arc in the models, so
hold it static. *Salina-RB interface*, section Test mode, gives what it changes inside the block.

For scan shift, drive both clock pins with one 50 MHz tester clock and hold ``test_mode`` and ``scan_en`` high.
Eight chains run from ``scan_in[i]`` to ``scan_out[i]``:

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - chains
     - flops each (runs r8 and r11)
     - clock domains
   * - 0
     - 1,390
     - 326 ``aclk`` flops, then the lockup latch ``scan_lockup_0``, then ``clk`` flops
   * - 1, 2, 4, 5, 6
     - 1,390
     - ``clk``
   * - 3, 7
     - 1,391
     - ``clk``

The lockup latch is an ``sg13g2_dllrq_1`` that is open while the last ``aclk`` flop's clock is low. A bit launched
by that flop reaches the first ``clk`` flop only after the falling edge, which gives half a cycle of hold margin
against skew between the two trees. No chain ends on a synchronizer's first stage. In run r11 shift mode had
+7.215 ns of setup slack at the slow corner and +0.021 ns of hold slack at the fast corner, and the flush test
passed through all eight chains of the final netlist.

Layers out of service
---------------------

From release 1.2, which is not yet released (see the release note), a layer whose readout is out of service can be
taken out of the event flow, so that the sector keeps its full rate. Without it every event waits ``ANSWER_TIMEOUT`` cycles (1,024 after reset) for the silent
readout, the 16 scoreboard entries fill and ``clu_ready`` falls. In the testbench's workload with the layer 0
readout silent, release 1.1 kept 39.94% of the events' rate, and release 1.2 with layer 0 disabled keeps 100%
(``eco/silent_before`` and the run ``+test=answers``).

Read ``ID`` first. ``0x5242_0204`` means that ``LAYER_DISABLE`` exists; releases 1.0 and 1.1 read
``0x5242_0104`` and answer SLVERR at ``0x001C``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - step
     - what the block does
   * - set bit ``l`` of ``LAYER_DISABLE``
     - every event closed after the register update sends no request for layer ``l``, and its retire word gives
       layer ``l`` the status ``11``; events closed before still wait for layer ``l`` or time out
   * - readout ``l`` answers anyway
     - the answer is dropped and counted in ``ANSWERS_UNMATCHED``
   * - clear bit ``l``
     - events closed after the update request layer ``l`` again; events closed before keep it disabled
   * - ``aresetn``
     - the register returns to 0, so write it again after the reset; ``rst_n`` alone keeps it

With layer 0 disabled the first request of an event comes one edge later, at the bound of 30 edges in the
testbench's timing. An event with every layer disabled sends no request and retires with ``11`` for every layer.
The register takes effect at an event boundary, so you can write it at any time, and *Salina-RB interface*,
section Layers out of service, gives the outcome of each case.

Known limits
------------

- The models are written with the standard-cell Liberty that sign-off reads (the flow platform's revision
  0.1.3). The kit's newer tables (revision 0.1.4) read the block's slowest paths about 0.1 ns slower. Views written
  with them in run r8 gave ``ret_ready`` -0.007 ns of setup at the slow corner and the row -0.011 ns there. If your
  chip signs off with the kit's tables, keep your path to ``ret_ready`` at least 11 ps inside its 3.2 ns budget at
  the slow corner.
- The models hold no path inside the block, so the clk-aclk paths inside do not see a skew between the ``clk`` and
  ``aclk`` pins. Their tolerance was not measured. The block's worst functional setup slack in run r11 was
  +0.050 ns at the slow corner, so keep the two pins as close as your tree allows.
- Sixteen share inputs of each instance reach no register, so they have no setup or hold arc: bits 12, 13 and
  34 to 39 of ``shw_in_data`` and ``she_in_data`` (the two low eta bits and the quality). The receiver applies no
  cut to a shared cluster and reads the cot-theta table at ``eta >> 2``.
- The kit's extraction rules are nominal. The slow and fast SPEF are that extraction with its capacitance scaled by
  1.12 and 0.88, so their figures are estimates.
- The DRC of runs r8 and r11 did not check metal density. Where two instances abut, ``make seam-check`` runs the kit's
  main and extra decks on an 80 um strip around the seam and lists every shape that touches across it (record s1),
  but it does not run density or antenna rules there, and it does not see your own shapes over the outline.
