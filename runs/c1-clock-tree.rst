Clock tree probes c1
====================

The first clock trees were built on the stitched database of p4 with ``clock_tree_synthesis`` on both clocks and
read with propagated clocks and placement parasitics at the slow corner, before any repair. Each probe changed one
thing for a cause seen in the previous one.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - probe
     - ``clk`` latency (ns)
     - ``aclk`` latency (ns)
     - cause seen
   * - tree builder alone, clusters of 8, repeaters every 100 um
     - 1.179 to 3.501
     - 0.634 to 1.857
     - registers far from their gate
   * - a gate copy in each tile of 4 by 6, repeaters every 250 um
     - 0.929 to 2.764
     - 0.530 to 1.480
     - tiles still hold up to 745 registers
   * - tiles of 8 by 12 (the flow's setting)
     - 1.023 to 3.059, mean 2.858
     - 0.555 to 1.597, mean 1.481
     - delay buffers pad every branch to the SRAMs
   * - the same with ``-no_insertion_delay``
     - 0.586 to 2.860, mean 2.226
     - 0.334 to 1.595, mean 1.350
     - not adopted

In the first probe one tree per gate spans the core: the scoreboard's retire registers sit at the south edge, the
scoreboard in the north band, and the AXI4-Lite configuration registers beside the lanes that read them. The clock
path to ``u_scoreboard.ret_status`` passed 14 buffers of the scoreboard's own tree. Copies of the gate in each tile
that holds at least four of its registers (``flow/cts.tcl``) shortened those trees to two or three levels.

The tree builder then balances each clock by adding delay buffers, up to five on one path, towards the latest branch,
which is an SRAM clock pin with the macro's internal latency counted. With ``-no_insertion_delay`` the SRAM pins are
balanced like register pins, which lowers the mean by 0.6 ns, but the SRAM's internal clock then runs after its
address registers, the opposite of what its 1 ns hold on address and data asks for, so the flow keeps the default.
Each clock is balanced alone, and ``aclk`` arrives about 1.4 ns ahead of ``clk``. A try to delay ``aclk`` by buffers
at its root left the measured mean unchanged and was dropped, because the cause was not found.

Open: insertion is about 0.4 ns over the 2.7 ns target and the skew over both clocks is about 2.5 ns against 0.6 ns.
The next steps are a placed trunk from the pin to the gate copies, a balancing pass of the project's own that
delays the early branches at their gate, and ``aclk`` delayed to the mean of ``clk``.
