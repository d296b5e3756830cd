Salina-RB specification
=======================

Salina-RB is the calorimeter-seeded road builder of the Level-2 tracking trigger. One instance serves one
calorimeter trigger sector. For every event it takes the sector's clusters, keeps the 16 with the highest E_T
together with the clusters that its two neighbours share across the common sector edges, and opens a road from
each of them through the silicon layers. It returns one 128-bit module mask per layer and event (16 phi columns by
8 z rows), naming every module of its own sector that a kept road touches, and it tracks the answers of the layer
readouts until the event retires. The number of layers is the parameter ``NUM_LAYERS``, which the requirements
accept from 4 to 6. This build, the level ``salina_rb6`` of release 2.0, serves six layers with two table SRAMs and
six geometry SRAMs. Releases 1.0 to 1.2 (the level ``salina_rb``) served four layers, and each is rebuilt from its
own commit.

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
       west and east share inputs, each an input register, a head register and a 31-word circular buffer that
       together hold at most 32 words, 32-word own FIFO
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
     - request output register, two pair stages and the loads straight from the unions; sends each event's masks
       in ascending order of its enabled layers onto the north port
   * - scoreboard
     - ``u_scoreboard``
     - 16 events, answers matched by tag on one port per layer, in-order retire or timeout, each event's disable
       set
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

While no event is open, after a reset, the first word taken opens its tag. That can be a share head, so the share
words of the first event are inserted while this sector's own word is still on its way. Until the first own word is
taken, the share inputs keep the words that the sorter takes in their queues. When the own word has the tag that the
share words opened, the queues free them. When it has another tag, the sorter restarts the event with that tag and
the entries drop the share words. If their tag is ahead of the own word's, each queue that holds such words replays them
from its oldest kept word, and they wait for their event, so no share word of a later event is lost because the sorter took it
before this sector's own event was known. Words of an older event are freed.

Each candidate is compared with all 16 entries at once, and the three candidates with each other, in the order of
*Salina-RB interface* (E_T, then source, then arrival). Every entry and candidate learns its new position from
those comparisons, and the entries shift by up to three places in one step.

At close the first position after the last insertion goes straight to the table address, and the next tag opens.
The three candidate slots take words at the close edge as at any other edge. There the share heads are judged
against the next tag, so heads of the next event are inserted and heads behind it are dropped as stale. The own
words taken then belong to the next event and never pass a last word (*Salina-RB interface*, Events and the open
tag). The candidates taken at the close edge reach the entries one edge later, so the entries still hold the closed
event for one more cycle. In that cycle slot 1 is read from the sorter's register, and on the next edge the seed
buffer copies slots 2 to 15 while the entries are loaded with the candidates taken at the close edge alone. No
input loses a cycle at a close. The seed buffer presents one slot a cycle for 16 cycles. Each slot reads the bend
table at ``et >> 4`` and the cot-theta table at ``eta >> 2``. The read data and the seed go into a broadcast
register in every lane. In the next stage each lane reduces its two products to carry-save rows and forms the geometry address,
taking the z bin from the top product bits for both values of the carry out of the low bits. The following stage
adds the products and forms the saturated z window, and the last one registers the saturated phi window together
with the geometry word. One more stage turns the word and the
windows into a rectangle of mask bits and ORs it into the union. After the 16th slot the union is complete. Lane 0's union loads the request output register
directly, and the other layers follow on the next edges (see Request path).

Pipeline
--------

Edges are counted from edge 0 of the latency bound: the handshake of the event's last own word, or, for an instance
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
   * - seed buffer copy of slots 2 to 15, sorter entries loaded with the candidates taken at the close edge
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

With a close at edge ``c`` the layer 0 request is taken at ``c + 23``. The bound of 30 edges therefore holds with
four edges to spare for an instance alone, two with real neighbours, and one in the bench, which places each
neighbour's share handshake at the four-edge bound. With layer 0 disabled the first request comes one edge later,
whichever layer it is, and the bench then meets the bound exactly (see Request path). The share bound holds with
one edge to spare: an own word taken at edge 0 can be taken by the neighbour at edge 3.

The broadcast register exists because the lanes span about 1.2 mm of die height, so the table read data needs a
cycle of its own to reach them. Range, mask and OR are one stage, since the geometry word comes straight from the
SRAM's read register and the window edges are already registered.

Request path
------------

The three pairs of lanes lie at different distances from the north port: lanes 0 and 1 border the north band, lanes
2 and 3 lie one pair further south, and lanes 4 and 5 two pairs. A mask reaches the request output register, which
sits in the north band and drives ``req_mask``, in one of two ways, one cycle a hop:

- Through the collector's pair stages. Lanes 2 and 3 pass the first stage, and lanes 4 and 5 the second and then
  the first. Each stage holds the layer after the one in the request register and loads on the same edge, so the
  stages cost no edge while the layers ahead are enabled.
- Straight from the lane's union, through a multiplexer at the request register. Lane 0 always loads this way, from
  its final union value in the edge that completes it or from its union bank when an older event held the port, and
  lane 1 from its union bank. A lane from 2 to 5 loads this way whenever a stage on its way was not loaded in this
  event: lanes 2 and 3 when the layer below is disabled, lane 4 when layer 2 or 3 is disabled, and lane 5 when
  layer 3 or 4 is disabled. The collector decides this on the step before, from the event's disable set.

With every layer enabled, an event closed at edge ``c`` sends its requests as follows:

.. list-table::
   :header-rows: 1
   :widths: 10 14 40 18 18

   * - layer
     - pair
     - way to the request register
     - register loaded
     - request taken
   * - 0
     - north
     - final union value
     - ``c + 22``
     - ``c + 23``
   * - 1
     - north
     - union bank
     - ``c + 23``
     - ``c + 24``
   * - 2
     - middle
     - first stage, loaded at ``c + 23``
     - ``c + 24``
     - ``c + 25``
   * - 3
     - middle
     - first stage, loaded at ``c + 24``
     - ``c + 25``
     - ``c + 26``
   * - 4
     - south
     - second stage at ``c + 24``, first stage at ``c + 25``
     - ``c + 26``
     - ``c + 27``
   * - 5
     - south
     - second stage at ``c + 25``, first stage at ``c + 26``
     - ``c + 27``
     - ``c + 28``

With layer 0 disabled, the step at the final union edge (``c + 22``) loads nothing and moves to the first enabled
layer. That layer is loaded at ``c + 23`` and taken at ``c + 24``, whichever it is: layer 1 from its union bank,
and any layer from 2 to 5 straight from its union, since the layer below it is disabled. Every later enabled layer
follows on the next edge, from a stage that was loaded on the edge before or straight from its union. Counted from
edge 0, the first request is taken at:

.. list-table::
   :header-rows: 1
   :widths: 46 14 20 20

   * - case
     - close
     - layer 0 enabled
     - layer 0 disabled
   * - no side enabled
     - 3
     - 26
     - 27
   * - neighbours whose share handshake is at edge 3
     - 5
     - 28
     - 29
   * - bench, share handshake at the four-edge bound
     - 6
     - 29
     - 30

The bound of 30 therefore holds for every set of enabled layers. Without the straight loads of lanes 4 and 5, an
event with layers 0 to 3 disabled would send layer 4 through both pair stages, and the bench would take its request
at edge 31 or 32. These edges are read from the RTL (``rb_collector``) and the pipeline table above. No six-layer
bench run has measured them yet.

**Timing.** Every hop has one cycle of 7.142 ns at the slow corner. The collector, its pair stages included, is
held in the north band (see Floorplan). The long hops are therefore the loads from the unions,
straight into the request register or into a pair stage, which cross the lane band up the east strip, while the
hops from stage to stage and into the request register stay within the north band. The longest are the loads from
lanes 4 and 5. The figures below come from release 1.2's routed database (run r13), timed at the slow corner with
its views' SPEF and the functional SDC. There lanes 2 and 3 were the southmost pair and already loaded straight from
their unions.

.. list-table::
   :header-rows: 1
   :widths: 40 22 38

   * - path
     - release 1.2 (r13), slack
     - six layers
   * - lane 0's final union value into the request register, release 1.1's worst path
     - +0.059 ns (+0.050 ns in r11)
     - lane 0's region lies under the north band as before (see below)
   * - lane 3 straight from its union into the request register
     - +1.360 ns
     - lane 5 about 0.53 mm further: about +0.8 ns (estimate)
   * - first pair stage into the request register, about 0.9 mm
     - +3.256 ns
     - within the north band
   * - request register to ``req_mask``, 3.6 ns output budget
     - +1.683 ns
     - north band 49 um taller: about +1.6 ns (estimate)

Lane 5's region is centred 1,408 um below the north edge of the core, against 875 um for lane 3's in release 1.2. The
two long nets of release 1.2's pair stage path, about 0.1 pF each, took 1.0 ns for about 0.9 mm, so the further 0.53
mm costs about 0.6 ns. A load into the second pair stage passes a single two-way multiplexer, fewer gates than a
straight load, so it keeps more slack over the same distance. The worst start of the straight loads in r13 is the
union's registered bank select, whose fanout to the 128 read multiplexers takes 2.0 ns of the path.

Release 1.1's placement put part of the request register below the north band, down to 140 um into lane 0's
region (y from 1,977 um against the band's 2,116.80 um, r13). The north region now holds the whole register above
lane 0's SRAM, so the path from lane 0's geometry read register in channel 0 has to go round that SRAM. A detour
of at least 140 um costs about 0.16 ns at the rate given above, more than the path's slack in r11 and r13. The
worst setup path of the stitched six-layer placement ends on a lane's product register (see Floorplan), so no
request path fails there by more than that path. The request paths' own slacks have not been read from it, and the
six-layer figures above remain estimates.

Throughput
----------

The input takes one word a cycle, and the sorter inserts up to three words a cycle, so a backlog in the own FIFO
drains at up to three words a cycle whenever a share slot is idle. Events close at least 20 cycles apart: 16 cycles
for the seed stream and four in which table accesses are served. A close costs no input a cycle (see Data flow).
Each event then needs one cycle of the request port per layer, one retire word and one answer on each port. An
event of N clusters therefore takes max(N, 20) cycles, which meets max(N, 22) with two cycles to spare per event.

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

**Scoreboard.** Entries live from close to retire. With events every 20 cycles and an answer delay of D cycles after
the last request, about (32 + D) / 20 entries are in use, since the sixth request is taken at ``c + 28``, the retire
word is loaded three edges after the last answer's handshake, and it is taken on the next edge at the earliest.
Sixteen entries hold answer delays up to about 288 cycles at full rate. With a longer delay or a timeout, the
free-entry condition stops the close, and backpressure reaches ``clu_ready``.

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
     - 6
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
     - a queue head or a candidate slot holds a word, a close is pending or was less than 20 cycles ago, or the
       seed buffer streams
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
The collector flips the select once per event, on the step that loads its last enabled layer when that layer comes
straight from its union, and on the step before when it comes through a pair stage (an event with no enabled layer
flips on its one step). Either is no earlier than the event's last union read. A load from the union banks in the
edge after a flip waits one edge, so that the unions' registered select is current.

The insertion delay target is 2.7 ns with at most 0.6 ns of skew at the slow corner, SRAM clock pins included. The
clock tree check (``make clock-tree``) measures both on the routed layout with the slow corner's own parasitics,
the nominal extraction with every capacitance scaled by 1.12, and fails when they are missing. The clock enters at
the south centre.

A unit's registers do not all sit near its gate. The scoreboard's retire word, skid word and entry count lie by
the retire pins at the south edge while its other registers are in the north band, and the configuration registers
lie beside the lanes that read them. One tree per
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
       of the three lane channels
   * - north taps
     - two, at a quarter and three quarters of the core width

Every path from a clock pin to a tap has the same number of ``sg13g2_buf_16``, for ``aclk`` too, so both clocks
reach their taps together. The trunk stage places a buffer at least every 700 um along each path and pads every tap
to the deepest one, which gives eight buffers at six layers (seven in release 1.1). Each register, gate copy and
SRAM clock pin joins the nearest tap in its own part of the core, and no clock net has its driver and its loads on
opposite sides of an SRAM. The clock pins of the six geometry SRAMs lie in their pair's channel and join its taps,
and those of the two table SRAMs join the south taps. Where a tap would drive gates and registers together,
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

The insertion delay of the latest ``clk`` register pin in the routed layout of release 1.1 (run r11, the slow
corner's cells on nominal wire capacitance) splits as follows, with the estimate for six layers beside it:

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - stage
     - r11 (ns)
     - six layers, estimate (ns)
   * - trunk, from the clock pin to the tap
     - 0.911 (7 ``sg13g2_buf_16``)
     - 1.041 (8 ``sg13g2_buf_16``)
   * - tree above the gate (2 levels)
     - 0.273
     - 0.273
   * - balancing (3 ``sg13g2_buf_2``)
     - 0.374
     - 0.374
   * - gate copy
     - 0.212
     - 0.212
   * - tree below the gate (2 levels, ``sg13g2_buf_4`` leaf)
     - 0.373
     - 0.373
   * - wires
     - 0.136
     - 0.136
   * - total, against the 2.7 ns target
     - 2.280
     - 2.41

The estimate works the trunk stage's rule through the six-layer floorplan. The die is 212 um taller, each riser gains
a node at the third channel, and the deepest path from a clock pin to a tap grows from 2,995 to 3,218 um, so each
path gets an eighth buffer, and both clocks' trunks hold 82 buffers. Worked the same way through release 1.1's
floorplan, the rule gives r11's seven buffers on each path and its 61 trunk buffers. The eighth stage is counted at
r11's mean stage delay of 0.130 ns (0.911 ns over seven), and every other stage at r11's figure, since the tiles,
gate copies, leaf sizes and balancing follow the same rules. Skew is estimated at about 0.35 ns against 0.6 ns, as in
r11 (0.347 ns), because balancing aims every branch at the latest one less its lead whatever the trunk's depth. The
deepest path climbs from the south edge to the middle of the north band, whose height is unchanged, so it stays at
3,218 um however the south band and the lane band share the rest. In the first full six-layer pass (record r14) the
tree stage built eight buffers on every path from a clock pin to a tap, and the mean arrival at the slow corner was
2.322 ns for ``clk`` and 2.323 ns for ``aclk``. No skew figure has been read from a routed six-layer
layout yet.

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

The planned size is the first synthesis at six layers: 68,783 cells, of which 12,808 are flops, and eight SRAMs.
Cell counts are from the flow's flat synthesis (``make synth``: Yosys and ABC against the platform's slow-corner
standard-cell Liberty at a 4.5 ns target), buffers and tie cells included, and each unit is counted by its
instance prefix in the flat netlist. The four-layer column is release 1.1's synthesis, which read the kit's copy of
the Liberty.

.. list-table::
   :header-rows: 1
   :widths: 26 10 9 12 43

   * - unit
     - cells
     - flops
     - cells at four layers
     - what sets the size
   * - ingest
     - 21,750
     - 5,160
     - 21,750
     - two share inputs and the own FIFO, each 32 words of 48 bits (4,608 flops), sized for the share timeout
       (see Queues), with their read multiplexers
   * - road lanes, 6 layers
     - 12,744
     - 1,614
     - 8,496
     - window scaling by the layer constants, 2,124 cells a layer
   * - sorter
     - 9,244
     - 737
     - 8,774
     - 16 slots, each comparing E_T against the arriving cluster
   * - scoreboard
     - 7,552
     - 995
     - 5,837
     - 16 entries, a timeout counter each, a tag compare on each of the six answer ports, the disable sets
   * - geometry lookups, 6 layers
     - 4,602
     - 852
     - 3,068
     - 767 cells a layer
   * - mask unions, 6 layers
     - 4,171
     - 1,554
     - 2,781
     - a 256-bit module bank a layer, 695 cells
   * - request collector
     - 2,687
     - 468
     - 1,289
     - request register, two pair stages, straight loads from lanes 2 to 5, disable sets
   * - AXI4-Lite slave
     - 2,163
     - 377
     - 1,917
     - six ``LAYER_l`` registers and ``LAYER_DISABLE``
   * - seed buffer
     - 2,066
     - 440
     - 2,066
     - 16 seeds
   * - counters
     - 1,319
     - 398
     - 1,330
     -
   * - table front end, bridge, resets, top level, eight SRAMs
     - 485
     - 213
     - 477
     -
   * - total
     - 68,783
     - 12,808
     - 57,785
     -

The estimate before this synthesis was about 66,000 cells and 12,500 flops: release 1.1's 57,785 cells, about 3,590
for each further layer, and about 1,100 for ``LAYER_DISABLE``. The synthesis comes to 2,783 cells (4.2%) and 308
flops (2.5%) more. A layer costs 3,586 cells (lane, lookup and union), as estimated. The difference lies in the units
that the estimate held at their four-layer size: the scoreboard (1,715 cells more than at four layers, with two more
answer ports and the disable sets), the collector (1,398, with the second pair stage and the straight loads), the
sorter (470, from an unchanged RTL that synthesis maps differently) and the slave (246). The locked cell figure stays
at 64,000, twice the requirements' estimate, and sign-off's size check allows 1.5 times that (96,000 cells). The
ingest, with its three 32-word queues, is about 32% of the cells. The queues' depth follows from the share timeout
and is not cut to meet the estimate.

Outline
-------

The core is a rectangle 1.5 times as tall as it is wide, at 53% utilization. The floorplan script derives it from
the synthesized netlist as follows (``make floorplan`` on the synthesis above):

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - figure
     - value
   * - standard-cell area of the synthesis
     - 1,220,852 um2
   * - area that scan replacement adds (12,808 flops)
     - 185,911 um2
   * - allowance for the tree, repair and antenna cells
     - 18%
   * - planned standard-cell area, (1,220,852 + 185,911) x 1.18
     - 1,659,980 um2
   * - macros, six 784.48 x 118.78 um and two 236.80 x 118.78 um
     - 615,337 um2
   * - core area needed at 53%, (1,659,980 + 615,337) / 0.53
     - 4,293,051 um2
   * - core, 168 steps of 10.08 x 15.12 um
     - 1,693.44 x 2,540.16 um (4,301,609 um2)
   * - die, one step of margin on each side
     - 1,713.60 x 2,570.40 um (4,404,637 um2)
   * - planned utilization
     - 52.89%

The allowance comes from routed run r11 of release 1.1, whose tree, repair and antenna cells brought the
standard-cell area to 1,422,431 um2, 18.4% over the 1,201,069 um2 of its synthesis with scan flops. The core is the
smallest whole number of steps whose area reaches the needed area. A step is a whole number of sites and rows in the
ratio 1.5, so the core and the die both keep the aspect of 1.5. Should the tree and repair add r11's 18.4% again, the
routed block would come to about 53.0%. Until RTL freeze the script derives the outline from the current synthesis.
At freeze the figures are fixed in the script, and the die area joins the locked limits. The RTL is not frozen yet.

Floorplan
---------

Coordinates below are in the die, whose core runs from (10.08, 15.12) to (1,703.52, 2,555.28) um. The figures come
from the floorplan stage on the synthesis above. The first full six-layer pass (run r14) was placed on this
floorplan. Its stitched placement (p12g) has a worst setup slack of -0.108 ns and a total of -1.272 ns at the slow
corner with placement parasitics, on the lanes' product registers (record p12). That placement was made before the
placement stage moved the retire stage to the retire pins (see below).

.. list-table::
   :header-rows: 1
   :widths: 12 12 22 54

   * - band
     - height
     - y (um)
     - content
   * - south
     - 1,035.26 um
     - 15.12 to 1,050.38
     - ingest at the centre, sorter and seed buffer north of it, the two table SRAMs side by side above them with
       pins facing south, the AXI4-Lite slave and counters in the west part, share registers at both edges
   * - lanes
     - 1,228.96 um
     - 1,050.38 to 2,279.34
     - the six geometry SRAMs in one column at the centre of the width, in three face-to-face pairs: lanes 0 and 1
       at the north, then lanes 2 and 3, then lanes 4 and 5
   * - north
     - 275.94 um
     - 2,279.34 to 2,555.28
     - the collector (request output register and pair stages) and the scoreboard with its answer registers, apart
       from the retire stage (the retire word, the skid word, the entry count and the gates that ``ret_ready``
       reaches)

The north band is sized to hold the planned area of the collector and the scoreboard at the density of the whole
core outside the macros, 45.0% (1,659,980 um2 in 3,686,271 um2), rounded up to whole rows (73 rows of 3.78 um). The
south band holds the planned area of its own cells (924,776 um2) at 55%, the setting ``SOUTH_BAND_DENSITY``,
together with the two table SRAMs and their gap. Its units are mostly queues and sorter entries, which place
densely, and the area that the higher density saves goes to the lane channels. The height that remains holds the
three pairs, each two SRAM heights and a channel, with 20 um between pairs. Less the SRAMs and the gaps, split three
ways and rounded down to whole rows, it gives a channel of 158.76 um (42 rows). A pair is then 2 x 118.78 + 158.76 =
396.32 um tall, the lane band 3 x 396.32 + 2 x 20 = 1,228.96 um, and the south band takes the rest.

A geometry SRAM is 784.48 by 118.78 um, with all its pins on its south edge in R0 and Metal1 to Metal4 blocked. In
a pair the lower SRAM is mirrored about the x axis (MX, pins up) and the upper one is in R0 (pins down), so both
face the channel between them. Pairs sit back to back, 20 um apart, under a hard placement blockage, because rows
784 um long between two blocked macros serve no logic. The same blockage covers the 20 um between the tables and
the lowest pair. Macros are never rotated by 90 degrees, and each has a halo of 4 um.

.. list-table::
   :header-rows: 1
   :widths: 26 30 14 30

   * - SRAM
     - lower left corner (um)
     - orientation
     - pins face
   * - lane 0
     - (464.64, 2,160.56)
     - R0
     - south, into channel 0
   * - lane 1
     - (464.64, 1,883.02)
     - MX
     - north, into channel 0
   * - lane 2
     - (464.64, 1,744.24)
     - R0
     - south, into channel 1
   * - lane 3
     - (464.64, 1,466.70)
     - MX
     - north, into channel 1
   * - lane 4
     - (464.64, 1,327.92)
     - R0
     - south, into channel 2
   * - lane 5
     - (464.64, 1,050.38)
     - MX
     - north, into channel 2
   * - bend table
     - (615.84, 911.60)
     - R0
     - south
   * - cot-theta table
     - (860.64, 911.60)
     - R0
     - south

The column spans x from 464.64 to 1,249.12 um, centred on the core to the site grid. Beside it, past the halo, a
corridor 30 um wide runs the height of the lane band on each side under a hard placement blockage (430.64 to
460.64 um in the west, 1,253.12 to 1,283.12 um in the east), so that no cell pin lies on Metal4 next to the
column. The strips outside the corridors are 420.56 um wide in the west and 420.40 um in the east.

A corridor holds about 62 Metal4 tracks at the 0.48 um pitch, far fewer than the vertical buses beside the column.
At the height of pair 0 the east side carries the masks of lanes 1 to 5 north to the collector (640 wires) and the
retire port (26 wires), and the west side the seed broadcast and the table write bus (128 wires) and the 65-bit
geometry return chain. These buses therefore run on Metal2 and Metal4 over the strips as well as in the corridors.
Global route in the first full six-layer pass found no overflow (record r14):

.. list-table::
   :header-rows: 1
   :widths: 40 30

   * - layer
     - usage
   * - all routing layers
     - 32.76%
   * - Metal2
     - 57.82%
   * - Metal3
     - 45.67%
   * - Metal4
     - 36.74%
   * - Metal5
     - 14.31%

The lane band is the least dense of the three. Its area of 1,693.44 by 1,228.96 um (2,081,170 um2), less
615,503 um2 for the six SRAMs with their 4 um halos and the two gaps and 73,738 um2 for the corridors, leaves about
1,392,000 um2 for the 525,224 um2 planned for the six lanes, which is about 38%. With every band at the average
density the channels were 83.16 um, and a lane's half channel (792 by 38 um) held about a third of its cells. The
lanes then spread their arithmetic over the strips, and the placed database failed setup by up to 6.565 ns inside
the lanes (record p12, run p12d).

A channel alone cannot hold the logic of two lanes and their unions. Each lane's cells (lane, geometry lookup and
union) are therefore placed in a region of their own over its SRAM's half of the pair: the west strip, the column
over the SRAM and the half channel on its pin side, and the east strip, without the corridors. A region may be
planned at no more than 65% density. The floorplan script finds the pin side from the placed SRAM's signal pins.

The SRAM is not a member of its region's group. The global placer fills the parts of a region's bounding box that
have no rows, such as the area under the SRAM and its halo, with fixed dummies. Counted again as a member, the SRAM
overfilled lane 0's region (140%, ``GPL-0301``, record p12). The planned density below is therefore the lane's
planned area over the region's area less the SRAM and its halo (floorplan log).

.. list-table::
   :header-rows: 1
   :widths: 14 14 24 24 24

   * - region
     - pair
     - rows, y (um)
     - channel part, y (um)
     - planned density
   * - ``lane_0``
     - 0 (north)
     - 2,079.00 to 2,279.34
     - 2,079.00 to 2,154.60
     - 38.1% (87,549 in 229,943 um2)
   * - ``lane_1``
     - 0
     - 1,882.44 to 2,079.00
     - 2,007.18 to 2,079.00
     - 39.1% (87,534 in 223,768 um2)
   * - ``lane_2``
     - 1
     - 1,663.20 to 1,863.54
     - 1,663.20 to 1,738.80
     - 38.1% (87,539 in 229,943 um2)
   * - ``lane_3``
     - 1
     - 1,466.64 to 1,663.20
     - 1,591.38 to 1,663.20
     - 39.1% (87,534 in 223,768 um2)
   * - ``lane_4``
     - 2 (south)
     - 1,247.40 to 1,447.74
     - 1,247.40 to 1,323.00
     - 38.1% (87,534 in 229,943 um2)
   * - ``lane_5``
     - 2
     - 1,047.06 to 1,247.40
     - 1,175.58 to 1,247.40
     - 38.1% (87,534 in 229,943 um2)

The collector and the scoreboard are held whole, gates included, in a region named ``north``, which covers the rows
from 2,283.34 um (above lane 0's SRAM and its halo) to the top of the core, so that global placement keeps them
next to the north pins. The region holds 10,082 cells, 152,881 um2 of synthesized area in 460,514 um2 (floorplan
log). The global placer treats a region as a fence and keeps every cell outside its group out of it. With only
the registers in the region, the scoreboard's gates went to the south band (record p12, run p12c).

The retire stage stays out of the region: the retire word (``ret_*``), its second word (``skid_*``), the entry
count (``occupancy`` and ``scoreboard_full``) and the gates that ``ret_ready`` reaches, 157 cells in all.
``ret_ready`` arrives from the south edge 3.2 ns into the cycle. Where global placement left these cells, half way
to the scoreboard's entries, they received ``ret_ready`` 1.6 ns late after the tree (record r14). The placement
stage therefore moves them, with the placer's buffers on the paths from ``ret_ready`` (185 cells together), to the
retire pins at the south edge after global placement, and legalization spreads them around the pins. The entries'
status has the whole cycle to come south.

Since the collector's pair stages are in the region too, the southmost pair's masks cross the lane band in one cycle
whether they load a pair stage or the request register (see Request path).

Synthesis and every later stage read one standard-cell Liberty, the platform's, which sign-off and the views read
too. Release 1.1 kept the kit's copy up to the stitched database, because global placement with the platform's copy
drew 1,673 of the scoreboard's 5,582 cells below the middle of the lane band (record r11, *One library*).

Each SRAM's pins are served from cells at the pins. The placement stage puts every read-data register in the rows
just outside the SRAM's halo at its pin, drives every address, data and enable pin from a buffer at the pin unless
the driver already lies within 20 um, and gives tied pins a tie cell of their own for at most four pins within 12 um.

Legalization searches 600 um across and 1,300 um along the height (the setting ``DPL_MAX_DISPLACEMENT``), in every
stage that legalizes. A cell outside every region that global placement or repair leaves among the lane regions
finds its nearest free row only at the lane band's edge, beyond the legalizer's default reach (record p12). The
global route stage releases the regions before its antenna repair, since every cell is placed by then. The antenna
repair legalizes its diodes with the default reach, within which a diode in a lane channel finds no row outside the
lane regions (record r14).

Pins are on Metal4 on the north and south edges and on Metal3 on the west and east edges. The north edge holds 235
pins at a pitch of 4.80 um, the answers to the west and the requests to the east, and the south edge 217 pins at
4.80 um with the clocks at x = 856.80 um. The share pins sit in the lower part of the west and east edges, next to
the ingest, in 112 slots from y = 462.00 to 603.12 um on each side, and are mirrored: bit i of ``shw_out_data``
lies at the same height as bit i of ``she_in_data``, and ``she_out_*`` against ``shw_in_*``, so that an abutted
neighbour's output lands on the matching input.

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
at the typical corner, and the workload power at or below 156.0 mW, since the board's cooling budget is fixed. With
every unit group gated, the idle block clocks only the tree up to the gates, the gate enable logic, the reset
synchronizers, the few registers that decide the enables and the scoreboard's answer input registers (15 flops per
layer).

Release 1.1 measured 120.47 mW of workload power (sign-off's power check on r11) and 7.50 mW of idle against
108.28 mW of standard-cell workload power (6.93%, ``scripts/idle_power`` on r11). The six-layer figures below are
estimates that scale each row of r11's breakdown by unit (record r11, *Power by clock network stage and by unit*,
typical corner). A unit scales by its synthesized cells at six layers over four (see Size), which is 6/4 for the
lanes, lookups and unions. The clock network scales by the flop count (12,808 over 11,122), apart from its trunk,
which scales by the trunk buffers that the trunk rule gives (82 over 61, see Clocks). The SRAMs scale by the read
energy of a seed in their typical Liberty, with six geometry reads in place of four beside the two table reads, a
geometry read taking 3.5 times a table read.

.. list-table::
   :header-rows: 1
   :widths: 34 12 10 14 16 14

   * - row, mW
     - r11 workload
     - r11 idle
     - scale
     - six layers, workload
     - six layers, idle
   * - ingest
     - 32.588
     - 0.303
     - 1
     - 32.588
     - 0.303
   * - sorter
     - 7.799
     - 0.056
     - 1.054
     - 8.217
     - 0.059
   * - seed buffer, table front end and bridge
     - 4.133
     - 0.001
     - 1
     - 4.133
     - 0.001
   * - road lanes
     - 9.540
     - 0.002
     - 1.5
     - 14.310
     - 0.003
   * - geometry lookups
     - 4.094
     - 0.001
     - 1.5
     - 6.141
     - 0.002
   * - mask unions
     - 2.376
     - 0.025
     - 1.5
     - 3.564
     - 0.037
   * - request collector
     - 0.956
     - 0.000
     - 2.085
     - 1.993
     - 0.000
   * - scoreboard
     - 5.076
     - 0.345
     - 1.294
     - 6.567
     - 0.446
   * - counters, slave, resets and port buffers
     - 2.481
     - 0.108
     - 0.99 to 1.13
     - 2.461
     - 0.107
   * - clock network
     - 39.237
     - 6.663
     - 1.344 trunk, 1.152 rest
     - 45.508
     - 7.996
   * - SRAM macros
     - 11.744
     - 0.001
     - 1.437
     - 16.882
     - 0.001
   * - total
     - 120.025
     - 7.505
     -
     - 142.364
     - 8.955
   * - standard cells
     - 108.281
     - 7.504
     -
     - 125.482
     - 8.954

The breakdown's total for r11 lies 0.45 mW under sign-off's figure, so the estimate for sign-off's workload figure
is about 142.8 mW against 156.0 mW. Idle comes to about 7.1% of the standard-cell workload power against 15%.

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
which no single value reproduces. Each corner therefore has two files, ``salina_rb6_<corner>.lib`` with the latest
arrivals and ``salina_rb6_<corner>_early.lib`` with the earliest, which the chip reads with ``read_liberty -max``
and ``-min``. The share inputs are characterized with the slew of their twin share output driving the share input's
own net, as in the abutted row, and the other inputs with an ideal edge. An output pin's capacitance in the views is
the block's own routed net, and the chip's load adds to it. The views SDC is the functional SDC without drivers, loads and port
delays.

The pair check proves the method: two abutted instances are timed once from the views and once flat from both
netlists with their parasitics, and every boundary path must agree within 50 ps for setup and hold at the slow and
fast corners.

Release 1.2 ECO
---------------

Release 1.2 added ``LAYER_DISABLE`` to release 1.1 as a functional ECO on its routed database. The RTL, model,
testbench and flow of release 1.1 stayed as they were, one patch was applied to a copy of the sources, the changed
cones were imported into the routed database, and the ECO had a sign-off configuration of its own with a ``[frozen]``
table. Record r13 and the specification at release 1.2's commit give the method, the ECO's targets and its figures.
From release 2.0 the change is ordinary source in the RTL, the reference model and the testbench, and the six-layer
build is synthesized and laid out as a whole. The straight loads that release 1.2 gave lanes 2 and 3 now serve lanes
4 and 5 too (see Request path).

Verification
------------

The reference model (``model/rb_model_pkg.sv``) computes, for every event, the masks of every layer from the own and shared
clusters, the constants and the tables. The self-checking testbench drives the block as the two neighbours, the
trigger source, the readouts and the AXI4-Lite master, and compares every request and retire word with the model.
Its runs are listed in *Salina-RB design review* against the findings that they cover. A four-instance row
simulation joins the share ports as on the chip and checks every instance against the model. A four-state
simulation in Icarus checks that no control output is unknown after reset.
