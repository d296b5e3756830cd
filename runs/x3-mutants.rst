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
- Every register starts at zero in both designs, except the registers listed in
  ``tests/formal/mutants/NAME.free``, which start at any value in the mutated copy. Unknown constants are read as
  zero in both.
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

Every run used SBY's ``abc pdr`` engine after ``&scl; &lcorr; &scorr``, one thread each, on the frozen RTL. The
table path miter has 14 properties, the table port miter 5 and the table back miter 10.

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

Mutants 19 and 20 are therefore shown to change no port of the block under the specified reset lengths. The table
path miter was run with both designs from the unpatched RTL only on an earlier revision that compared the road
masks in every cycle (proved in 60 s). Its short-reset run of mutant 19 (counterexample at step 37, 153 s) was made
before ``19.free`` existed and is no longer a step of ``make formal-bad``, because the table port shows the same
dependence on the reset length.

What was not run: the sign-off mutant check with ``own_backlog`` in the plusargs, and the table path with the
mutant's ``table_request`` at any power-up value. The power-up values of the registers that both designs share
are taken as zero in every check.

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
   * - ``tests/formal/mutants/*.patch``, ``tests/formal/mutants/19.free``
     - mutants 19 and 20, the bad inputs, and the register that mutant 19 leaves without reset
   * - ``tests/formal/run.sh``, ``tests/formal/formal.mk``
     - ``make formal-mutants`` (expects all three proved) and ``make formal-bad`` (expects five counterexamples);
       ``CUT`` (``table_path`` by default), ``FORMAL_TIMEOUT`` (seconds, default 3,600), ``FORMAL_BUILD`` (default
       ``build/formal``) and ``RESET_STEPS``

A single run is started as ``CUT=table_port tests/formal/run.sh 19 proved``. A proof that ends without a result, by
time-out or an unknown status, fails its target.
