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
   * - the same with ``-no_insertion_delay``, on the p5 database
     - 0.579 to 2.858, mean 2.212
     - 0.318 to 1.446, mean 1.247
     - branches differ, not registers within one
   * - the same, then each branch delayed at its gate (``flow/clock_balance.tcl``)
     - 2.52 to 2.86 for every sink of both clocks
     -
     - the latest branch grew by 0.18 ns

In the first probe one tree per gate spans the core: the scoreboard's retire registers sit at the south edge, the
scoreboard in the north band, and the AXI4-Lite configuration registers beside the lanes that read them. The clock
path to ``u_scoreboard.ret_status`` passed 14 buffers of the scoreboard's own tree. Copies of the gate in each tile
that holds at least four of its registers (``flow/cts.tcl``) shortened those trees to two or three levels.

The tree builder then balances each clock by adding delay buffers, up to five on one path, towards the latest branch,
which is an SRAM clock pin with the macro's internal latency counted. With ``-no_insertion_delay`` the SRAM pins are
balanced like register pins and the mean falls by 0.6 ns. The SRAM's address and data registers sit on its own gated
branch, so the 1 ns hold on those pins is left to hold repair, and the flow builds the tree this way.

The tree builder balances each clock alone, and ``aclk`` arrived about 1.4 ns ahead of ``clk``. A first try to delay
``aclk`` by buffers at its root left the measured mean unchanged and was dropped. The flow now measures the mean
arrival of every branch (a gate with the registers below it, or a register on the trunk), takes the latest as the
target for both clocks, and inserts ``sg13g2_buf_2`` cells in front of each early gate's clock pin in four rounds,
measuring again after each. On the p5 database this put every sink of both clocks between 2.52 and 2.86 ns, with
1,399 buffers. The latest branch (the northern lane pair, 2.68 ns before balancing) grew by 0.18 ns from the load
and the legalization around it.

Open: insertion is 0.16 ns over the 2.7 ns target on that database. A placed trunk from the pin to the northern
lanes would shorten the latest branch, which sets the target for every other.
