Salina-RB specification
=======================

Salina-RB is the calorimeter-seeded road builder of the Level-2 tracking trigger. One instance serves one
calorimeter trigger sector. For every event it takes the sector's clusters, keeps the 16 with the highest E_T
together with the clusters that its two neighbours share across the common sector edges, and opens a road from
each of them through the silicon layers. It returns one 128-bit module mask per layer and event (16 phi columns by
8 z rows), naming every module of its own sector that a kept road touches, and it tracks the answers of the layer
readouts until the event retires. The number of layers is the parameter ``NUM_LAYERS``, which the requirements
accept from 4 to 6. This build serves four layers (see Size below).

The block is a flat hard macro in IHP SG13G2 at 140 MHz. The chip places four instances in an east-west row, and
abutted neighbours exchange share words over the west and east edges. What the ports and registers do is given in
*Salina-RB interface*. This page gives the structure, the pipeline, the sizes and margins and how they were derived,
the floorplan, and the clock, reset, power and test plans.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 20 22 58

   * - unit
     - instance
     - content
   * - ingest
     - ``u_ingest``
     - input skid register, a ``clk`` stage of each configuration register it reads, cuts and edge
       classification against clk-domain copies of the constants, west and east share outputs with drop logic,
       west and east share inputs, each a head register and a 31-word circular buffer, 32-word own FIFO
   * - sorter
     - ``u_sorter``
     - open-tag tracking, three candidate slots, 16 entries in the total order, close decision, a ``clk`` stage
       of the side enables and the share timeout
   * - seed buffer
     - ``u_seed_buffer``
     - slot 0 from the sorter's first position at close, slot 1 from the sorter's register, slots 2 to 15 copied
       from the sorter's registers one edge after close, streamed one slot a cycle, highest first
   * - table front end
     - ``u_table_front``
     - bend and cot-theta SRAMs (256x16 each), read once a seed, read data broadcast to the lanes
   * - road lane
     - ``g_layer[l].u_lane``
     - copy of the layer constants, two 16x8 products, phi and z windows with saturation, geometry bin address
   * - geometry lookup
     - ``g_layer[l].u_geometry``
     - 256x64 SRAM, module range of the window, rectangle of mask bits
   * - mask union
     - ``g_layer[l].u_union``
     - 128-bit OR over the event's roads, double buffered
   * - request collector
     - ``u_collector``
     - sends each event's masks in layer order onto the north port
   * - scoreboard
     - ``u_scoreboard``
     - 16 events, answers matched by tag on one port per layer, in-order retire or timeout
   * - AXI4-Lite slave
     - ``u_axi``, ``u_table_bridge``
     - configuration registers (``aclk``), table access bridge into the ``clk`` domain
   * - counters
     - ``u_counters``
     - twelve event counters
   * - resets
     - ``u_reset_clk``, ``u_reset_aclk``
     - two-stage synchronizers

Data flow
---------

A cluster is taken into the input register and classified on the next edge. A kept cluster goes to the own FIFO
and, when it lies within a share window, to the share output of that side. Each share input has a queue. The
sorter fills three candidate slots a cycle: the own slot takes the next own word, and each share slot takes the
head of its queue when that word belongs to the open event, or else the next own word. Own words never pass the
event's last own word within one cycle, so the slots of one cycle always belong to one event.

Each candidate is compared with all 16 entries at once, and the three candidates with each other, in the order of
*Salina-RB interface* (E_T, then source, then arrival). Every entry and candidate learns its new position from
those comparisons, and the entries shift by up to three places in one step.

At close the first position after the last insertion goes straight to the table address, and the next tag opens.
No word enters a candidate slot at the close edge, so the entries still hold the closed event for one more cycle.
In that cycle slot 1 is read from the sorter's register, and on the next edge the seed buffer copies slots 2 to 15
and the sorter clears its entries. The seed buffer presents one slot a cycle for 16 cycles. Each slot reads the
bend table at ``et >> 4`` and the cot-theta table at ``eta >> 2``. The read data and the seed go into a broadcast
register in every lane. In the next stage each lane reduces its two products to carry-save rows and forms the geometry address,
taking the z bin from the top product bits for both values of the carry out of the low bits. The following stage
adds the products and forms the saturated z window, and the last one registers the saturated phi window together
with the geometry word. One more stage turns the word and the
windows into a rectangle of mask bits and ORs it into the union. After the 16th slot the union is complete. Lane 0's union loads the request output register
directly, and the other layers follow on the next edges.

Pipeline
--------

Edges are counted from the architecture's edge 0: the handshake of the event's last own word, or, for an instance
that waits for a neighbour, the latest of that and the neighbour's last word at its own input.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - register loaded
     - own path
     - neighbour path
   * - input register (own word taken)
     - 0
     - 0 at the neighbour
   * - classification register
     - 1
     - 1 at the neighbour
   * - share output register, taken by the receiver's share input register
     - 2, taken at 3
     - 3 (4 in the bench)
   * - candidate register
     - 2
     - 4 (5)
   * - last insertion, close, table address of slot 0
     - 3
     - 5 (6)
   * - seed buffer copy of slots 2 to 15, sorter entries cleared
     - 4
     - 6 (7)
   * - table SRAM samples slot 0, table read register
     - 4, 5
     - 6, 7 (7, 8)
   * - lane broadcast register, product rows and geometry address register (products and z window one edge
       later, phi window with the geometry read register)
     - 6, 7
     - 8, 9 (9, 10)
   * - geometry SRAM samples, geometry read register, union (slot 0)
     - 8, 9, 10
     - 10, 11, 12 (11, 12, 13)
   * - union of slot 15
     - 25
     - 27 (28)
   * - request output register loaded, first request taken
     - 25, 26
     - 27, 28 (28, 29)

With a close at edge ``c`` the first request is taken at ``c + 23``. The bound of 30 edges therefore holds with
four edges to spare for an instance alone, two with real neighbours, and one in the bench, which places each
neighbour's share handshake at the four-edge bound. The share bound holds with one edge to spare: an own word taken
at edge 0 can be taken by the neighbour at edge 3.

The broadcast register exists because the lanes span about a millimetre of die height, so the table read data needs a
cycle of its own to reach them. Range, mask and OR are one stage, since the geometry word comes straight from the
SRAM's read register and the window edges are already registered.

Throughput
----------

The input takes one word a cycle, and the sorter inserts up to three words a cycle, so a backlog in the own FIFO
drains at up to three words a cycle whenever a share slot is idle. Events close at least 20 cycles apart: 16 cycles
for the seed stream and four in which table accesses are served. Each event then needs one cycle of the request
port per layer, one retire word and one answer on each port. An event of N clusters therefore takes max(N, 20) cycles, which
meets max(N, 22) with two cycles to spare per event.

A neighbour whose event is larger sets the pace, since an instance cannot close before that neighbour's end word.
Both the latency bound and the throughput figure count from the latest of the three last words and use the largest
of the three cluster counts.

Sizes and margins
-----------------

**Share timeout.** An open event waits for each enabled side until that side's last word arrives, or until
``SHARE_TIMEOUT`` cycles after its own last word. Without contention a neighbour's last word arrives two edges after
the own last word is taken by the sorter (three edges through the share path against one through the own path). A
neighbour with a larger event is later by the difference in cluster counts, so a neighbour with 40 clusters against
one here arrives about 42 cycles after the own last word. The register holds up to 63 cycles, and its reset value of
48 keeps every cluster of a neighbour that is up to 46 cycles behind. A neighbour held in reset costs each event one
full timeout.

**Queues.** While the open event waits, the other side's neighbour and the own source go on sending the next
event's words, one a cycle at most. A share input queue of 32 words therefore holds the first 32 cycles of a wait
without stopping its neighbour. For a longer wait the queue's ready falls for at most ``SHARE_TIMEOUT - 32`` cycles,
which is always less than the timeout after which the neighbour's share output would start to drop words. So a
neighbour is never made to drop words by a receiver that is only waiting for its other side. The own FIFO is 32
words deep for the same wait, and beyond it the source is held through ``clu_ready``. That costs nothing in the
throughput figure, which counts the largest cluster count of the three sectors. The three queues of 32 words are
the largest part of the block's flops (about 4,600 of them).

**Scoreboard.** Entries live from close to retire. With events every 20 cycles and an answer delay of D cycles
after the last request, about (28 + D) / 20 entries are in use. Sixteen entries hold answer delays up to about 290
cycles at full rate. With a longer delay or a timeout, the free-entry condition stops the close, and backpressure
reaches ``clu_ready``.

**Longest table wait.** The pipeline reads a table SRAM only while a seed slot passes, at most 16 consecutive
cycles, and closes are at least 20 cycles apart, so a table access waits at most 16 ``clk`` cycles for a free
cycle. Counted in ``clk`` edges from the handshake that completes the access, the slave loads the request at 2, the
bridge raises it at 3, the SRAM address can load at 4 and loads at 20 at the latest, the SRAM samples at 21, the
read register and the done pulse come at 22, the bridge captures at 23 and the response is valid after 24. That is
12 ``aclk`` cycles. The table port serves one access at a time, so an access that waits behind the other channel's
table access takes at most 24 ``aclk`` cycles.

**Request collector.** An event holds a union buffer from close until its last request is taken. Two buffers per
layer (the accumulating one and the one being sent) let the next event stream while the previous one is sent. A
close waits while two events wait for their requests, so no union is ever overwritten.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 24 36 10 30

   * - use
     - macro
     - count
     - wrapper
   * - bend table
     - ``RM_IHPSG13_1P_256x16_c2_bm_bist``
     - 1
     - ``rb_sram_256x16``
   * - cot-theta table
     - ``RM_IHPSG13_1P_256x16_c2_bm_bist``
     - 1
     - ``rb_sram_256x16``
   * - geometry, one per layer
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 4
     - ``rb_sram_256x64``

Each wrapper ties the BIST inputs inactive, ``A_DLY`` high and the bit mask to all ones, and holds ``A_MEN`` low in
``test_mode``. The SRAM's address, data, enable and write registers are clocked from the SRAM's own gated clock,
and its read data goes straight into a register placed at the macro's pins. At the slow corner a read takes
5.2 ns of the 7.142 ns period.

Clocks
------

``clk`` (140 MHz, 7.142 ns in the SDC) clocks everything but the AXI4-Lite slave and the configuration registers,
which run on ``aclk`` (70 MHz, 14.284 ns). Both come from one source outside the block, and their rising edges
coincide at the pins. Paths between the two are timed as synchronous paths without synchronizers, and the ``aclk``
tree is built to the same insertion target as the ``clk`` tree.

The ingest and the sorter load a ``clk`` stage of every configuration register that they read on each ``clk`` edge,
and the slave reads the internal ``clk`` reset through an ``aclk`` register, so these crossings start and end in a
register.

Clock gates (``rb_clock_gate`` around ``sg13g2_slgcp_1``, test enable on ``scan_en``) sit at the root of each unit
group and each SRAM. The union banks and the collector's 128-bit stages have gates of their own, because a gate in
place of a load multiplexer on every bit saves about 2,300 cells:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - gate
     - open while
   * - ingest
     - a word is in the input, classification or output stages, a share input or queue holds a word, or the
       constant copies follow a changed register
   * - sorter and seed buffer
     - an event is open with a word to insert, a close is pending, or the seed buffer streams
   * - each lane
     - a seed slot is in the lane
   * - each union, one gate per bank
     - a seed slot reaches that bank; a bank holds its mask with its clock stopped
   * - each SRAM
     - a seed slot or a table access drives the SRAM at the next edge
   * - collector, with one more gate each for the request register and the two pair stages
     - an event waits for its requests, and for a stage, that it loads at this edge
   * - scoreboard
     - an entry is allocated, an answer is in the input or match register, a request handshake is being counted,
       or a retire word waits
   * - AXI4-Lite slave
     - an AXI channel is active or a table access is in progress
   * - counters
     - an increment is pending

The scoreboard takes each answer port (handshake, tag and error) into registers on the free-running clock, and its
gate opens on the registered handshake. No answer port then reaches a gate enable. A path from such a port into an
enable has only the 3.6 ns left after the port budget, less the time by which the gate's clock arrives ahead of its
registers' clock (0.7 ns in the routed layout). The gated clock runs from the edge after an answer is taken.
Between answers the tag and error registers load whatever the ports carry, and the scoreboard reads them only with
the registered handshake.

Each union registers the collector's read bank select on the free-running clock, next to its read multiplexers.
The collector flips the select after the event's last union read (layer 2 with four or five layers, layer 3 with
six), at least one edge before the event's last request.

The insertion delay target is 2.7 ns with at most 0.6 ns of skew at the slow corner, SRAM clock pins included. The
clock enters at the south centre.

A unit's registers do not all sit near its gate. The retire word is registered at the south edge while the
scoreboard is in the north band, and the configuration registers lie beside the lanes that read them. One tree per
gate over such a spread is deep on one side and shallow on the other (2.3 ns of skew in the first tree). The clock tree
stage therefore divides the core into tiles of 8 columns by 12 rows, splits each tile into its lane channel part and
its open part, and gives each gate a copy in every part that holds at least four of its registers. A copy shares the
gate's clock, enable and test enable, so every register sees the same gated clock as before.

A geometry SRAM blocks Metal1 to Metal4, and only Metal5, a horizontal layer, crosses it. A clock wire from a buffer
on one side of an SRAM to registers on the other side goes round the SRAM, and in the first routed layout such wires
made the northern lane branches 1.4 ns late. Each clock therefore runs on a placed trunk:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - part
     - placement
   * - hub
     - at the middle of the south band, fed from the clock pin at the south centre
   * - south taps
     - four, at the quarter points of the south band
   * - risers
     - one up each strip beside the SRAM column, with a strip tap and a half-channel tap at the mid-height of each
       lane channel
   * - north taps
     - two, at a quarter and three quarters of the core width

Every path from a clock pin to a tap has seven ``sg13g2_buf_16``, for ``aclk`` too, so both clocks reach their taps
together. Each register, gate copy and SRAM clock pin joins the nearest tap in its own part of the core, and no clock
net has its driver and its loads on opposite sides of an SRAM. Where a tap would drive gates and registers together,
the registers hang on a register buffer (one more ``sg13g2_buf_16``, at their centre). Their tree is then built below
that buffer, and the tap's tree above the gates stays shallow. Without it, the north-west tap drove seven gate copies
and the scoreboard's 57 answer registers through a tree three levels deep, and that branch set the balancing target
for both clocks. The tree builder builds only below the taps, the register buffers and the gates, with the kit's
fanout limit of 8, sink clusters of 8 and repeaters every 250 um, and without the SRAMs' internal latency, so that
each SRAM's clock pin is balanced with the registers that drive it. A last pass splits any clock net that still
drives more than eight pins. The tree builder gives every buffer ``sg13g2_buf_16``. Each leaf buffer, which drives
only registers and SRAM clock pins, is then sized down to the smallest of ``sg13g2_buf_4``, ``_8`` and ``_16`` that
keeps its edge within 0.10 ns at the slow corner. The upper levels keep their size, since they drive the long wires
and smaller buffers there would add to the insertion delay.

The stage then measures the mean arrival of every branch of both clocks at the slow corner. A branch is a gate with
its registers, a register buffer with its registers, or a register on a tap. Each early branch is delayed by
``sg13g2_buf_2`` chains at its gate's clock pin (or the register buffer's input) towards the latest branch, less the
lead that the branch may keep. A branch within 0.15 ns of its target gets no buffer.

The lead is 0.15 ns, or zero, and follows from skew, setup, hold and the port budgets:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - limit
     - what it allows
   * - skew
     - Release 1.0 aimed every branch at the latest one and had 0.353 ns of skew at sign-off: the 0.15 ns step and
       the spread of the sinks inside each branch. A lead adds to that at most its own size, so 0.15 ns gives at
       most 0.503 ns against the limit of 0.6 ns.
   * - setup
     - A branch that keeps its lead captures up to 0.15 ns earlier. It keeps it only where every data input of its
       sinks (SRAM address, data and enable pins included) has 1.0 ns of setup slack at the slow corner with ideal
       clocks. Of the 0.85 ns above the lead, propagated clocks take up to 0.32 ns (the derate past the common
       point and the spread inside a branch), global routing read 0.16 ns worse than the tree stage in release 1.0,
       and the rest is left to the repairs after the tree and the ECO. A gate branch also moves its gate's enable
       check, so it keeps the lead only where that enable has 1.0 ns of setup slack with propagated clocks, which
       show the gate's lead over its registers. Its launches move earlier too, which only helps setup.
   * - hold
     - A path from a branch that keeps its lead into a later one loses the lead in hold, about half of it at the
       fast corner where hold binds. The hold repair after the tree, at global route and in the ECO pads such
       paths to the flow's hold margin (0.05 ns after the tree, 0.02 ns in the ECO), in both modes, since the flow
       leaves ``scan_en`` free.
   * - port budgets
     - A branch with a port register, or whose gate a port drives, keeps no lead. A port register is in the fan-out
       of a data input or the fan-in of an output (the test ports are left out). The port registers then stay on
       the latest branch, each share port keeps its twin's clock, and the row of four sees the same links. The
       budgets in the SDC count from the register nearest the mean register arrival when the SDC is read, so each
       stage reads it once its tree is balanced and its wires are estimated or extracted. The mean falls a little
       as other branches keep their lead, and the views give each port its own latency, so the row and the budget
       checks follow.

The stage's log gives the number of branches that keep the lead, hold port registers, or lack the setup slack.

The insertion delay of the latest ``clk`` register pin in the routed layout of release 1.1 (run r11, slow corner)
splits as follows:

.. list-table::
   :header-rows: 1
   :widths: 50 20

   * - stage
     - delay (ns)
   * - trunk, from the clock pin to the tap (7 ``sg13g2_buf_16``)
     - 0.911
   * - tree above the gate (2 levels)
     - 0.273
   * - balancing (3 ``sg13g2_buf_2``)
     - 0.374
   * - gate copy
     - 0.212
   * - tree below the gate (2 levels, ``sg13g2_buf_4`` leaf)
     - 0.373
   * - wires
     - 0.136
   * - total, against the 2.7 ns target
     - 2.280

Resets
------

``rst_n`` and ``aresetn`` each pass a two-stage synchronizer in their own domain. Assertion and release both go
through the synchronizer, so the internal resets change only on a clock edge and every register's reset is a timed
path. This removes the hazard of an assertion between two edges: the SRAM enable and write registers, the address
and data registers and the clock-gate enables all change together, on an edge, and an SRAM write that was launched
completes with stable address and data. Each domain reads the other's internal reset as a timed signal, the ``aclk`` domain through one ``aclk``
register and the ingest through its configuration stage.

The minimum lengths (8 ``clk`` cycles for ``rst_n``, 4 ``aclk`` cycles for ``aresetn``) cover the two synchronizer
stages, the edge at which every register takes the reset, and at least one edge of the other clock while the
internal reset is asserted, so that the other side of a table access sees it. What each reset does alone is in
*Salina-RB interface*, section Resets.

Both resets must be asserted at power-up. The synchronizer flops have no reset of their own, so from power-up
until the asserted reset has passed both stages (the second rising edge of each clock) the internal resets follow
the flops' power-up values, and no port value is defined in that interval. The table memories are not cleared,
and a table word is undefined from power-up until it is written.

Test
----

In scan shift both clock ports carry one 50 MHz tester clock, and ``test_mode`` and ``scan_en`` are high. Scan flops
replace the flops before the power grid is built, and eight chains of equal length are stitched after placement,
ordered by location. A chain that passes from ``aclk`` to ``clk`` flops has a lockup latch (``sg13g2_dllrq_1``) at
that point, and no chain ends on a synchronizer's first stage. ``test_mode`` bypasses the reset synchronizers and
holds every SRAM disabled, so shift never writes a table.

Size
----

The planned size is the measured synthesis of the frozen RTL at four layers: 57,785 cells, of which 11,122 are
flops, and six SRAMs. The requirements' estimate of about 32,000 cells left out the ingest queues. Cell counts are
from the flow's synthesis (Yosys and ABC at the slow corner, 4.5 ns target), buffers and tie cells included, and
each unit is counted by its instance prefix in the flat netlist.

.. list-table::
   :header-rows: 1
   :widths: 28 12 10 50

   * - unit
     - cells
     - flops
     - what sets the size
   * - ingest
     - 21,750
     - 5,160
     - two share inputs and the own FIFO, each 32 words of 48 bits (4,608 flops), sized for the share timeout
       (see Queues), with their read multiplexers
   * - sorter
     - 8,774
     - 737
     - 16 slots, each comparing E_T against the arriving cluster
   * - road lanes, 4 layers
     - 8,496
     - 1,076
     - window scaling by the layer constants, 2,124 cells a layer
   * - scoreboard
     - 5,837
     - 852
     - 16 entries, a timeout counter each and a tag compare on every answer port
   * - geometry lookups, 4 layers
     - 3,068
     - 568
     - 767 cells a layer
   * - mask unions, 4 layers
     - 2,781
     - 1,036
     - a 256-bit module bank a layer
   * - seed buffer
     - 2,066
     - 440
     - 16 seeds
   * - AXI4-Lite slave
     - 1,917
     - 323
     -
   * - counters
     - 1,330
     - 398
     -
   * - collector
     - 1,289
     - 319
     - request stages and retire word
   * - table front end, bridge, resets, top level
     - 477
     - 213
     -
   * - total
     - 57,785
     - 11,122
     -

Each layer costs about 3,590 cells (lane, geometry lookup and union). The requirements accept 4 to 6 layers, and
six layers would come to about 65,000 cells, above the ceiling of 64,000 in the sign-off limits, so ``NUM_LAYERS``
is 4: two table SRAMs and four geometry SRAMs. The three 32-word queues are about 38% of the cells. Their depth
follows from the share timeout and is not cut to meet the estimate.

Floorplan
---------

The core is a rectangle 1.5 times as tall as it is wide, at 53% utilization. The outline was derived from the
synthesized cell area (standard-cell area with the scan flops' extra area and 23% for the tree and repair, plus the
six SRAMs of about 429,000 um2, divided by 0.53) and is fixed at RTL freeze: core 1,552.32 x 2,328.48 um and die
1,572.48 x 2,358.72 um, with a margin of 10.08 um at the sides and 15.12 um at the top and bottom. The floorplan
script sets these figures and no longer follows the synthesis. The 23% allowance comes from routed run r2, which
grew by that much and ended at 56.4%. The frozen synthesis plans 52.7%.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - band
     - content
   * - south
     - ingest at the centre, sorter and seed buffer north of it, the two table SRAMs side by side above them with
       pins facing south, the AXI4-Lite slave and counters in the west part, share registers at both edges
   * - lanes
     - the four geometry SRAMs in one column at the centre of the width, in face-to-face pairs: lanes 0 and 1 at the
       north, then lanes 2 and 3
   * - north
     - request output register, answer input registers, scoreboard

A geometry SRAM is 784.48 by 118.78 um, with all its pins on its south edge in R0 and Metal1 to Metal4 blocked. In
a pair the lower SRAM is mirrored about the x axis (MX, pins up) and the upper one is in R0 (pins down), so both
face the channel between them. Pairs sit back to back, 20 um apart, under a hard placement blockage, because rows
784 um long between two blocked macros serve no logic. Macros are never rotated by 90 degrees.

A channel alone cannot hold the logic of two lanes and their unions. Each lane's cells (lane, geometry lookup and
union) are therefore placed in a region of their own: the half of the channel on its SRAM's pin side and the strip
segments beside that SRAM, at no more than 65% density. The floorplan script finds the pin side from the placed
SRAM's signal pins. A Metal4 corridor free of cell pins runs up each strip: the west one carries the seed broadcast
and the table write bus, the east one the request stages north and the retire word south.

Each SRAM's pins are served from cells at the pins. The placement stage puts every read-data register in the rows
just outside the SRAM's halo at its pin, drives every address, data and enable pin from a buffer at the pin unless
the driver already lies within 20 um, and gives tied pins a tie cell of their own for at most four pins within 12 um.

Pins are on Metal4 on the north and south edges and on Metal3 on the west and east edges. The share pins sit in the
lower part of the west and east edges, next to the ingest, and are mirrored: bit i of ``shw_out_data`` lies at the
same height as bit i of ``she_in_data``, and ``she_out_*`` against ``shw_in_*``, so that an abutted neighbour's
output lands on the matching input.

Power grid
----------

Signals use Metal1 to Metal5. The grid uses Metal1 rails, Metal5 horizontal straps and TopMetal1 vertical straps
(2.2 um wide at a 75.6 um pitch), and the TopMetal1 straps are the block's VDD and VSS pins. TopMetal2 is left to
the chip. Metal5 is the only signal layer that crosses an SRAM, so its straps (2 um at a 40 um pitch) lie over the
SRAMs only, where they cross each SRAM's Metal4 supply pins (``VDD!`` and ``VDDARRAY!`` to VDD, ``VSS!`` to VSS).
Over the standard cells the TopMetal1 straps drop straight to the Metal1 rails. The grid step fails when an SRAM
supply pin gets no via. The static drop must stay within 2%
of the supply on each rail, and since the chip's own grid adds its drop on top, the block is designed for about 1%.

Power
-----

Idle standard-cell power, with clocks running and no clusters, must stay at or below 15% of the sustained workload's
at the typical corner. With every unit group gated, the idle block clocks only the tree up to the gates, the gate
enable logic, the reset synchronizers, the few registers that decide the enables and the scoreboard's answer
input registers (15 flops per layer).

Hand-off views
--------------

The hand-off is the GDS, the LEF, Liberty models at the slow, typical and fast corners, the netlist, SPEF, the SDC of
each mode and the share-port pin order. Each Liberty view is written in an OpenROAD session of its own with one
corner loaded, from an SDC without ``set_driving_cell``.

One delay arc in Liberty holds one value, but flat timing with 5% OCV uses the late value for setup and the early one
for hold. The views are therefore written in two parts. The clock-to-output arcs are written without derates, and
the chip applies its own late and early cell derates to the macro, as it does to every other cell. The input setup
and hold constraints are measured in the same session with the sign-off derates set, since they combine a data path
and a clock path derated in opposite directions, and the chip applies no derate to them. ``write_timing_model``
sets the SDC's derates aside, so the view script measures the constraints itself by the same formula, checks that
its underated figures equal the model's within 1 ps, and merges the derated ones into the view.

The kit's pin capacitance ranges make the earliest clock-to-output arrival 16 to 131 ps shorter than the latest,
which no single value reproduces. Each corner therefore has two files, ``salina_rb_<corner>.lib`` with the latest
arrivals and ``salina_rb_<corner>_early.lib`` with the earliest, which the chip reads with ``read_liberty -max``
and ``-min``. The share inputs are characterized with the slew of their twin share output driving the share input's
own net, as in the abutted row, and the other inputs with an ideal edge. An output pin's capacitance in the views is
the block's own routed net, and the chip's load adds to it. The views SDC is the functional SDC without drivers, loads and port
delays.

The pair check proves the method: two abutted instances are timed once from the views and once flat from both
netlists with their parasitics, and every boundary path must agree within 50 ps for setup and hold at the slow and
fast corners.

Release 1.2 ECO
---------------

Release 1.2 adds ``LAYER_DISABLE`` (*Salina-RB interface*, Layers out of service) as an ECO on release 1.1's routed
database. The RTL, reference model, testbench and flow scripts of release 1.1 stay as they are, so ``make`` still
rebuilds release 1.1's database. The change is one patch, ``eco/layer_disable.patch``, which make applies to a copy of
the sources under ``build/eco/src``.

**Units.** The patch changes three units and the top level's wiring.

.. list-table::
   :header-rows: 1
   :widths: 18 58 12 12

   * - unit
     - change
     - flops
     - cells
   * - AXI4-Lite slave
     - ``LAYER_DISABLE`` register at ``0x001C`` (``aclk``, cleared by ``aresetn``), its write and read decode, and the
       new ``ID`` constant
     - 4
     - 30
   * - request collector
     - copy of the disable set at close for each of the two waiting events; the next enabled layer in place of the
       next layer; the first enabled layer waits for the final union and consumes it, as layer 0 does; the event's
       end (waiting count, event slot, union bank) at its highest enabled layer, or at its final union when no
       layer is enabled; the union bank flips once per event after its last union read, and a bank read in the
       edge after a flip waits one edge; lane 2 loads the request register directly when layer 1 is disabled, and
       lane 3 when layer 2 is disabled
     - 12
     - 700
   * - scoreboard
     - copy of the disable set at close, loaded into the entry's error bits at allocation, so that a disabled layer
       is error set and answered clear and every enabled layer starts with its error bit clear; settled (answered
       or disabled) in place of answered for retire, timeout counting and the timeout counter; no answer is
       recorded for a disabled layer, and a dropped answer does not hold a retire; the last request of an entry is
       its highest enabled layer's, and the request pointer passes over an entry with no enabled layer
     - 4
     - 400
   * - top level
     - ``LAYER_DISABLE`` from the slave to the collector and the scoreboard
     - 0
     - 0

The cell figures are estimates made before the patch was written. The collector's comes from a synthesis of its
request register input with two more 128-bit inputs (516 cells before, 1,107 after) plus its control. The
scoreboard's comes from a synthesis of a sketch of the change at four layers (5,485 cells before, 5,881 after); the
change is spread over 16 entries (64 error bits loaded at allocation, 64 record terms, 16 settled terms and a
lookup at the request pointer). The scoreboard's encoding adds no flop to its entries, since a layer can be settled
without an answer only by a timeout, which the existing expired bit already records.

The patch, synthesized with the released script, adds 24 flops (11,122 to 11,146): 4 in the slave, 15 in the
collector and 5 in the scoreboard. The collector's three more than planned are the flags of the bank wait, of the
direct load and of the event's last request; the scoreboard registers that last flag, which the collector passes
on a new wire (``request_final``) in place of a lookup at the request pointer. Cells grow by 512 in the collector
and 280 in the scoreboard. The unchanged sorter, ingest and counters map to a different structure once other
modules change (585, -5 and -5 cells), which the ECO does not take over: it copies only the fan-in of registers
whose function changed.

The direct loads exist for lanes 2 and 3 only, which is what the built four layers need. A build with five or six
layers would have to add them for lanes 4 and 5 before a layer of that build can be disabled.

**Import.** The released synthesis script maps every changed module afresh, so 2,227 endpoints of the patched
netlist differ from release 1.1's in structure. A random simulation on shared leaves, then a SAT proof of the rest,
finds the 636 whose function changed and the 24 new flops; the other 1,591 keep their released cones. Each changed
cone is copied from the patched netlist down to the nearest released net of the same structure or of a proved equal
function (or its complement, behind a new inverter). The 256 ``entry_elapsed`` counter bits are copied whole,
because their count condition changed. The logic whose fan-in holds ``ret_ready`` is the exception: that input comes
3.2 ns into the cycle, and the released gate that joins it with ``ret_valid`` stands in the scoreboard's north band,
1.8 mm from the retire-status registers by the south ports. That logic is built afresh, one copy for each changed
endpoint, takes ``ret_ready`` from the port's input buffer and is placed at the register that it feeds (124 cells,
record e11). That gives the patch's size in the layout: 3,378 cells added (24 of them flops), 3,022 cells removed,
6,987 nets touched and no released cell moved before repair. The 37 antenna diodes of swept nets stay where they are
and each joins the net of the nearest new cell's input, since the router's antenna repair cannot name new diodes
while numbers below its highest diode are free. Each new cell is first aimed at the centre of its pins, then moved
out of any 50 um tile that it would take past 65% cell area, and legalized. The global placer then places the new
cells again at a target density of 0.85, since aiming each cell at its pins strings a copied cone along the line
between its far ends, with the lane regions taken off while it runs (the patch changes no lane), and they are
legalized once more. The imported cones come as synthesis leaves them, without fanout buffers, so the import then
repairs the placed design as the flow's placement stage does (``repair_design``, then ``repair_timing`` for setup)
and legalizes the new and the resized cells; every other released cell stays locked throughout. The timing repair
works only on endpoints behind new logic or behind a net whose pins the import changed; release 1.1's other paths
stay as it built them (record e11).

**Targets.** The ECO's targets follow from the import's size as it stood when they were set (3,307 cells added,
2,967 removed, 5,675 nets touched; records e5 and e6), and they stay as set, with an allowance for the repair
rounds, which size and buffer the imported cells (synthesis gives them the smallest drive) and reroute what they
touch. Release 1.1's own ECO stage added 8 cells and resized 86 on a design placed and repaired as a whole; the
imported cones had no placement repair, so 20% of their cells are allowed as repair buffers and half of them as
resizes.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - figure
     - target
     - derivation
   * - ``cells_added``
     - at most 4,000
     - 3,307 imported, plus 20% (661) for repair buffers and antenna diodes
   * - ``cells_removed``
     - at most 3,100
     - 2,967 swept (3,004 before the diodes were kept), plus diodes that the antenna rounds take off rerouted
       nets
   * - ``cells_resized``
     - at most 1,700
     - half of the imported cells
   * - ``cells_moved``
     - 0
     - every released cell is locked while the new cells are legalized
   * - ``nets_rerouted``
     - at most 7,000
     - 5,675 touched, plus two nets for each repair buffer and resize allowed above

**Scan.** The new flops are scan flops. Each is stitched between the two flops of its own clock domain that lengthen
the chain least, so the four ``aclk`` flops join chain 0's ``aclk`` section ahead of its lockup latch and no new
crossing arises. The chains' lengths may then spread by the number of new flops that one chain takes, 17 here
(1,390 to 1,407 flops), which lengthens a shift by 1.2%. Keeping them within one flop of each other put three
scan links of 1.4 to 3.5 mm across the die. The scan flush reads the lengths that the ECO reports, and lets the
ECO's chains differ by up to 25 flops: release 1.1's one, plus the 24 new flops should one chain take them all.

Verification
------------

The reference model (``model/rb_model_pkg.sv``) computes, for every event, the masks of every layer from the own and shared
clusters, the constants and the tables. The self-checking testbench drives the block as the two neighbours, the
trigger source, the readouts and the AXI4-Lite master, and compares every request and retire word with the model.
Its runs are listed in *Salina-RB design review* against the findings that they cover. A four-instance row
simulation joins the share ports as on the chip and checks every instance against the model. A four-state
simulation in Icarus checks that no control output is unknown after reset.
