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
     - ``make formal-mutants``, task 19
   * - 20
     - ``rb_sram_256x16.sv:18``, ``write`` stuck at 0 in ``~write`` of ``u_table_front.u_cot_ram`` (``A_REN`` high
       during writes)
     - ``make formal-mutants``, task 20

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

The run must be listed in the bench's plusargs in ``design.json`` (``+test=own_backlog``, the twelfth run) before
the sign-off mutant check counts it. That check has not been rerun.

Mutants 19 and 20: equivalence of the table path
------------------------------------------------

Both mutants act inside the table path: the reset synchronizers, the AXI4-Lite slave, the bridge, the table front
end, and the four lanes with their geometry lookups. ``tests/formal/rb_table_path.sv`` wires these units exactly
as the top does. Every other signal that they exchange with the block becomes a port. The seed stream,
``event_close``, the counters and ``status_event_open`` are free inputs, which covers every value the rest of the
block can give. The outputs are the AXI4-Lite outputs, the configuration registers that leave the slave, the
internal resets, and each lane's road to its union. If this unit is port-equivalent to its mutated copy, the block
is, because the rest of the block sees nothing else of it.

``tests/formal/run.sh`` copies the units, applies ``tests/formal/mutants/NAME.patch`` to one copy, and builds a
miter (``tests/formal/table_path_miter.sv``) that SBY proves with ABC (``&scl``, ``&lcorr``, ``&scorr``, then
``pdr``), an unbounded proof. The miter works as follows:

- One proof step is half a ``clk`` cycle. ``clk`` toggles every step and ``aclk`` rises with every other ``clk``
  edge, as at the pins. Clock gates keep their latch (``tests/formal/formal_cells.sv``) and ``clk2fflogic``
  models every flop on its own clock.
- ``rst_n`` and ``aresetn`` come from free requests through a counter that holds each low for 16 steps at least
  (8 ``clk`` cycles and 4 ``aclk`` cycles, the minimum lengths of the specification's reset section), and both
  are asserted at power-up. ``test_mode`` and ``scan_en`` are low.
- Every register starts at zero in both designs, and unknown constants are read as zero in both.
- An SRAM macro is reduced to its output register. One free value per macro and step stands for the stored word
  and serves both designs, and the miter asserts that both designs give each macro the same clock, enable, write,
  address and written bits, and the same read enable on a read. A write with ``A_REN`` high passes the written
  bits to ``A_DOUT``, as the kit's behavioural model does. This is the only behaviour that mutant 20 changes.
- The outputs are compared in every step. A road's mask and its first and final flags are compared only with
  its ``road_valid``, because the union clocks its banks only then and the collector takes the union's final mask
  only with ``road_valid`` and ``road_final``. An unkept slot carries the last table word read, so its window can
  follow the written word in mutant 20 while no module is set.

Mutant 19 leaves ``table_request`` high through a reset that arrives during a table access. The slave sees the
internal ``clk`` reset one ``aclk`` edge later and drops its request on the next, so the bridge clears
``table_request`` about five ``clk`` cycles into the reset. The front end and the geometry lookups take a request
only while ``rst_clk_n`` is high. Mutant 20 changes only the cot-theta SRAM's output after a table write, and a
kept seed always reads the SRAM again before its slot is formed.

The check was seen to fail on two bad inputs, which are the two steps of ``make formal-bad``, and to pass on two
identical copies:

.. list-table::
   :header-rows: 1
   :widths: 36 44 20

   * - input
     - result
     - time
   * - ``read_data_bit0.patch`` (the bridge inverts bit 0 of the table read data)
     - counterexample at step 77, the ``s_axi_rvalid``, ``s_axi_rresp``, ``s_axi_rdata`` comparison fails
     - 50 s
   * - mutant 19 with ``rst_n`` held 4 steps (2 ``clk`` cycles, ``RESET_STEPS=4``)
     - counterexample at step 37: the mutant writes the bend table (``A_MEN`` and ``A_WEN`` high) where the
       design leaves it disabled
     - 153 s
   * - both designs from the unpatched RTL (task written by hand on an earlier revision of the miter that compared
       the road masks in every cycle, not a make target)
     - proved
     - 60 s

Results
~~~~~~~

Both proofs ran with SBY's ``abc pdr`` engine after ``&scl; &lcorr; &scorr``, one thread each, on the frozen
RTL. The miter has 14 properties: four output comparisons, one road comparison for each lane, and six
SRAM pin comparisons.

.. list-table::
   :header-rows: 1
   :widths: 12 18 50 20

   * - task
     - command
     - result
     - time
   * - 20
     - ``make formal-mutants``
     - proved, all 14 properties (``DONE (PASS)``, ``Property proved``)
     - 1,225 s
   * - 19
     - ``make formal-mutants``
     - undecided, so failed: stopped after 51 minutes with 5 of 14 properties proved (AXI4-Lite write channel,
       resets and configuration, ``road_valid``, both table SRAMs' pins); the read channel, the four road
       comparisons and the four geometry SRAMs' pins were still open
     - stopped at 3,041 s

Mutant 20 is therefore shown to change no port of the block. Mutant 19 stays a survivor: the argument above is not
yet proved, and the bad input with a 2-cycle reset shows that the proof depends on the specified minimum length.
An earlier form of the miter, which compared the road masks in every cycle, had still not decided the mask
comparison of task 20 after 30 minutes, and was replaced by the comparison under ``road_valid``.

What was not run: the sign-off mutant check with ``own_backlog`` in the plusargs, task 19 to completion, and
``make formal-mutants`` and ``make formal-bad`` through the top-level Makefile, which does not include
``tests/formal/formal.mk`` yet (the runs above used ``tests/formal/run.sh`` with the same arguments).

Files and commands
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - file
     - content
   * - ``tb/salina_rb_tb.sv``
     - run 12, ``own_backlog``
   * - ``tests/formal/rb_table_path.sv``
     - the table path as the top wires it
   * - ``tests/formal/table_path_miter.sv``
     - clocks, reset stimulus, output and SRAM pin comparisons
   * - ``tests/formal/formal_cells.sv``
     - proof models of the clock gate and the two SRAM macros
   * - ``tests/formal/mutants/*.patch``
     - mutants 19 and 20, and the bad input
   * - ``tests/formal/run.sh``, ``tests/formal/formal.mk``
     - ``make formal-mutants`` (expects both proved) and ``make formal-bad`` (expects both counterexamples);
       ``FORMAL_TIMEOUT`` (seconds, default 3,600) and ``FORMAL_BUILD`` (default ``build/formal``)

A proof that ends without a result, by time-out or an unknown status, fails its target.
