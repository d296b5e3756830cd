Surviving mutants 0, 19 and 20
==============================

The mutant check of sign-off run r4 (``build/signoff/full_r4/mutants``) left three mutants that no bench run
caught. Mutant 0 is answered with a new bench run. Mutants 19 and 20 change no port within the specified reset
lengths, so each gets a formal equivalence run of the design against a patched copy. The RTL is unchanged.

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - mutant
     - change
     - answer
   * - 0
     - ``rb_own_fifo.sv:81``, ``u_ingest.u_own_fifo.storage[723]`` inverted (entry 15, bit 3 of the own word)
     - bench run ``+test=own_backlog``
   * - 19
     - ``rb_table_bridge.sv:35``, ``u_table_bridge.table_request`` is never reset
     - ``make formal-mutants``, table port and table back checks
   * - 20
     - ``rb_sram_256x16.sv:18``, ``write`` stuck at 0 in ``~write`` of ``u_table_front.u_cot_ram`` (``A_REN`` high
       during writes)
     - ``make formal-mutants``, table path

Mutant 0: own FIFO entry 15
---------------------------

Bit 3 of an own word is E_T bit 3. The bend table is indexed by E_T bits 11 to 4, so the bit only decides the
rank of a cluster in the sorter, and a flip changes an output only when it moves a cluster across the sixteenth
place and that cluster's road sets a module that no other kept road sets. The inverted bit is also seen only when
the word is read from storage. A word that arrives while the FIFO is empty passes the bypass and is never read
back. The existing runs fill the FIFO behind late closes (``share_timeout``, ``workload``), but their E_T values
are spread from 1 to 1,023 with random positions, so no event had two clusters a bit-3 step apart at its
sixteenth place in entry 15.

The run ``own_backlog`` (run 12 of the testbench) builds that case four times. After reset the write index is at
entry 0. An event of 15 clusters is sent with both neighbours' end words 30 cycles late, so it cannot close, and
the next event of 17 clusters waits in entries 15 to 31. Its first two words are the contenders, E_T 264 and 260
in rounds 0 and 2 and 260 and 264 in rounds 1 and 3, at phi 640 (column 2) and phi 3,200 (column 12). The other
15 clusters have E_T 500 to 900 at phi 1,800 to 2,300, so the contender ranked 17th is dropped and its column
stays clear. Each round pushes 32 words and drains. Data with bit 3 at both values therefore passes through entry
15 and through entry 16.

.. list-table::
   :header-rows: 1
   :widths: 40 35 25

   * - run
     - result
     - time
   * - ``tb/run_bench.sh`` on the RTL, all 12 runs
     - all pass; ``own_backlog`` 8 events, 32 requests checked, 0 mismatches
     - 7.1 s of simulation, 0.3 s for ``own_backlog``
   * - ``own_backlog`` on r4's mutant build (``mutated.v``), no mutant
     - BENCH PASS
     - 0.3 s
   * - ``own_backlog`` on r4's mutant build, ``+signoff_mutant=0``
     - BENCH FAIL, 16 mask mismatches, 4 layers of each of the 4 ranked events
     - 0.3 s

A mismatch from the mutant run::

    MISMATCH cycle 18380: event tag 101 (backlog rank) layer 0 mask expected 00000000000003c403c4000000000000
    got 00000000000013c013c0000000000000 (1 outcomes allowed)

The run is listed in the bench's plusargs in ``design.json`` (``+test=own_backlog``, the twelfth run). The sign-off
mutant check of a local CI run (``make test`` at commit ``e2f467d``, ``build/signoff/bench``) then drew the same
mutants and caught mutant 0; 19 and 20 still show as survivors there, since that check does not read the formal runs.

Mutants 19 and 20: port equivalence
-----------------------------------

Both mutants act inside the table path: the reset synchronizers, the AXI4-Lite slave, the bridge, the table front
end, and the four lanes with their geometry lookups. Mutant 20 is decided on the whole table path. Mutant 19 only
changes the bridge, so it is decided on a smaller cut, the table port, together with a check of the units that
read the port.

The table path
~~~~~~~~~~~~~~

``tests/formal/rb_table_path.sv`` wires these units exactly as the top does. Every other signal that they exchange
with the block becomes a port. The seed stream, ``event_close``, the counters and ``status_event_open`` are free
inputs, which covers every value the rest of the block can give. The outputs are the AXI4-Lite outputs, the
configuration registers that leave the slave, the internal resets, and each lane's road to its union. If this unit
is port-equivalent to its mutated copy, the block is, because the rest of the block sees nothing else of it.

``tests/formal/run.sh`` copies the units, applies ``tests/formal/mutants/NAME.patch`` to one copy, and builds a
miter (``tests/formal/table_path_miter.sv``) that SBY proves with ABC (``&scl``, ``&lcorr``, ``&scorr``, then
``pdr``), an unbounded proof. The miter works as follows:

- One proof step is half a ``clk`` cycle. ``clk`` toggles every step and ``aclk`` rises with every other ``clk``
  edge, as at the pins. Clock gates keep their latch (``tests/formal/formal_cells.sv``) and ``clk2fflogic``
  models every flop on its own clock.
- ``rst_n`` and ``aresetn`` come from free requests through a counter that holds each low for 16 steps at least
  (8 ``clk`` cycles and 4 ``aclk`` cycles, the minimum lengths of the specification's reset section), and both
  are asserted at power-up. ``test_mode`` and ``scan_en`` are low.
- In the runs of this section every register starts at zero in both designs (now ``INIT=zero``), except the
  registers listed in ``tests/formal/mutants/NAME.free``, which start at any value in the mutated copy. The
  section "Power-up state" repeats the runs from a free power-up state. Unknown constants are read as zero in
  both.
- An SRAM macro is reduced to its output register. One free value per macro and step stands for the stored word
  and serves both designs, and the miter asserts that both designs give each macro the same clock, enable, write,
  address and written bits, and the same read enable on a read. A write with ``A_REN`` high passes the written
  bits to ``A_DOUT``, as the kit's behavioural model does. This is the only behaviour that mutant 20 changes.
- The outputs are compared in every step. A road's mask and its first and final flags are compared only with
  its ``road_valid``, because the union clocks its banks only then and the collector takes the union's final mask
  only with ``road_valid`` and ``road_final``. An unkept slot carries the last table word read, so its window can
  follow the written word in mutant 20 while no module is set.

Mutant 20 changes only the cot-theta SRAM's output after a table write, and a kept seed always reads the SRAM again
before its slot is formed. On this miter, mutant 19 was still undecided after 3,041 s, with the read channel, the
four road comparisons and the four geometry SRAMs' pins open.

The table port and the back units
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table port (``tests/formal/rb_table_port.sv``) contains the two reset synchronizers, the ``clk_in_reset``
register, the AXI4-Lite slave and the bridge, wired as the top does. Its outputs are the AXI4-Lite outputs, the
internal resets, every configuration register and the table port (``table_request``, ``table_target``,
``table_write``, ``table_index`` and ``table_wdata``). ``table_done`` and ``table_rdata`` are free inputs shared by
both copies. The back units (``tests/formal/rb_table_back.sv``) are the table front end and the four geometry
lookups, chained as in the top, with the lanes' lookup signals and the seed stream as free inputs.

The argument rests on two checks. The back units read ``table_request`` only together with ``rst_clk_n`` and hold
``table_done`` low while ``rst_clk_n`` is low, so a request that differs only during a ``clk`` reset leaves their
state and outputs unchanged. Given such answers, the mutated table port gives the same outputs as the unmutated one
in every step, with ``table_request`` compared only while ``rst_clk_n`` is high, so the back units and the rest of
the block see the same inputs in both designs.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - check
     - stimulus
     - assertions
   * - table back (``CUT=table_back``, ``tests/formal/table_back_miter.sv``)
     - two copies of the same back units with the same inputs, except that the second copy's ``table_request`` is
       free while ``rst_clk_n`` is low, and ``rst_clk_n`` is free in every step
     - ``table_done``, ``table_rdata``, the slot broadcast and the four road masks equal in every step, the SRAM
       pin comparison of the table path, and ``table_done`` low while ``rst_clk_n`` is low
   * - table port (``CUT=table_port``, ``tests/formal/table_port_miter.sv``)
     - clocks and resets as in the table path, with ``table_done`` assumed low while ``rst_clk_n`` is low
     - every output equal in every step, ``table_request`` only while ``rst_clk_n`` is high

Mutant 19 removes the reset of ``table_request``, so its power-up value is not known. ``tests/formal/mutants/19.free``
lists the register, and the prepared model of the table port run contains exactly one ``$anyinit`` cell for it.

The mutant clears ``table_request`` within the specified reset because the slave sees the internal ``clk`` reset
one ``aclk`` edge later and drops its request on the next, and the bridge's clock stays open while
``table_request`` is high. With ``rst_n`` held for 2 ``clk`` cycles this fails: ``rst_clk_n`` rises while the slave
still holds its request, and the mutant presents ``table_request`` one cycle earlier than the design.

Results
~~~~~~~

Every run used SBY's ``abc pdr`` engine after ``&scl; &lcorr; &scorr``, one thread each, on the frozen RTL, with
the zero power-up state. The table path miter has 14 properties, the table port miter 5 and the table back miter 10.

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - run
     - result
     - time
   * - ``make formal-mutants``, table back, unpatched RTL
     - proved, all 10 properties (``DONE (PASS)``)
     - 14 s
   * - ``make formal-mutants``, table port, mutant 19
     - proved, all 5 properties (``DONE (PASS)``)
     - 214 s
   * - ``make formal-mutants``, table path, mutant 20
     - proved, all 14 properties (``DONE (PASS)``)
     - 1,813 s (1,225 s in an earlier run)
   * - table path, mutant 19 (earlier run, not a make target)
     - undecided, stopped with 5 of 14 properties proved
     - 3,041 s

Each check was seen to fail on a bad input. These are the five steps of ``make formal-bad``, with the figures of
one run. PDR may report a different step in another run.

.. list-table::
   :header-rows: 1
   :widths: 16 40 30 14

   * - cut
     - input
     - result
     - time
   * - table path
     - ``read_data_bit0.patch`` (the bridge inverts bit 0 of the table read data)
     - counterexample at step 57, the ``s_axi_rvalid``, ``s_axi_rresp``, ``s_axi_rdata`` comparison fails
     - 58 s
   * - table port
     - ``read_data_bit0.patch``
     - counterexample at step 65, the same comparison fails
     - 11 s
   * - table port
     - mutant 19 with ``rst_n`` held 4 steps (``RESET_STEPS=4``)
     - counterexample at step 35, the ``table_request`` comparison fails
     - 40 s
   * - table back
     - ``front_request_in_reset.patch`` in both copies (the front end takes a table access without ``rst_clk_n``)
     - counterexample at step 5, the slot broadcast comparison fails
     - 14 s
   * - table back
     - ``geometry_done_sync_reset.patch`` in both copies (a geometry lookup clears its access flags only on a
       clock edge)
     - counterexample at step 5, ``table_done`` is high while ``rst_clk_n`` is low
     - 14 s

Mutants 19 and 20 are therefore shown to change no port of the block under the specified reset lengths, when
every register powers up at zero. The table
path miter was run with both designs from the unpatched RTL only on an earlier revision that compared the road
masks in every cycle (proved in 60 s). Its short-reset run of mutant 19 (counterexample at step 37, 153 s) was made
before ``19.free`` existed and is no longer a step of ``make formal-bad``, because the table port shows the same
dependence on the reset length.

What was not run: the sign-off mutant check with ``own_backlog`` in the plusargs, and the table path with the
mutant's ``table_request`` at any power-up value. In these runs the registers that both designs share power up
at zero.

Power-up state
--------------

The runs above start every register at zero, which also starts both reset synchronizers asserted. A register
without a reset (a synchronizer stage, a datapath or SRAM read register, a clock-gate enable) can power up at any
value, so ``tests/formal/run.sh`` now starts every register at a free value that is the same in both designs
(``INIT=shared``, the default). ``INIT=zero`` repeats the runs above.

How the values are paired
~~~~~~~~~~~~~~~~~~~~~~~~~

After ``clk2fflogic`` the state of each register and latch is one ``$ff`` cell marked ``clk2fflogic``, whose D
input is the register's output. ``tests/formal/power_up.tcl`` writes the prepared model out, pairs the state flops
of ``u_original`` and ``u_mutated`` by the name of that output, and reads the model back with one ``$anyconst``
per pair. A multiplexer on each state flop's output passes the ``$anyconst`` in the first step, selected by a flag
that starts at 1 and then stays at 0, so every reader of the register, its own hold path included, sees the same
value in both designs. A reset that is asserted in the first step still overrides the value.

The registers listed in ``NAME.free`` get an ``$anyconst`` of their own in each design. The run stops with
``power-up: FAIL`` and the verdict ``unpaired`` if a state flop has no partner and is not listed, if the two flops
of a pair differ in width, if a flop belongs to neither design, or if a listed name matches no register. Otherwise
it prints its count::

    power-up: 304 pairs share a value, 0 state flops start independently

The proof models of ``tests/formal/formal_cells.sv`` need nothing of their own. The state of an SRAM reduction is
its output register, which is paired like any other register, and the stored word is still one free value per
read, shared by both designs. ``clk2fflogic`` rewrites each clock-gate latch as a flop on the falling clock edge.
That flop's output gets a name derived from the gated clock (``autoname``) and is paired, and its first-step value
decides whether the first rising edge passes the gate, which covers every value that the latch can hold at
power-up. The latch is still paired, but nothing reads it after the rewrite. The miters' own registers are
unchanged, so both clocks are low in the first step and both resets are asserted from it.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - cut
     - pairs
     - state flops with a value of their own
   * - table back
     - 89
     - none (the patch goes into both copies, and ``NAME.free`` is not read)
   * - table port
     - 55, or 54 with mutant 19
     - with mutant 19, ``u_table_bridge.table_request`` in each design; with ``reset_stage_copy``,
       ``stage2_copy`` of both synchronizers in the mutated design
   * - table path
     - 304
     - none

Results from a free power-up state
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every run used the same engine, one thread each, with the default power-up model unless the table says
otherwise. The bounded run of mutant 20 was made from the table path task that ``run.sh`` writes, with ``mode
bmc``, ``depth 40`` and the engine ``abc bmc3``, before the proof had ended.

.. list-table::
   :header-rows: 1
   :widths: 38 44 18

   * - run
     - result
     - time
   * - ``make formal-mutants``, table back, unpatched RTL
     - proved, all 10 properties
     - 9 s
   * - ``make formal-mutants``, table port, mutant 19
     - differs, counterexample at step 0, the ``table_request`` comparison fails
     - 6 s
   * - ``make formal-mutants``, table path, mutant 20
     - proved, all 14 properties (``DONE (PASS)``), with ``FORMAL_TIMEOUT=7200``
     - 7,131 s
   * - table path, mutant 20, ``abc bmc3`` to 40 steps (not a make target)
     - no assertion fails within 40 steps
     - 605 s
   * - table path, mutant 20, ``INIT=zero``
     - proved, all 14 properties, as recorded above
     - 1,325 s
   * - table port, mutant 19 with ``table_request`` paired (``FREE_LIST=/dev/null``)
     - differs, counterexample at step 1, the same comparison fails
     - 6 s
   * - table port, mutant 19, outputs compared from step 5 on (``SETTLE_STEPS=5``)
     - proved, all 5 properties
     - 287 s (875 s in an earlier run)
   * - table path, mutant 19 (not a make target)
     - differs, counterexample at step 1, the bend-table SRAM pin comparison fails
     - 39 s
   * - table port, mutant 19, ``INIT=zero``
     - proved, all 5 properties, as recorded above
     - 101 s
   * - table back, unpatched RTL, ``INIT=zero``
     - proved, all 10 properties
     - 8 s

The bad inputs, with the figures of one run of ``make formal-bad`` (seven steps, all as expected, 2 minutes in
all) and two further runs:

.. list-table::
   :header-rows: 1
   :widths: 16 40 30 14

   * - cut
     - input
     - result
     - time
   * - table path
     - ``read_data_bit0.patch``
     - counterexample at step 57, the ``s_axi_rdata`` comparison fails
     - 51 s
   * - table port
     - ``read_data_bit0.patch``
     - counterexample at step 41, the same comparison fails
     - 9 s
   * - table port
     - mutant 19 with ``RESET_STEPS=4``, ``INIT=zero``
     - counterexample at step 35, the ``table_request`` comparison fails
     - 25 s
   * - table port
     - mutant 19 with ``RESET_STEPS=4``
     - counterexample at step 0, as with the full reset; not a step of ``make formal-bad``
     - 5 s
   * - table back
     - ``front_request_in_reset.patch``
     - counterexample at step 1, the slot broadcast comparison fails
     - 11 s
   * - table back
     - ``geometry_done_sync_reset.patch``
     - counterexample at step 0, ``table_done`` is high while ``rst_clk_n`` is low
     - 11 s
   * - table port
     - ``reset_stage_copy.patch`` with ``reset_stage_copy.free``
     - counterexample at step 0, the ``rst_clk_n`` and ``aclk_in_reset`` comparison fails
     - 8 s
   * - table port
     - ``reset_stage_copy.patch`` without a free list (``FREE_LIST=/dev/null``)
     - ``unpaired``, ``u_reset_clk.stage2_copy of u_mutated has no partner and is not listed as free``
     - 1 s
   * - table port
     - ``reset_stage_copy.patch`` without a free list, ``INIT=zero``; not a step of ``make formal-bad``
     - proved
     - 4 s

``reset_stage_copy.patch`` drives each synchronizer's output from a copy of its second stage, as a tool may
duplicate a flop for fanout. The copy has no reset and no partner in the design. From zero it always equals the
second stage, so the zero model proves the patch equivalent unless the copy is listed. From a free power-up
state the copy can differ from the second stage until the first clock edge, and ``rst_clk_n`` or
``aclk_in_reset`` differs in step 0. The shared model also refuses to run until the copy is listed.

The two table back inputs now fail at steps 1 and 0, against step 5 from zero.

Mutant 20 is proved from a free power-up state, but only 69 s inside the time-out of 7,200 s, which is the
longest that the table path is given (``make formal-mutants`` sets it for that step). PDR's run time varies from
run to run (1,225 to 1,813 s for the same proof from zero, and 287 to 875 s for the table port diagnostic below),
so another run can end undecided, which fails the target.

Mutant 19 from a free power-up state
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With every output compared from step 0, mutant 19 differs from a free power-up state. The two stages of
each reset synchronizer have no reset. When ``u_reset_clk`` powers up with ``stage1`` high and ``stage2`` low,
``rst_clk_n`` is low in step 0 and high for one ``clk`` cycle from step 1, before the asserted ``rst_n`` reaches
it in step 3. The design's ``table_request`` is cleared by the low step, while the mutant's keeps its power-up
value, so in the released cycle the mutant presents a request to the back units and the design does not. The
counterexample with ``table_request`` paired (``FREE_LIST=/dev/null``) shows it::

    step               0  1
    reset_low          1  1
    stage1             1  0
    stage2             0  1
    rst_clk_n (both)   0  1
    request_o          0  0
    request_m          1  1

With ``19.free`` the two designs hold different ``table_request`` values already in step 0, which is seen
whenever ``stage2`` powers up high.

The specification now defines no port value from power-up until the asserted reset has passed both synchronizer
stages, and a table word is undefined from power-up until it is written (*Salina-RB specification*, section
Resets). In the miters ``clk`` rises at steps 1, 3, 5 and so on, and ``aclk`` at steps 1, 5, 9. The asserted
``rst_n`` reaches ``rst_clk_n`` at the second rising edge of ``clk`` (step 3), and ``aresetn`` reaches
``rst_aclk_n`` at the second rising edge of ``aclk`` (step 5). Mutant 19 is therefore compared from step 5 on.
The runs of the table above with ``SETTLE_STEPS=5`` used the earlier table port miter, which left every output
unchecked before that step, and its ``make formal-mutants`` row of mutant 19 is the strict comparison from step
0, now a step of ``make formal-bad``.

Mutant 19 after the power-up window
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table port miter now leaves only ``table_request`` unchecked before step ``SETTLE_STEPS``, which is 5 for
mutant 19 in ``make formal-mutants``. Every other output is compared in every step. The miter also asserts that
``rst_clk_n`` is low in both designs from step ``SYNC_RESET_STEP`` (3 by default) to the end of that window,
which the table back check below assumes. The strict comparison from step 0 is kept in ``make formal-bad``, where
it is expected to differ.

In steps 0 to 2 the mutant can present ``table_request`` while ``rst_clk_n`` reads high, so its back units can
start an SRAM access that the design's units do not. The table back check therefore has a power-up window
(``WINDOW_STEPS=5``), run in addition to the check without one:

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - check
     - stimulus
     - assertions
   * - table back with a window (``CUT=table_back WINDOW_STEPS=5``)
     - as without a window, and in steps 0 to 4 the second copy's ``table_request`` is free, and so is its
       ``geometry_read``, because the lanes read the slot broadcast before their own reset; ``rst_clk_n`` is
       assumed low in steps 3 and 4
     - ``table_done`` equal and low while ``rst_clk_n`` is low, and ``table_rdata`` equal except on the answer to an
       SRAM write, in every step; from step 5 on, the SRAM pin comparison, ``slot_valid``, the slot flags with
       ``slot_valid``, the slot words with a kept slot, and each road mask three cycles after its lane's geometry
       read with ``rst_clk_n`` high in between

The comparisons after the window follow the readers of each output. A stray access opens the gated clocks of the
front end or a geometry lookup in the second copy only, and their unreset data registers shift there or load an
SRAM output word. The first run compared every output from step 5 on and failed in step 5: ``slot_phi`` differed
while ``slot_valid`` was low in both copies, because the front clock had shifted the slot pipeline of the second
copy alone. A lane uses the slot flags only together with ``slot_valid``, a slot's words lead to a geometry read
or a set module only when the slot is kept, and the union takes a road mask only with ``road_valid``, which comes
three cycles after the geometry read that loaded the mask's word (``rtl/rb_lane.sv``). A run with these
comparisons failed on a road mask, because the first version of the read marker kept a geometry read made while
``rst_clk_n`` was low. The next two runs failed in step 11 on ``table_rdata``: the answer to a geometry write
carried the SRAM output word that a stray geometry read in step 0 had loaded in the second copy. The AXI4-Lite
slave loads table data into ``s_axi_rdata`` only for a read, so the check leaves out the read data of an answer
to a write. The first version took the write from ``table_write`` in the answer step, which is free in every
step of this check, so the write is now taken from the first copy's SRAM pins two ``clk`` edges before the
answer. The table port miter gives the mutated design a read data value of its own on the answer to a write
(``table_write`` high in the answer, or when ``table_request`` rose, since ``aresetn`` clears ``table_write``
while a started write completes).

The SRAM reduction keeps no stored words. A stray read in the window returns a free value, as any read does. A
stray write changes no word of the model, and the check covers it only because a table word is undefined from
power-up until it is written, so the word that it changes has no defined value in either design.

The table back miter now has 16 properties with or without a window, and the table port miter 6. Every run below
used the shared power-up model, one thread each.

.. list-table::
   :header-rows: 1
   :widths: 38 44 18

   * - run
     - result
     - time
   * - ``make formal-mutants``, table back, unpatched RTL
     - proved, all 16 properties
     - 17 s
   * - ``make formal-mutants``, table back with a window, unpatched RTL
     - proved, all 16 properties
     - 1,288 s (1,327 s in an earlier run)
   * - ``make formal-mutants``, table port, mutant 19, ``SETTLE_STEPS=5``
     - proved, all 6 properties
     - 1,003 s (516 s in an earlier run)
   * - table back, ``front_access_without_reset.patch``, no window (not a step of ``make formal-bad``)
     - proved
     - 16 s

The window adds about 22 minutes to ``make formal-mutants``, and the table port step now takes 9 to 17 minutes.
The table path proof of mutant 20 was not run again. Its miter and its RTL are unchanged, and the result above
(7,131 s) stands.

New bad inputs, each a step of ``make formal-bad``, with the figures of one run of the target (ten steps, all as
expected, 230 s of proofs in all):

.. list-table::
   :header-rows: 1
   :widths: 16 40 30 14

   * - cut
     - input
     - result
     - time
   * - table port
     - mutant 19, every output compared from step 0
     - counterexample at step 0, the ``table_request`` comparison fails
     - 10 s
   * - table port
     - mutant 19, ``SETTLE_STEPS=5`` with ``rst_clk_n`` claimed low from step 1 (``SYNC_RESET_STEP=1``)
     - counterexample at step 1, the ``rst_clk_n`` assertion fails
     - 9 s
   * - table back with a window
     - ``front_access_without_reset.patch`` in both copies (the front end's ``access_loaded`` and
       ``access_sampled`` lose their reset)
     - counterexample at step 7, the ``table_done`` and bend-table SRAM pin comparisons fail
     - 23 s

In the last input a stray request in the window sets ``access_loaded`` of the second copy, which the reset in
steps 3 and 4 no longer clears. The front end then stays busy and does not take a later table access that the
first copy takes (in a separate run, the cot-theta access of step 6). The check without a window proves the same
patch, because there the request differs only while ``rst_clk_n`` is low.

Not proved, and weak points
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The comparisons of the windowed table back check rest on what the lanes read, which is taken from
  ``rtl/rb_lane.sv`` and not proved. The table path would prove it, but it does not finish for mutant 19.
- The windowed check marks an answer to a write from any SRAM write two edges earlier. If two units answered
  at once, which the bridge's single request never causes, the read data of a read could go unchecked.
- A power-up with a clock high, or with ``aclk`` in another phase to ``clk``. The miters start both clocks low,
  with their first rising edges in step 1, and assert both resets from step 0. With another phase the second
  rising edges fall in other steps, and the window of 5 steps is not checked for it.
- Mutant 20 from a free power-up state is proved, with a margin of 69 s to its time-out.
- The table path with mutant 19 under either model: undecided from zero (above), and from a free state it fails
  on the SRAM pin comparison in step 1. It has no power-up window.

Files and commands
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - file
     - content
   * - ``tb/salina_rb_tb.sv``
     - run 12, ``own_backlog``
   * - ``tests/formal/rb_table_path.sv``, ``tests/formal/table_path_miter.sv``
     - the table path as the top wires it, with its miter
   * - ``tests/formal/rb_table_port.sv``, ``tests/formal/table_port_miter.sv``
     - the table port, with its miter
   * - ``tests/formal/rb_table_back.sv``, ``tests/formal/table_back_miter.sv``
     - the back units, with the check of their reading of ``table_request``
   * - ``tests/formal/formal_cells.sv``
     - proof models of the clock gate and the two SRAM macros
   * - ``tests/formal/mutants/*.patch``, ``tests/formal/mutants/*.free``
     - mutants 19 and 20, the bad inputs, and the registers that start at a value of their own
   * - ``tests/formal/power_up.tcl``
     - pairing of the state flops and their shared power-up values
   * - ``tests/formal/run.sh``, ``tests/formal/formal.mk``
     - ``make formal-mutants`` (expects all four proved) and ``make formal-bad`` (expects nine counterexamples
       and one ``unpaired``); ``CUT`` (``table_path`` by default), ``INIT`` (``shared`` by default, or ``zero``),
       ``FORMAL_TIMEOUT`` (seconds, default 3,600, and 7,200 for the table path step of ``make formal-mutants``),
       ``FORMAL_BUILD`` (default ``build/formal``), ``RESET_STEPS``,
       ``FREE_LIST`` (default ``tests/formal/mutants/NAME.free``), for the table port only ``SETTLE_STEPS``
       (default 0) and ``SYNC_RESET_STEP`` (default 3), and for the table back check only ``WINDOW_STEPS``
       (default none, no window)

A single run is started as ``CUT=table_port tests/formal/run.sh 19 proved``. A proof that ends without a result, by
time-out or an unknown status, fails its target.
