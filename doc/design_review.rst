Salina-RB design review
=======================

The plan was reviewed against the requirements by working concrete cases through it: ordinary operation, limits,
errors and mode changes, and the budgets of area, pins, timing, clocks and power. Each finding below gives the
failing case, its severity, the fix now in the specification, and the test or run that covers it. Bench runs are
named by their ``+test=`` argument.

Findings on the architecture
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 29 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR1
     - a neighbour with 40 clusters against one here; the close waits for its end word near edge 43
     - serious
     - both bounds count from the latest last word; throughput uses the largest N; queues sized for the share
       timeout; no close while the seed buffer streams
     - bench ``share``; row simulation
   * - DR2
     - latency table counted load edges, figures count handshakes (request at 31)
     - serious
     - share output loaded at edge 2, seed buffer copied on the last insertion, table address from the seed
       stream, lanes 0 and 1 load the request register directly; first request at ``c + 23``
     - bench ``workload`` (``share_latency_cycles``, ``request_latency_cycles``)
   * - DR3
     - a shared 8 GeV cluster ranks 21st at the receiver, which never sets its modules
     - serious
     - a road is kept when its seed is among this instance's 16; stated in the interface page
     - bench ``share`` (shared cluster at rank 17)
   * - DR4
     - a backlog of 13 own clusters after one late close never drains
     - serious
     - an idle share slot takes the next own word; up to three insertions a cycle
     - bench ``share`` (late neighbour, then aligned events)
   * - DR5
     - an end word that arrives after its event timed out closes the next event
     - serious
     - share words matched by tag; words behind the open tag dropped and counted
     - bench ``share_timeout`` (late by 1, T-1, T, T+20, a skipped event)
   * - DR6
     - a neighbour in reset keeps its ready low and stops the whole row
     - serious
     - a share output drops the rest of an event after the share timeout or when disabled; both sides disabled
       after reset
     - bench ``share_stall`` (10 and 10,000 cycles, row end tied low); row simulation
   * - DR7
     - ``rst_n`` clears a table write after its AXI handshake, and ``bvalid`` never rises
     - serious
     - each domain sees the other's reset; an access in flight gets SLVERR; constants copied at event boundaries
     - bench ``reset_clk``, ``reset_aclk``, and ``reset_both`` (both resets in each cycle of a table write and read)
   * - DR8
     - ``rst_n`` falls just before an SRAM write edge and corrupts the word
     - serious
     - resets assert and release on a clock edge (see case 3 below); tables survive ``rst_n``
     - bench ``reset_clk`` (write, reset during a later write, read back the whole table)
   * - DR9
     - one channel cannot hold two lanes (178,000 against 172,000 um2)
     - serious
     - a region per pair of channel and strip segments at 65% density, Metal4 corridors for the buses
     - floorplan check; congestion at global route
   * - DR10
     - derates applied twice or not at all in the pair check
     - serious
     - see case 5 below
     - pair check (``make pair-check``)
   * - DR11
     - own and east clusters of equal E_T compete for 16th place
     - minor
     - order by E_T, then source, then arrival
     - bench ``share`` (ties across sources)
   * - DR12
     - an event reads a half-written geometry word
     - minor
     - low half staged, 64 bits written at once
     - bench ``tables``
   * - DR13
     - scan shift writes the SRAMs through their gated clocks
     - minor
     - the wrapper holds ``A_MEN`` low in ``test_mode``
     - scan flush simulation (``make scan-flush``); it does not check the SRAM contents
   * - DR14
     - ``req_ready`` low for longer than the answer timeout retires an event early
     - minor
     - the timeout starts at the last request's handshake
     - bench ``answers``
   * - DR15
     - two events stream back to back after a stall and starve a table access
     - minor
     - closes at least 20 cycles apart; the longest wait is 12 ``aclk`` cycles, 24 behind the other channel
     - bench ``tables`` (response time against the bound)
   * - DR16
     - without share input queues the close edge stalls the neighbour
     - minor
     - 32-word queues on both share inputs, and the candidate slots take words at the close edge
     - bench ``workload``; bench test ``share_rate`` (every cluster shared on both sides at one word a cycle, no
       ready low)
   * - DR17
     - a shared cluster's window saturates onto column 0
     - minor
     - a window wholly outside the sector sets no bits
     - bench ``share``
   * - DR18
     - a road near the edge is not forwarded
     - minor
     - each share window must be at least the widest phi half-width of any layer (configuration rule)
     - bench ``workload`` and row simulation use windows that meet the rule
   * - DR19
     - the scoreboard waits for answers with its clock off
     - minor
     - each gate follows its own unit's pending work; the answer registers run on the free clock and the gate opens
       at the edge after a handshake (C1)
     - bench ``answers``
   * - DR20
     - a late answer blocks its port
     - minor
     - answers always taken, unmatched ones counted
     - bench ``answers``
   * - DR21
     - three pairs need 1,413 um at a 220 um channel
     - minor
     - band heights derived from the macro heights by the floorplan script
     - floorplan check
   * - DR22
     - 784 um rows between blocked macros
     - minor
     - hard placement blockage between pairs
     - floorplan check
   * - DR23
     - about 1 ns of hold at the SRAM inputs at the slow corner
     - minor
     - SRAM input registers on the SRAM's own gated branch
     - hold at sign-off (``signoff`` slack check)
   * - DR24
     - constants 2 mm from lane 0 miss setup
     - minor
     - a copy of the constants in each lane
     - placed timing
   * - DR25
     - aclk flops near the pins at 1 ns, far clk flops at 2.5 ns
     - minor
     - one insertion target for both trees, the early branches of both clocks delayed at their gates, skew measured
       across both
     - clock tree check (``make clock-tree``)

Cases from the second review
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 29 22

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - a late word of event 5 arrives while 8 is open, is held, and blocks the west link for good
     - serious
     - tags are consecutive modulo 4096; words behind the open tag are dropped and counted, only words ahead wait
     - bench ``share_timeout`` (late words of old events)
   * - 2
     - a sector with no cluster in an event cannot close it, or closes it with a false seed
     - serious
     - every sector sends one last word per event; E_T 0 marks an empty word that is never sorted or shared
     - bench ``empty``
   * - 3
     - ``rst_n`` between two edges clears the address register while ``A_MEN`` is still high, so word 0 is
       written with zeros
     - serious
     - both resets assert and release through their synchronizers; 8 and 4 cycle minimum lengths
     - bench ``reset_clk``
   * - 4
     - share words that arrive before the own cluster wait, then insert one a cycle, so the first request comes at
       edge 55
     - serious
     - the next tag opens at the close edge, and the share heads are judged against it at that edge, so share
       words are inserted on arrival. While no event is open after ``rst_n`` or power-up, a share head can open
       the event, and its queue keeps the words taken until the first own word confirms the tag or replays them,
       so this holds from the first event after a reset and no share word of a later event is lost
     - bench ``share_timeout`` (share words ahead of the own cluster); bench test ``first_event``
       (after ``rst_n`` and after power-up, a neighbour's larger event ahead of the own word); bench tests
       ``share_ahead`` (after ``rst_n``, a neighbour an event ahead of the own word) and ``share_held`` (a full
       queue of held words, a neighbour two events ahead, a side disabled while it holds words, an older event's
       words, a word that goes back one tag behind held words)
   * - 5
     - one Liberty arc cannot carry both the late and the early derate; 0.30 ns off at the slow corner
     - serious
     - clock-to-output arcs written underated and derated by the chip; input constraints written with the derates
       in them; a late and an early view per corner
     - pair check (``make pair-check``); views without the split fail it by 0.236 ns at slow setup on the routed database of r2

Findings on the specification
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 29 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - with closes allowed every 16 cycles the table SRAMs are read in every cycle and a table access never ends
     - serious
     - closes at least 20 cycles apart, which still meets one event every 22 cycles
     - bench ``tables``
   * - S2
     - the first event after ``rst_n`` opened only with its first kept word, so share words that arrived during
       its leading empty words waited and the event closed one edge late
     - minor
     - the first own word after ``rst_n`` reaches the sorter whatever its kind, and its tag becomes the open tag
     - bench ``share`` (first event after reset with 39 empty words)
   * - S3
     - an own word with an unexpected tag (a source fault) would leave the open tag behind for good
     - minor
     - the open tag follows the own word, and the error is counted
     - bench ``empty``
   * - S4
     - the ingest's clock gate closed while only a share input holds a word loses that word
     - serious
     - the ingest gate is open while any share input or queue holds a word
     - bench ``share``
   * - S5
     - ``aresetn`` alone resets ``CONTROL`` and so disables both sides in mid-event
     - minor
     - none: a configuration reset must return to the reset values, and the share rules cover a disabled side
     - bench ``reset_aclk``
   * - S6
     - one tie cell drove both a scan output and 65 logic inputs, and stitching took the tie off the net, so those
       inputs floated in the netlist (a table read after ``aresetn`` returned ``0x0000ffff``)
     - serious
     - stitching moves only the port to the chain's end and leaves the constant on its loads
     - four-state simulation of the stitched netlist; gate-level bench at sign-off
   * - S7
     - chains ending on flops without reset leave ``scan_out`` unknown after reset in functional mode
     - minor
     - each chain ends on the nearest flop that has a reset and is no synchronizer's first stage
     - four-state simulation of the final netlist
   * - S8
     - a unit's registers lie far from its single clock gate (retire word at the south edge, scoreboard in the
       north), so the gate's tree spans the core and the skew reaches 2.3 ns
     - serious
     - a copy of each gate in every tile of 8 by 12 that holds at least four of its registers, and each early branch
       delayed at its gate
     - clock tree check (``make clock-tree``); runs ``c1``

Findings of the routed runs
---------------------------

These cases come from the sign-off runs of the routed block. Each fix is at the cause that the reports show, and
the covering run is the clean build r6 with its records in ``runs/``, except where a row says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 29 22

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - ``ans_valid[2]`` with its 3.6 ns budget reaches the scoreboard's clock-gate copies through four gates, and the
       gates' clock leads their registers by 0.7 ns (r4, -0.219 ns)
     - serious
     - answer registers on the free clock, so no port reaches the enable; pre-tree repair times every gate's clock
       pin 0.8 ns ahead of its registers
     - bench (record x2); stitch gating-check report; r6 ``slack``
   * - C2
     - lane 2's cot scale into its geometry address and the geometry edges into the union banks over long wires
       (r4, -0.03 to 0 ns); half of a lane's union cells lay in the other lane's half of the pair
     - serious
     - a region per lane on its SRAM's pin side; the routed ECO sizes up or buffers every slow driver on a failing
       path before its repair
     - r6 ``slack``; r8 ``slack``
   * - C3
     - read-data registers up to 330 um from ``A_DOUT`` (r3, 99 fF against 64 fF)
     - serious
     - every read-data register placed at its pin during placement
     - r6 ``electrical``
   * - C4
     - ``A_MEN`` of the cot SRAM at 0.62 ns against 0.595 ns (r4)
     - minor
     - every SRAM input driven from a buffer or tie cell at the pin
     - r6 ``electrical``
   * - C5
     - the ECO read the union and table paths 0.17 ns better than sign-off, with nominal capacitance and the kit's
       standard-cell Liberty instead of sign-off's
     - serious
     - the ECO times with sign-off's Liberty and capacitance scale (within 1 ps on r4)
     - record x1
   * - C6
     - one mending pass does not converge (trial r5: 3 capacitance pins, 10 slew pins)
     - minor
     - the ECO runs bounded check-and-mend rounds until its checks are clean or a round gains nothing
     - record x1; r6 ``electrical``
   * - C7
     - the planned 32,000 cells left out the ingest queues; synthesis measures 57,785
     - minor
     - the specification's size is the measured synthesis, per unit
     - synthesis of r6
   * - C8
     - mutants 0, 19 and 20 survive the bench
     - minor
     - a bench test for mutant 0; formal port equivalence under the specified resets for 19 and 20
     - bench ``own_backlog``; ``make formal-mutants`` (record x3)
   * - C9
     - ``scan_in[3]`` and ``scan_out[0]`` meet their chain's flop with no buffer (r6): placement buffers only ports
       with loads, and the scan ports get theirs at stitching
     - minor
     - the stitch stage buffers every scan port, and the final stage names each port's net after its port so that
       the netlist joins the buffered scan inputs to their ports
     - r8 ``electrical`` and ``structure``; ``make scan-flush`` on r8
   * - C10
     - a gate at its largest size (``sg13g2_nor3_2``) drove 121 fF with a 1.19 ns edge on r7's worst routed path
       (-0.245 ns), and the routed ECO can neither rebuffer (RSZ-0074, RSZ-0075) nor size it further
     - serious
     - each ECO round sizes up or buffers every driver on a failing path whose edge passes 0.5 ns, and aims its
       repair at 0.08 ns
     - r8 ECO rounds and ``slack``
   * - C11
     - sign-off runs the kit's DRC on one instance, so nothing checked the shapes where two abutted instances meet,
       or which pins touch there
     - minor
     - the seam check runs the kit's main and extra decks on a strip around the seam and lists every shape that
       touches across it
     - ``make seam-check`` on r8 and r10 (record s1)
   * - C12
     - the insertion delay rose from 2.393 ns (r3) to 2.626 ns and idle power from 6.06% to 8.83%, because the
       free-running answer registers joined a trunk tap with the scoreboard's gate copies and raised the balancing
       target by 0.19 ns
     - minor
     - a buffer of their own for the registers at each mixed tap (release 1.1), with the leaf buffers sized and
       balancing aimed at the latest branch less its lead
     - record c2; run r11 (2.280 ns, 0.347 ns of skew, 280 balancing buffers)
   * - C13
     - the formal mutant runs started every register at zero, so a power-up value was never covered; from a free
       power-up state mutant 19 differs in the first ``clk`` cycle, before the asserted reset has passed the
       synchronizers
     - minor
     - every register powers up at a free value shared by both designs; the specification states that no port
       value is defined until the power-up reset has passed both synchronizer stages, and mutant 19 is compared
       from there, with the back units checked through that window
     - ``make formal-mutants``, ``make formal-bad`` (record x3)

Review of the release 1.1 clock plan
------------------------------------

Release 1.1 changed the clock plan: a register buffer at each mixed trunk tap, the leaf buffers of the trees sized
down, and balancing aimed at the latest branch less a lead of 0.15 ns (specification, Clocks). A review that had no
part in the change took the requirements and the changed clocking section first, then the flow scripts. It ran the
tree stage of that plan on release 1.0's stitched database, once as planned and once with no lead, and worked
four cases through it: hold at the fast corner, the share ports against their twins, the SRAM clock pins, and scan
shift. It found the faults below, and no fault in the other cases. Hold paths from a leading branch are seen and
padded by the repair after the tree in both modes, since the flow leaves ``scan_en`` free (464 hold endpoints, 729
hold buffers, against 407 and 678 without the lead). Every SRAM address, data and enable pin is among the data
inputs that the lead rule reads, and an earlier SRAM clock only adds to its input hold. The scan flush runs with
no delays and so does not see the lead.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 29 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - K1
     - the port register search took the last pin of each path to an output as its start, which with propagated
       clocks is the clock port, so no register that drives an output was found; 21 output registers
       (``req_tag``, ``s_axi_rdata``) kept the lead, and each share output register stayed on the latest branch
       only because a share input register shared its gate copy
     - serious
     - port registers and gates are the fan-out of the data inputs and the fan-in of the outputs (709 on release
       1.0's stitched database, against 527)
     - tree stage of run r11 (its log gives the count); r11 ``make row-timing`` and ``make pair-check``
   * - K2
     - a gate branch that keeps its lead also moves its own enable check 0.15 ns earlier, and the rule read only the
       data inputs of the registers; six ingest gate copies fed from ``she_in_valid`` ended the tree stage at
       -0.054 ns, against +0.029 ns or better without the lead
     - serious
     - a gate branch keeps no lead where a port drives its gate, or where its enable lacks the lead and the
       reserve of setup slack with propagated clocks
     - tree stage of run r11; r11 ``slack``
   * - K3
     - the rule took ideal-clock slack as that of a tree aimed at one target, but propagated clocks took a median
       0.176 ns and up to 0.318 ns from it on a balanced tree, and up to 0.424 ns in leading branches, so little of
       the 0.5 ns reserve was left for repair
     - minor
     - the reserve is 0.85 ns, and the derivation counts the 0.32 ns
     - tree stage and ECO rounds of run r11
   * - K4
     - the tree, global-route and ECO stages read the SDC before the tree was balanced or the wires estimated, so
       the register that the port budgets take as reference sat up to 109 ps from the mean at slow when their
       repair ran; hold repair at fast saw input paths 58 ps better than sign-off
     - minor
     - the tree stage reads the SDC after balancing, global route after estimating its wires, and the ECO after
       its first extraction
     - run r11's stages and ``slack``

Review of the release 1.2 change
--------------------------------

Release 1.2 adds ``LAYER_DISABLE`` (interface, Layers out of service; specification, Release 1.2 ECO). A review
that had no part in the change took the requirements and the changed sections of both documents before the patch
was written, and worked the cases through them and through the released collector, scoreboard and unions: a disable
written in the cycle of a close, a layer disabled while an older entry waits, an answer on a disabled port in the
cycle of another entry's timeout, every layer disabled with events back to back, each reset alone with a layer
disabled, scan shift through the new flops, and each set of enabled layers against the latency bound. It found the
faults below, and none in the copy at the close edge, the older entry's answer or ``rst_n`` alone.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 29 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - when an event's last request is loaded straight from its lane (layers 0 and 1 only, or layer 3 after a
       disabled layer 2), its last union read is on that load; under backpressure the next event's first request is
       loaded in the next edge from the union bank that the unions still select, so it carries the earlier event's
       layer 0 mask under its own tag
     - serious
     - the union bank flips once per event after its last union read, and a bank read in the edge after a flip
       waits one edge (a one-edge gap between events, only under backpressure)
     - ``+test=backpressure``, held pairs of events (fails on a copy without the bank wait, 13 of 90 pairs)
   * - L2
     - an answer on a disabled port was recorded once a later layer's request was taken, since the record
       condition tested only the request count, so the status became ``00`` and the counter missed it
     - serious
     - no answer is recorded for a disabled layer; retire, timeout counting and the timeout counter use settled
       (answered or disabled) in place of answered
     - ``+test=answers`` (fails on a copy that records answers on disabled ports)
   * - L3
     - the error bits are not cleared at allocation, so a slot whose earlier event had an ERROR answer reports ``11``
       for a later event's silent layer, with ``LAYER_DISABLE`` at 0
     - serious
     - the entry's error bits are loaded from the disable set at allocation
     - ten of the twelve runs of release 1.2's bench, ``+test=workload`` among them, fail on a copy without the load
       at allocation
   * - L4
     - the collector's waiting count, final union and pair stages follow fixed layer numbers, so with the top layer
       disabled the count never falls and closes stop, and with layer 2 disabled lane 2's mask goes out as layer 3
     - serious
     - the event ends at its highest enabled layer or, with none enabled, at its final union; the first enabled
       layer takes the final union; lanes 2 and 3 load the request register directly
     - ``+test=backpressure``, ``+test=answers`` and the reset runs fail on a copy with the fixed-layer count and on
       one that takes lane 3 from the pair stage
   * - L5
     - the copy rule said that no copy is taken while ``aresetn`` holds the ``aclk`` domain in reset, against the
       ``aresetn`` row, which enables every layer of events closed then
     - minor
     - the disable set is copied at every close and reads 0 during the internal ``aclk`` reset
     - ``+test=reset_aclk`` (fails on a copy that keeps the old set during the internal reset)
   * - L6
     - "exactly as release 1.1 apart from ID" was false at ``0x001C``, which release 1.1 answers with SLVERR
     - minor
     - the interface names the access to ``LAYER_DISABLE`` as the second difference
     - ``+test=tables`` (reset value, read-back, strobes; ``0x001C`` left the unmapped list)
   * - L7
     - the plan did not say how the new flops join the scan chains; appended ``aclk`` flops after ``clk`` flops
       would make a crossing without a lockup latch
     - minor
     - the new flops are scan flops stitched between two flops of their own domain
     - the ECO import stage's chain report, and ``make scan-flush`` on the ECO's final netlist
   * - L8
     - the cell estimates left out two 128-bit inputs of the request register and the spread of the scoreboard
       change over 16 entries
     - minor
     - 700 cells for the collector and 400 for the scoreboard, from syntheses of the two parts
     - the patch's size measured by synthesis and by the import stage (specification, Release 1.2 ECO)
   * - L9
     - an answer on a disabled port of the entry that is timing out held its retire for one edge, which the
       interface allows only with the answer recorded
     - minor
     - a match on a disabled layer holds no retire
     - ``+test=answers`` (fails on a copy with release 1.1's hold condition)
   * - L10
     - the first request at ``c + 24`` meets the latency bound only at four layers; at five or six layers a lane
       behind the pair stages would come later
     - minor
     - the interface limits the statement to the built four layers
     - ``+test=answers`` measures the first request at ``c + 24`` with layer 0 disabled; the silent workload's
       request latency is 30
   * - L11
     - the row for two entries with one tag left out that the older one may already be answered or timed out
     - minor
     - the row is qualified
     - bench test ``empty`` (two entries with one tag after a tag error)

Review of the six-layer plan
----------------------------

Release 2.0 serves six layers (``salina_rb6``). A review that had no part in the six-layer interface and
specification took the requirements and those two documents, and worked cases through them: lane 5's mask against
the north port's register, the 30-cycle bound for every set of enabled layers, six answers and a timeout on one
edge, the core height against three pairs and both bands, the north edge's pins, clock insertion to the farthest
SRAM clock pin, hold at the SRAM pins at the fast corner, the scan chain lengths, and idle and workload power. It
ran a bench of its own on the collector, six unions and the scoreboard: all 64 disable sets, 400 events under
random backpressure, and six answers on a timeout edge, with no mismatch. It found faults M1 to M5 below. S1 and S2
were shown before the review, on the plan as first written.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 29 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - the four-layer bench and model were locked with ``NUM_LAYERS`` = 4, the old ``ID`` and the four-layer top,
       so no six-layer test could pass the lock check
     - serious
     - the bench and the model leave the lock until release 2.0, and are locked again then
     - ``signoff --only lock,design,bench``: lock passes on the six-layer bench (commit ``8c72339``)
   * - S2
     - with layers 0 to 3 disabled, layer 4's mask passed two pair stages, and its request came at edge 30 in the
       plan and at 31 or 32 in the bench, against the bound of 30
     - serious
     - lanes 2 to 5 load the request register straight from their unions whenever the pair stages do not hold
       them (lane 4 when layer 2 or 3 is disabled, lane 5 when layer 3 or 4 is), so every first enabled layer above
       0 is requested at ``c + 24``
     - ``+test=answers``: layer 5 alone and layers 4 and 5 alone enabled, request latency 30 and each event held
       to 30 (the check fails on a copy that delays the first request by one edge)
   * - M1
     - lane 0's final union reaches the request register with +0.050 ns in release 1.1, where part of the register
       sat 140 um into lane 0's channel; a north region that holds the collector's registers forbids that place,
       and the detour costs about 0.16 ns
     - target
     - open: the register stays in the north region while the routed block meets the path; placed (p12g) the
       path from lane 0's geometry registers has +0.052 ns
     - slow-corner setup on ``u_collector.req_mask*`` in the first full pass (not run yet)
   * - M2
     - the SRAM address and data inputs need 0.36 to 0.45 ns of hold at the fast corner with the uncertainty, and
       their data arrives after 0.15 to 0.21 ns, so about 480 pins fail before repair; the plan gave no repair
     - target
     - the hold repair after the tree pads them with delay cells in the pin rows, as in release 1.x; no early SRAM
       clock, which would take the skew towards its limit
     - fast-corner hold at sign-off (``slack``) in the first full pass (not run yet)
   * - M3
     - the 30 um corridors hold about 62 Metal4 tracks each, and the plan routed 666 wires through the east one
       and about 190 through the west one; the lane band holds its cells at about 51%, not 45%
     - minor
     - the specification states that the corridors only keep cell pins off Metal4 beside the column, and that the
       buses run on Metal2 and Metal4 over the strips; the density is corrected
     - global route of the first full pass (r14): no overflow, 32.76% usage, Metal2 57.82%, Metal4 36.74%
   * - M4
     - the plan put the retire registers at the south edge in one section and, with the whole scoreboard, in the
       north region in another, so ``ret_ready`` would cross the die within its 3.2 ns budget
     - serious
     - the north region leaves the retire word, its second word, the entry count and the gates that ``ret_ready``
       reaches free, and the placement stage moves them, with the placer's buffers on ``ret_ready``'s paths, to the
       retire pins; left where global placement put them, half way to the entries, they missed setup by 1.627 ns
       after the tree (r14)
     - the tree stage on a placement with the move (record r14): no ``ret_`` endpoint among the worst, setup
       -0.284 ns on lane 5's products; the first full pass's sign-off (not run yet)
   * - M5
     - the retire word follows the last answer by three edges, not two, and the plan did not say whether
       ``EVENTS_TIMED_OUT`` counts an entry that answers complete on its timeout edge
     - minor
     - the interface gives ``h + 3``, ``r + T + 2`` and ``r + T + 3`` and the counter rule
     - ``+test=answers`` (six answers on an entry's timeout edge)
