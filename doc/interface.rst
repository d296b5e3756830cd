Salina-RB interface
===================

This page gives what is seen at the ports and registers of ``salina_rb6``, the six-layer build of release 2.0,
fully enough to write a testbench from. The block is built with ``NUM_LAYERS`` = 6, so it serves six layers (``l``
from 0 to 5). With ``NUM_LAYERS`` of 4 or 5, ``ID``, ``LAYER_DISABLE``, the answer ports and ``ret_status`` have
``NUM_LAYERS`` layers, requests are taken at ``c + 23`` to ``c + 22 + NUM_LAYERS``, and the ``LAYER_l`` and
``GEOMETRY_l`` addresses of the absent layers answer SLVERR. Every number below is in clock cycles of ``clk`` unless
it names ``aclk``.

Conventions
-----------

All ports are synchronous to ``clk`` except ``s_axi_*``, which are synchronous to ``aclk``. ``aclk`` has half the
frequency of ``clk``, and every rising edge of ``aclk`` coincides with a rising edge of ``clk``.

A transfer on a valid/ready port takes place at a rising edge at which both valid and ready are high. That edge is
the transfer's *handshake edge*. Every valid, ready and data output is driven from a register. A valid output,
once high, stays high with its data unchanged until its handshake edge, except where a reset or a share-output drop
says otherwise below.

Latencies are counted in edges between handshake edges, without backpressure, unless stated.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - port
     - dir
     - meaning
   * - ``clk``
     - in
     - 140 MHz clock of everything but the AXI4-Lite slave
   * - ``aclk``
     - in
     - 70 MHz clock of the AXI4-Lite slave and the configuration registers, divided from the source of ``clk``
   * - ``rst_n``
     - in
     - reset of the ``clk`` domain, active low
   * - ``aresetn``
     - in
     - reset of the ``aclk`` domain, active low
   * - ``clu_valid``, ``clu_ready``
     - in, out
     - cluster input handshake
   * - ``clu_et[11:0]``
     - in
     - transverse energy, unsigned, 0.25 GeV per count; 0 marks an empty word
   * - ``clu_eta[9:0]``
     - in
     - pseudorapidity index, unsigned
   * - ``clu_phi[11:0]``
     - in
     - azimuth within the sector, unsigned, 0 at the west edge and 4095 at the east edge
   * - ``clu_quality[5:0]``
     - in
     - cluster quality, unsigned
   * - ``clu_tag[11:0]``, ``clu_last``
     - in
     - event tag, and the flag of the event's last word
   * - ``ret_valid``, ``ret_ready``
     - out, in
     - retire handshake
   * - ``ret_tag[11:0]``, ``ret_status[11:0]``
     - out
     - tag of the retired event, and two status bits per layer (layer ``l`` at ``[2l+1:2l]``)
   * - ``req_valid``, ``req_ready``
     - out, in
     - request handshake
   * - ``req_tag[11:0]``, ``req_layer[2:0]``, ``req_mask[127:0]``
     - out
     - event tag, layer (0 to 5), and module mask (bit ``16*row + column``)
   * - ``ans_valid[5:0]``, ``ans_ready[5:0]``
     - in, out
     - answer handshakes, one port per layer (bit ``l`` for layer ``l``)
   * - ``ans_tag[71:0]``, ``ans_error[5:0]``
     - in
     - tag of the answered event (layer ``l`` at ``[12l+11:12l]``), and ERROR (1) or OKAY (0)
   * - ``shw_out_valid``, ``shw_out_ready``, ``shw_out_data[53:0]``
     - out, in, out
     - share words to the west neighbour
   * - ``shw_in_valid``, ``shw_in_ready``, ``shw_in_data[53:0]``
     - in, out, in
     - share words from the west neighbour
   * - ``she_out_*``, ``she_in_*``
     - as west
     - share words to and from the east neighbour
   * - ``s_axi_*``
     - 
     - AXI4-Lite slave, 16-bit byte address, 32-bit data, no ``prot`` signals
   * - ``test_mode``, ``scan_en``
     - in
     - test mode and scan shift enable, both low in functional operation
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - scan chains; ``scan_out`` is low until scan is stitched in the layout

Cluster input
-------------

A word with ``clu_et`` of 0 is an empty word. It is never sorted or shared. An empty word with ``clu_last`` closes the
event like any other last word, so a sector with no cluster in an event sends one empty last word. Every sector
sends exactly one last word for each event, and tags follow each other modulo 4096 from one event to the next.

A non-empty word is *kept* when ``clu_et >= ET_MIN`` and ``clu_quality >= QUALITY_MIN``. Otherwise it is *cut* and
counted. A kept word is a seed candidate of its own sector. A kept word is also *forwarded west* when
``clu_phi < WEST_WINDOW`` and *forwarded east* when ``4095 - clu_phi < EAST_WINDOW``.

``clu_ready`` is high whenever the input stage can take a word. With no backpressure downstream it stays high, so
the block takes one word a cycle.

Share words
-----------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - ``[11:0]``
     - E_T
   * - ``[21:12]``
     - eta
   * - ``[33:22]``
     - phi, in the sender's frame
   * - ``[39:34]``
     - quality
   * - ``[51:40]``
     - tag
   * - ``[52]``
     - last
   * - ``[53]``
     - end: the word carries no cluster, and the cluster fields are 0

For each side that is enabled (``CONTROL``), the sender puts out every kept cluster that it forwards to that side,
in input order, with ``last`` set on the event's last own word. If the event's last own word is not forwarded to a
side (cut, empty, or outside that side's window), the sender puts out an end word with ``last`` and ``end`` set and
the event's tag. So each enabled side gets exactly one word with ``last`` set per event.

A word of an own cluster taken on ``clu_*`` at edge 0 has its share handshake at edge 3 at the earliest; its share
output is valid after edge 2.

**Share output drop.** A word loaded into a share output at edge ``L`` and not taken by edge
``L + SHARE_TIMEOUT + 1`` is dropped at that edge, together with every later word of the same event up to and
including the word with ``last``. A side that is disabled drops the word that it holds, and the word waiting behind
it if there is one, one ``clk`` cycle after the ``CONTROL`` update, and produces no more words. A side enabled in the
middle of an event gets the words of that event that leave the classification stage from one ``clk`` cycle after
the update, and its last or end word. Every dropped word is counted (``SHARE_OUT_DROP_W``, ``SHARE_OUT_DROP_E``).
Dropping ends after the event's last word, so the next event tries the side again.

**Share input.** A word taken on ``shw_in_*`` comes from the west neighbour, and its phi is used as ``phi - 4096``.
A word taken on ``she_in_*`` comes from the east neighbour, and its phi is used as ``phi + 4096``. The receiver
applies no cut to a shared cluster. Each share input holds at most 32 words, its input register included, and its
ready is high while it has room for another. A word leaves the queue when the sorter takes it, except a word taken
before the first own word after a reset, which stays until the edge after that own word is taken (see Events and the
open tag). While a side is disabled, each word that reaches the head of its queue is dropped and counted as stale,
words queued before the disable included, and the ready still follows the room.

Events and the open tag
-----------------------

The sorter collects one event at a time, the *open event*. When an event closes, the next tag (plus one, modulo
4096) opens at once, and the candidate slots take words of the next event at the close edge itself, so share words
of the next event are inserted as soon as they arrive.

After ``rst_n`` and after power-up no event is open. The first word taken then opens its tag. An own word opens it
if one is taken at that edge, and the share heads wait for that cycle. Otherwise the enabled west head opens it, or
else the enabled east head, and the other share head is taken at the same edge only if it has the same tag. A share
head that is not taken waits. The first own word after ``rst_n`` reaches the sorter whether it is empty, cut or
kept.

An event that share words opened is inserted into while this sector's own word is still on its way, so the first
event after a reset meets the latency bound given under Requests like any other. Until its first own word is taken,
only heads of the open tag up to each side's end are taken, every other head waits, and so does the head of a side
that has been disabled after it gave words to the event. The share words taken stay in their queues and count
against the 32 words. When the first own word has the open tag, the queues free them at the edge after the one at
which it is taken. When it has another tag, the event restarts with the own word's tag, and the entries drop the
share clusters. If the share words' tag is ahead of the own word's tag (``1 <= d <= 2048`` counted from the own
word's tag), each queue that gave words to the event presents them again from the first one taken, from the third
edge after the own word's edge, and they wait for their event. The other queue's head is judged from the next edge
on, as at any other edge. Otherwise they belong to an older event, and the queues free them without counting them as
stale, apart from a head taken at the own word's edge, which is counted as stale.

The word at the head of each share input queue is handled as follows, with ``d = (word tag - open tag) mod 4096``:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - action
   * - no event open
     - opens its tag as given above, or waits. A word taken is inserted (a cluster word) and counts as the side's
       end (a word with ``last``).
   * - share words alone have opened the event
     - a word with ``d = 0`` before the side's end is handled as in the rows below, and every other word waits
   * - ``d = 0``, cluster word
     - inserted into the open event (no more than one word a side a cycle)
   * - ``d = 0``, with ``last``
     - the side's end is seen for the open event; a cluster word with ``last`` is also inserted
   * - ``d = 0`` after the side's end was seen
     - dropped and counted as stale
   * - ``1 <= d <= 2048``
     - the word waits for its event
   * - ``2049 <= d <= 4095`` (behind)
     - dropped and counted as stale (``SHARE_STALE_W``, ``SHARE_STALE_E``)

An own word whose tag does not follow from the previous own word is a tag error, and it is counted
(``TAG_ERRORS``). The first own word after ``rst_n`` is none. When an own word (a kept word, a last word, or the first
own word after ``rst_n``) reaches the sorter with a tag other than the open tag, the open tag becomes that word's
tag, and the ends seen so far no longer count. Share clusters already inserted stay in the event, except in an
event that share words alone have opened, which restarts as given above.

At an edge at which the open tag changes, the heads are judged by the open tag held before that edge. At a close
edge the heads and the own words are judged by the next tag instead, and the ends seen for the closed event no
longer count. The table then applies with ``d`` counted from the next tag, so heads of the next event are inserted
and heads behind it are dropped as stale. Own words of the next event are taken too, never past a last word. An own
word taken at the close edge whose tag is not the next tag makes its tag the open tag, as a tag change does at any
other edge.

**Close.** The open event closes at the first edge at which all of the following hold:

- the event's last own word has been taken by the sorter (at that edge or before);
- for each enabled side, the side's end has been seen (at that edge or before), or ``SHARE_TIMEOUT`` cycles have
  passed since the edge at which the last own word was taken, in which case the side's timeout is counted
  (``SHARE_TIMEOUT_W``, ``SHARE_TIMEOUT_E``);
- at least 20 cycles have passed since the previous close;
- two edges earlier, fewer than two closed events were waiting for their requests to be taken;
- two edges earlier, the scoreboard had a free entry (at most 16 events between close and retire).

A close held by either of the last two conditions therefore comes two edges after the request or retire handshake
that ends the wait, or later.

Share clusters of the open tag that arrive after a side has timed out are still inserted until the close.

Seeds and roads
---------------

The sorter keeps the 16 highest clusters of the open event, own and shared, in a fixed total order: higher E_T
first; for equal E_T, own before west before east; for equal E_T and source, the earlier arrival first. Clusters
beyond the 16th are lost. The kept clusters are the event's *seeds*, and a road is computed for every seed in every
layer.

Each seed carries E_T, eta and a 14-bit signed phi in this sector's frame (own phi as is, west phi minus 4096, east
phi plus 4096). For layer ``l`` with constants ``PHI_SCALE``, ``Z_SCALE`` and ``Z_HALF`` (``LAYER_l``), and table
words ``bend = BEND[et >> 4]`` (unsigned 16 bits) and ``cot = COT[eta >> 2]`` (signed 16 bits):

.. code-block:: text

   hw      = (bend * PHI_SCALE) >> 8                  16 bits, unsigned, truncated
   phi_lo  = phi - hw            phi_hi = phi + hw     signed
   zc      = floor(cot * Z_SCALE / 256) + 2048         signed, product truncated towards minus infinity
   zw      = Z_HALF * 8
   z_lo    = zc - zw             z_hi   = zc + zw      signed

The road is empty when ``phi_hi < 0``, ``phi_lo > 4095``, ``z_hi < 0`` or ``z_lo > 4095``. Otherwise each edge
saturates to the sector: ``plo = max(phi_lo, 0)``, ``phi_hi' = min(phi_hi, 4095)`` and the same for z.

The geometry word is read at the bin of the road's centre, address ``16 * (zcs >> 8) + (phis >> 8)``, where
``phis = clamp(phi, 0, 4095)`` and ``zcs = clamp(zc, 0, 4095)``. Its fields:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - ``[3:0]``
     - ``COL_BASE``, module column at the bin
   * - ``[6:4]``
     - ``ROW_BASE``, module row at the bin
   * - ``[7]``
     - unused
   * - ``[19:8]``
     - ``PHI_EDGE_LO``, phi of the lower edge of column ``COL_BASE``
   * - ``[31:20]``
     - ``PHI_EDGE_HI``, phi of the lower edge of column ``COL_BASE + 1``
   * - ``[43:32]``
     - ``Z_EDGE_LO``, z of the lower edge of row ``ROW_BASE``
   * - ``[55:44]``
     - ``Z_EDGE_HI``, z of the lower edge of row ``ROW_BASE + 1``
   * - ``[63:56]``
     - unused, stored and read back

Beyond the two edges of the word, columns are taken as 256 phi counts wide and rows as 512 z counts high:

.. code-block:: text

   col_lo = plo  >= PHI_EDGE_LO ? COL_BASE : COL_BASE - 1 - ((PHI_EDGE_LO - plo - 1) >> 8)    at least 0
   col_hi = phi_hi' <  PHI_EDGE_HI ? COL_BASE : COL_BASE + 1 + ((phi_hi' - PHI_EDGE_HI) >> 8)  at most 15
   row_lo = zlo  >= Z_EDGE_LO ? ROW_BASE : ROW_BASE - 1 - ((Z_EDGE_LO - zlo - 1) >> 9)         at least 0
   row_hi = z_hi' <  Z_EDGE_HI ? ROW_BASE : ROW_BASE + 1 + ((z_hi' - Z_EDGE_HI) >> 9)          at most 7

The shifts are of non-negative numbers. The road sets mask bit ``16 * row + column`` for every column from
``col_lo`` to ``col_hi`` and every row from ``row_lo`` to ``row_hi``; with ``col_lo > col_hi`` or
``row_lo > row_hi`` it sets none. A layer's mask for the event is the OR over the roads of all its seeds. An event
with no seed has all-zero masks.

Requests
--------

Each closed event gives one request for each of its enabled layers (all six while ``LAYER_DISABLE`` is 0, see
*Layers out of service* below), in ascending layer order, each with the event's tag. Requests of one event
are never interleaved with another event's. Events leave in close order.

For an event whose close edge is ``c``, the layer 0 request is taken at ``c + 23`` when ``req_ready`` is high, and
the other enabled layers follow on consecutive edges, so with every layer enabled layers 0 to 5 are taken at
``c + 23`` to ``c + 28``. With layer 0 disabled, the first enabled layer's request is taken at ``c + 24``, whichever
layer from 1 to 5 it is, and the other enabled layers follow on consecutive edges.

A request is loaded into the request output register either straight from its layer's union or through the
collector's pair stages, as follows. Either way the timing at the port is the same.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - layer
     - loaded straight from its union
   * - 0, 1
     - always
   * - 2
     - when layer 1 is disabled
   * - 3
     - when layer 2 is disabled
   * - 4
     - when layer 2 or layer 3 is disabled
   * - 5
     - when layer 3 or layer 4 is disabled

A layer from 2 to 5 that is not loaded straight comes through the pair stages.

Under backpressure, when requests of successive events are waiting, the next event's first request can come one
edge later than back to back in two cases: when that event has layer 0 disabled, and when the previous event's
last request was loaded straight from its lane, so that the unions change their read bank before they are read
again.

Measured from edge 0 of the latency bound (the latest of this sector's last own word and, for each enabled
neighbour, its last word at its own input), the first request of an event is taken at edge 29 or earlier when the
bench models each share path at four edges, and at edge 26 when no side is enabled. With layer 0 disabled each of
these is one edge later (30 and 27), whichever layer comes first, which still meets the bound of 30 edges.

Answers and retire
------------------

``ans_ready`` is high from the third edge after ``rst_n`` rises, so answers are always taken. The scoreboard holds
one entry per closed event, from its close until its retire word is taken. The answer taken on port ``l`` is
*recorded* when an entry with the answer's tag has had its layer ``l`` request taken at or before the answer's
handshake edge, has no answer yet for layer ``l``, and has not timed out. Otherwise it is dropped and counted
(``ANSWERS_UNMATCHED``). Two answers for one entry on different ports in one cycle are both recorded. Where two
entries can record an answer (only after a tag error), the older one records it.

An entry times out ``ANSWER_TIMEOUT`` cycles after the handshake edge ``r`` of its last request. Entries compare
against the current value, so a new one applies to entries already waiting. An answer taken at an edge up to and
including ``r + ANSWER_TIMEOUT`` is recorded; one taken later is dropped and counted.

Entries retire in close order. The oldest entry retires once every enabled layer is answered, or once it has
timed out. Its retire word carries the tag and two status bits for each of the six layers, layer ``l`` at
``ret_status[2l+1:2l]``:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - code
     - layer status
   * - ``00``
     - OKAY answer recorded
   * - ``01``
     - ERROR answer recorded
   * - ``10``
     - no answer recorded before the timeout
   * - ``11``
     - not requested, since the layer was in the event's disable set

The status is taken when the retire word is loaded. The scoreboard registers each answer, matches it on the next
edge and records it on the edge after, so the retire word is loaded at the edges below. Each assumes that the
entry is then the oldest and that the retire output has room (it holds the word on ``ret_*`` and one word behind
it). The retire handshake comes one edge after the load at the earliest.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - case
     - retire word loaded at
   * - every enabled layer answered, the last answer taken at edge ``h``
     - ``h + 3``
   * - timeout, no answer with the entry's tag taken at ``r + ANSWER_TIMEOUT`` on an enabled layer's port
     - ``r + ANSWER_TIMEOUT + 2``
   * - timeout, an answer with the entry's tag taken at ``r + ANSWER_TIMEOUT`` on an enabled layer's port
     - ``r + ANSWER_TIMEOUT + 3``, after that answer is recorded or dropped

The timeout rows apply only to an entry that is not complete.

``EVENTS_TIMED_OUT`` counts every entry that retires with at least one layer at status ``10``. An entry that
reaches its timeout but is completed by answers taken at ``r + ANSWER_TIMEOUT`` retires with every enabled layer
answered and is not counted.

Layers out of service
---------------------

A layer whose readout is out of service can be disabled in ``LAYER_DISABLE``, so that no event waits
``ANSWER_TIMEOUT`` cycles for it. With the register at its reset value of 0 every layer is in service. Release 1.2
introduced the register, with the behaviour given here.

Each event takes its *disable set* from ``LAYER_DISABLE`` at its close edge, as the lanes take ``LAYER_l``. For an
event closed with layer ``l`` in its disable set:

- no request is sent for layer ``l``; the requests of the enabled layers keep ascending order on consecutive edges
  (see Requests above for the first one);
- the scoreboard entry starts with layer ``l`` settled, and the retire word gives layer ``l`` the status ``11``;
- an answer taken on port ``l`` with the event's tag is dropped and counted in ``ANSWERS_UNMATCHED``, since no
  layer ``l`` request of that entry was taken, and it never delays the entry's retire;
- the entry times out ``ANSWER_TIMEOUT`` cycles after the handshake edge of its last request, which is the request
  of its highest enabled layer.

An event with every layer disabled sends no request and never times out. Its entry retires in close order: when it
is the oldest entry and the retire output is free, its retire word is valid after edge ``c + 2``, with ``11`` for
every layer. The request collector ends such an event at the edge at which it would load the event's first
request, once the unions are final and the request output is free, and until then it counts among the closed
events that wait for their requests. Events with every layer disabled can follow each other at the full rate of one
close every 20 cycles.

The masks of a disabled layer are still computed and dropped, so tables and ``LAYER_l`` keep their meaning. Each
event keeps its own disable set from close to retire, whatever is written to ``LAYER_DISABLE`` in between.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - case
     - outcome
   * - ``LAYER_DISABLE`` updated at the close edge of an event
     - the event uses the value held before that edge; the update applies from the next event
   * - ``LAYER_DISABLE`` updated between two closes
     - applies to every event closed after the update edge
   * - layer ``l`` disabled while an older entry waits for its layer ``l`` answer
     - the older entry keeps layer ``l`` enabled; its answer is recorded, or the entry times out, as for any enabled
       layer
   * - layer ``l`` enabled again while an entry with ``l`` disabled waits
     - that entry keeps layer ``l`` disabled, and an answer on port ``l`` with its tag is dropped and counted
   * - an answer on a disabled port at edge ``r + ANSWER_TIMEOUT`` or ``r + ANSWER_TIMEOUT + 1`` of another entry
       (the last edge at which that entry records an answer, and the first at which it does not)
     - the answer is dropped and counted; the other entry records its own answers and retires by timeout as it
       would without this answer
   * - an answer on port ``l`` whose tag matches an entry with ``l`` disabled and another entry whose layer ``l``
       request was taken (only after a tag error)
     - recorded in the entry whose request was taken, if that entry has no layer ``l`` answer yet and has not timed
       out; otherwise dropped and counted
   * - an answer on an enabled port of an event with another layer disabled
     - recorded as on any enabled port; the retire word follows the last enabled layer's answer
   * - ``aresetn`` alone
     - ``LAYER_DISABLE`` returns to 0, so events closed while the internal ``aclk`` reset is asserted and after it
       have every layer enabled; events closed before keep their disable sets. A close between the fall of
       ``aresetn`` and the assertion of the internal reset still takes the old value
   * - ``rst_n`` alone
     - the waiting events and entries are cleared (see Resets); ``LAYER_DISABLE`` keeps its value and applies to
       the first event closed after the reset
   * - a read or write of ``LAYER_DISABLE``
     - bits ``[5:0]`` read back as written, the bits above read 0, and ``wstrb[0]`` selects the write

Throughput
----------

The input takes one word a cycle. Events close at least 20 cycles apart, so an event of N clusters takes max(N, 20)
cycles when its neighbours' events are no larger. The figure that the requirements set, one event every
max(N, 22) cycles, therefore holds with margin. It holds with any set of layers disabled, since a disabled layer's
readout is never waited for.

AXI4-Lite slave
---------------

The slave takes a write address and its data in either order and answers one write at a time; reads are answered
one at a time. A write and a read may be in progress together. Table accesses are taken in the order in which they
are complete, the write first when a read and a write complete at the same edge. ``wstrb`` applies to registers.
A table write ignores ``wstrb`` and writes the whole word. Address bits ``[1:0]`` are ignored (an access to
``0x0005`` reaches ``CONTROL``). Responses are OKAY, or SLVERR where stated.

.. list-table::
   :header-rows: 1
   :widths: 14 22 8 56

   * - address
     - name
     - access
     - content (reset value)
   * - ``0x0000``
     - ``ID``
     - RO
     - ``0x5242_0300 + NUM_LAYERS``, so ``0x5242_0306``, from release 2.0 (``0x5242_0200 + NUM_LAYERS`` in release
       1.2, ``0x5242_0100 + NUM_LAYERS`` in releases 1.0 and 1.1)
   * - ``0x0004``
     - ``CONTROL``
     - RW
     - ``[0]`` west side enabled, ``[1]`` east side enabled (0)
   * - ``0x0008``
     - ``CUTS``
     - RW
     - ``[11:0]`` ``ET_MIN`` (1), ``[21:16]`` ``QUALITY_MIN`` (0)
   * - ``0x000C``
     - ``SHARE_WINDOW``
     - RW
     - ``[10:0]`` ``WEST_WINDOW`` (0), ``[26:16]`` ``EAST_WINDOW`` (0)
   * - ``0x0010``
     - ``SHARE_TIMEOUT``
     - RW
     - ``[5:0]`` cycles (48)
   * - ``0x0014``
     - ``ANSWER_TIMEOUT``
     - RW
     - ``[15:0]`` cycles (1024)
   * - ``0x0018``
     - ``STATUS``
     - RO
     - ``[0]`` ``clk`` domain in reset, ``[1]`` an event is open
   * - ``0x001C``
     - ``LAYER_DISABLE``
     - RW
     - ``[5:0]``, bit ``l`` takes layer ``l`` out of service (0)
   * - ``0x0020 + 4l``, ``l`` from 0 to 5
     - ``LAYER_l``
     - RW
     - ``[7:0]`` ``PHI_SCALE``, ``[15:8]`` ``Z_SCALE``, ``[23:16]`` ``Z_HALF`` (0)
   * - ``0x0040``
     - ``CLUSTERS_IN``
     - RO
     - words taken on ``clu_*``
   * - ``0x0044``
     - ``CLUSTERS_CUT``
     - RO
     - non-empty words cut
   * - ``0x0048``
     - ``EVENTS_CLOSED``
     - RO
     - closes
   * - ``0x004C``, ``0x0050``
     - ``SHARE_OUT_DROP_W``, ``_E``
     - RO
     - words dropped at the share outputs
   * - ``0x0054``, ``0x0058``
     - ``SHARE_STALE_W``, ``_E``
     - RO
     - words dropped at the share inputs
   * - ``0x005C``, ``0x0060``
     - ``SHARE_TIMEOUT_W``, ``_E``
     - RO
     - closes without that side's end
   * - ``0x0064``
     - ``ANSWERS_UNMATCHED``
     - RO
     - answers dropped
   * - ``0x0068``
     - ``EVENTS_TIMED_OUT``
     - RO
     - entries retired with a layer at status ``10``
   * - ``0x006C``
     - ``TAG_ERRORS``
     - RO
     - own words with an unexpected tag
   * - ``0x1000 + 4w``
     - ``BEND[w]``
     - RW
     - bend table, ``w`` from 0 to 255, data ``[15:0]``
   * - ``0x1400 + 4w``
     - ``COT[w]``
     - RW
     - cot-theta table, data ``[15:0]`` two's complement
   * - ``0x2000 + 0x800 l + 8w``, ``l`` from 0 to 5
     - ``GEOMETRY_l[w]`` low
     - RW
     - bits ``[31:0]`` of word ``w`` of layer ``l``
   * - ``0x2004 + 0x800 l + 8w``
     - ``GEOMETRY_l[w]`` high
     - RW
     - bits ``[63:32]``

Counters are 32 bits, wrap, and are cleared by ``rst_n`` alone. Other addresses answer SLVERR, and a write there
changes nothing. Among them are ``0x0038`` and ``0x003C`` above the six ``LAYER_l`` registers, and ``0x5000`` and
above, past the six geometry tables. Table words read back as written, with zeros above the word.

A write to a geometry low half is staged and answered without touching the SRAM. A write to a high half writes the
whole 64-bit word at once, with the staged low half (one staging register for all layers, so write the low half
first). A read of either half reads the SRAM.

**Tables against the pipeline.** A table access waits for a cycle in which the pipeline does not read that SRAM.
The pipeline reads for at most 16 consecutive cycles in any 20, so an access waits at most 16 cycles. From the
handshake that completes a table access to its response, at most 12 ``aclk`` cycles pass. The table port takes one
access at a time, so a read that waits behind a table write of the other channel (or the reverse) takes at
most 24. An access that ``rst_n`` cuts is answered SLVERR by the second ``aclk`` edge after the internal ``clk``
reset asserts, which can be one ``aclk`` cycle past these bounds. Reads and writes of a table while events stream
are allowed. A word written while an event streams is used by that event's roads if it is written before the seed that
reads it, and otherwise by the next event; change tables between events for a defined result.

**Constants at an event boundary.** A register write takes effect at the ``aclk`` edge at which ``bvalid`` rises,
which is its register update. The lanes copy their ``LAYER_l`` constants at each close edge, taking the value
that the register holds just before that edge, so a write whose register update is at a close edge applies from the
next event. An event uses the values that ``CUTS`` and ``SHARE_WINDOW`` held after edge ``f - 2``, where ``f`` is
the edge at which the ingest classifies its first word. That is one edge after the word's handshake, or later while
the word ahead of it waits in the classification stage for room in the own FIFO or a share output. Neither the
lanes nor the ingest take a copy while ``aresetn`` holds the ``aclk`` domain in reset. The collector and the
scoreboard copy ``LAYER_DISABLE`` at each close edge as the lanes copy ``LAYER_l``, but also while the ``aclk``
domain is in reset, when the register reads 0. ``CONTROL``, ``SHARE_TIMEOUT`` and ``ANSWER_TIMEOUT`` act one ``clk``
cycle after their register update, because the sorter, the share outputs and the scoreboard compare against
registered copies.

Resets
------

Both resets are taken into their domains through a two-stage synchronizer, and the internal reset asserts and
releases on a rising edge of its own clock. The clock must run while a reset is held. In ``test_mode`` the
synchronizers are bypassed.

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - reset
     - minimum length
     - what it does alone
   * - ``rst_n``
     - 8 ``clk`` cycles
     - Clears the ``clk`` domain: ingest, queues, sorter, seed buffer, lanes and their constant copies, unions,
       collector, scoreboard and counters. The tables keep their contents. A table word that was never written
       holds no defined value after power-up, so software must write every word that a road can reach. All valid and ready outputs of the
       ``clk`` ports are low from the second edge after ``rst_n`` falls through the second edge after it rises.
       A table access in progress is answered with SLVERR, and a table access started while the ``clk`` domain is
       in reset is answered with SLVERR at once. A geometry low-half write touches no SRAM, so it is answered OKAY
       and staged then too. A table write that the reset clears before its SRAM cycle leaves the word unchanged.
       Register accesses go on normally. The AXI4-Lite slave sees the
       internal ``clk`` reset through one ``aclk`` register, so ``STATUS[0]`` and the SLVERR answers follow its
       assertion and release one ``aclk`` edge later.
   * - ``aresetn``
     - 4 ``aclk`` cycles
     - Clears the AXI4-Lite slave and the configuration registers to their reset values, so both sides are
       disabled and every layer is in service. A table access in progress is cancelled in both domains; the SRAM access, if it had started,
       completes. The ``clk`` domain keeps its constant copies and goes on processing events.

The minimum lengths cover the two synchronizer stages, one edge to reach every register, and a whole cycle of the
other clock so that the other domain sees the reset.

Test mode
---------

With ``test_mode`` high the SRAMs are never enabled, the reset synchronizers are bypassed, and ``scan_en`` opens
every clock gate. In shift mode both clock ports carry one tester clock and eight chains run from ``scan_in[i]`` to
``scan_out[i]``. Their lengths are within one flop of each other, which for the 12,808 flops of the first
six-layer synthesis is 1,601 flops a chain.
