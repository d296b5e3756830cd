Scoreboard answer registers on the free clock (x2)
==================================================

Sign-off run r4 left setup open at the slow corner by 0.219 ns, and 15 of its 19 failing endpoints were the enables
of the scoreboard's clock-gate copies. This change takes the answer ports into registers on the free-running clock,
so that no answer port reaches the scoreboard's gate enable. It was checked at RTL and after synthesis only.

Cause
-----

From the slow corner setup report of r4 (``build/signoff/full_r4``)::

   Startpoint: ans_valid[2] (input port clocked by clk)
   Endpoint: u_scoreboard.u_gate.u_cell_tile_1_4
             (rising clock gating-check end-point clocked by clk)
                                 3.6000    5.8625 v input external delay
                       0.0473    0.0082    8.5112 v u_scoreboard.u_gate.u_cell_tile_1_4/GATE (sg13g2_slgcp_1)
                       0.0404    0.0002    8.6872 ^ u_scoreboard.u_gate.u_cell_tile_1_4/CLK (sg13g2_slgcp_1)
                                          -0.2188   slack (VIOLATED)

The answer valid bits entered the enable directly (``|ans_valid``) so that the gated clock ran at the handshake
edge. After the 3.6 ns port budget, the path went through four gates of the enable's OR tree and a fanout tree to
every gate copy. A gate copy is clocked at 1.55 ns, about 0.7 ns ahead of the registers that the port budget is
referred to, so the enable lost that part of the cycle as well.

Change
------

The handshake, tag and error registers of each answer port (``ans_ready``, ``answer_valid``, ``answer_tag``,
``answer_error``) now run on ``clk``. The terms ``|ans_valid`` and ``~(&ans_ready)`` are dropped from the enable,
while ``|answer_valid`` stays, so the gated clock runs at the edge after an answer is taken, as before. A
synthesis of the unit gives the enable cone's input ports below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure (``rb_scoreboard``, six layers)
     - before
     - after
   * - ports in the gate enable's cone
     - ``ans_valid``, ``event_close``
     - ``event_close``
   * - flops on the free-running clock
     - 0
     - 85
   * - flops in all
     - 988
     - 988

``event_close`` is a register output at the top level. The 85 flops are the 72 tag and 6 error bits, 6 handshake
bits and one ``ans_ready`` flop, into which synthesis merges the six identical ones.

The flow's synthesis of the whole design (``make synth``, in ``build/rtl3_flow``) reports no check problems. In its
netlist no input port reaches the scoreboard gate's enable, while in ``build/flow3``'s netlist ``ans_valid`` does.
The scoreboard has 5,836 cells and 88,958 um2 there, against 5,805 cells and 89,194 um2 in ``build/flow3``, and the
design 57,791 cells against 57,873.

Why the ports see no change
---------------------------

``ans_ready`` and ``answer_valid`` take the same values as before. The old gate was open at the first edge after
reset (``~(&ans_ready)``) and at every edge with an answer at the port, and when it was closed ``answer_valid`` was
already 0 and would have loaded 0.

``answer_tag`` and ``answer_error`` now also load at edges where the gated clock is stopped. ``answer_tag`` is read
only in the tag compare, which is ANDed with ``answer_valid``. ``answer_error`` is read only through
``match_error`` into ``entry_error``, under ``answer_pick``, which requires the registered match of a valid
answer. When ``answer_valid`` is set, the previous edge was a handshake edge at which the old gate was open too,
so both versions hold the same tag and error.

The edges that the old gate opened and the new one does not have every other enable term low. At such an edge the
gated registers would reload what they hold, apart from data registers that are read only under a valid bit
(``match_error``, ``request_seen_layer``), the timeout copy (read only at an edge that follows an open edge), and
``request_seen``, which loads ``request_taken``. A request is only taken while its event holds an entry, because
the first request follows the close by at least 23 edges. After reset, ``match_entries`` is unknown until the
first open edge, and it is read only while ``entry_requested`` and ``entry_valid`` are still all zero.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - r4 (``full_r4``)
     - after (``rtl3_bench``)
   * - bench
     - 15 of 15 items passed
     - 15 of 15 items passed
   * - ``bench_throughput_pct``
     - 100
     - 100
   * - ``bench_share_latency_cycles``
     - 3
     - 3
   * - ``bench_request_latency_cycles``
     - 29
     - 29
   * - busy and idle windows (ns)
     - 130,934.3 to 158,852.4, 159,852.2 to 174,850.4
     - the same
   * - coverage, lines and branches
     - 98.826%, 98.488%
     - 98.826%, 98.488%
   * - mutants, all and control
     - 90% (27 of 30), 100% (20 of 20)
     - 90% (27 of 30), 100% (20 of 20)
   * - four-state RTL run (``make fourstate``)
     - 7,173 edges, 0 unknown controls, PASS
     - the same summary, PASS

The bench is ``signoff run signoff/salina_rb.toml -j 2 --only lock,design,bench,mutants,coverage``. Its eleven test
logs match r4's line for line, apart from file paths and simulator speed. Both runs drew the same 54 mutants. Two that
r4 gave as hung are now caught (``rb_geometry.sv:110`` table access stuck at 0, ``rb_seed_buffer.sv:72`` slot
increment bit 3 stuck at 0). Neither is in the scoreboard, and both are now caught by the ``share`` test rather than
hanging in ``share_timeout``. The three survivors are the same as in r4.

The old and the new scoreboard were also simulated side by side in Icarus with the kit's gate model, with random
closes, requests in layer order, answers with matching, stale and foreign tags, random timeouts (zero included),
retire back pressure and resets in mid-traffic. Every output was compared at every edge:

.. list-table::
   :header-rows: 1
   :widths: 16 24 30 30

   * - seed
     - cycles
     - answers (with the new gate closed)
     - result
   * - 1
     - 400,000
     - 225,597 (13,121)
     - equal at every edge
   * - 7
     - 400,000
     - 234,216 (18,266)
     - equal at every edge
   * - 3, enable without ``|answer_valid``
     - 30,000
     - 14,692 (3,582)
     - 2,858 edges differ

The last row removes a term from the new enable, to show that the comparison fails on a wrong scoreboard. This
comparison bench is not kept in the repository.

Other gate enables fed by ports
-------------------------------

The gate enable cones of the whole design, synthesized with four layers, reach these ports. The slack is the worst
setup slack at the gate's copies in r4 at the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 30 32 18 20

   * - gate
     - ports
     - port budget
     - r4 slack
   * - ``u_ingest.u_clock_gate``
     - ``she_in_valid``, ``shw_in_valid``, ``clu_valid``
     - 2.5 ns, 2.5 ns, 3.2 ns
     - +0.187 ns (``she_in_valid``)
   * - ``u_collector.u_pair1_gate``
     - ``req_ready``
     - 3.6 ns
     - +0.574 ns
   * - ``u_collector.u_request_gate``
     - ``req_ready``
     - 3.6 ns
     - +1.143 ns
   * - ``u_collector.u_pair2_gate``
     - ``req_ready``
     - 3.6 ns
     - no setup check reported
   * - ``u_axi.u_gate``
     - ``s_axi_awvalid``, ``s_axi_wvalid``, ``s_axi_arvalid``
     - 6.4 ns of ``aclk``
     - +4.430 ns
   * - geometry SRAM and unit gates, table front gates
     - ``rst_n`` and ``test_mode``, through the reset synchronizer's test bypass
     - 2.143 ns (``rst_n``)
     - no path, because ``test_mode`` is held low

In the functional mode ``rst_n`` is timed only into the synchronizer's first stage (+3.407 ns). None of these
enables fails, so they are left as they are. The ingest gate has the least margin, 0.187 ns on a share input.

Not run
-------

Nothing after synthesis was run on this change: no placement, clock tree, routing or sign-off timing, so the setup gain at the gate enables is expected but not measured. The enable paths now
start at a register on the free clock instead of 3.6 ns after the edge. Gate-level simulation, equivalence, the scan
flush and the idle power check were not run either. The answer registers now clock in idle, which adds 15 flops per
layer to the idle load. Against r3's idle figure of 6.06% (limit 15%), this is expected to be small, but it was not
measured.
