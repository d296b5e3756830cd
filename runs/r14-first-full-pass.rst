First six-layer full pass (r14)
===============================

Run r14 is the first pass of ``salina_rb6`` from synthesis towards GDS, ``make gds`` in the development build at
commit ``00bcf68`` with the pinned 8 threads. Its placement is p12g (record ``p12-six-layer-placement.rst``). The
stages up to the tree ran at ``450a314``; the global route stage stopped there on ``DPL-0036`` in its antenna
repair and ran again at ``00bcf68``, which releases the placement regions first. Stages after it were still running
when this record was written, and no sign-off run has been made on it yet.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - stage
     - time (s)
     - result
   * - synth
     - 65
     - 68,783 cells, 12,808 flops
   * - floorplan, scan, pdn
     - 11, 2, 10
     - outline and bands of p12g
   * - place
     - 520
     - setup WNS -2.972 ns on the placed database
   * - stitch
     - 383
     - 8 chains of 1,601 flops; setup -0.108 ns, TNS -1.272 ns (``flow/report.tcl``)
   * - cts
     - 581
     - 241 clock gate copies, trunk of 8 buffers from each clock pin to each tap over 3 lane channels, 383
       balancing buffers; mean arrival at the slow corner 2.322 ns (``clk``) and 2.323 ns (``aclk``); branch means
       from 2.125 to 2.448 ns after the third balancing round; setup -1.571 ns, hold +0.047 ns after the stage's
       repair
   * - grt
     - 890
     - 2,288 diodes at SRAM pins and loads; no overflow (32.76% usage: Metal2 57.82%, Metal3 45.67%, Metal4
       36.74%, Metal5 14.31%); no antenna violation after four repair rounds; setup -0.694 ns, TNS -20.118 ns,
       hold +0.046 ns after the stage's repair
   * - route
     - running
     - router violations 36,644 and 11,207 after the first two iterations, 0 after about 78 minutes beside other
       runs (release 1.1: 23,361, 5,047, then clean after four); the antenna check after it found 81 nets, and the
       run was stopped in the stage's antenna round

The global route stage first stopped at ``450a314``::

   [INFO DPL-0034] Detailed placement failed on the following 17 instances:
   [INFO DPL-0035]  u_scoreboard.ret_valid_reg
   [INFO DPL-0035]  ANTENNA_390
   [ERROR DPL-0036] Detailed placement failed.

``repair_antennas`` legalizes its diodes with the legalizer's default reach, and a diode in a lane channel finds
no row outside the lane regions within it. Every cell is placed by then, so the stage now releases the regions
first.

The retire word
---------------

After the tree the worst setup paths run from the input ``ret_ready`` to the retire status registers::

   -1.627 u_scoreboard.ret_status[2]_reg/D <- ret_ready
   -1.618 u_scoreboard.ret_status[6]_reg/D <- ret_ready
   -1.434 u_scoreboard.ret_status[7]_reg/D <- ret_ready

``ret_ready`` arrives 3.2 ns into the cycle at the south edge. The floorplan leaves the retire word, its second word,
the entry count and the gates that ``ret_ready`` reaches out of the north region, so that they can sit by the retire
pins. Global placement put them half way to the scoreboard's entries instead: ``ret_status[2]`` is clocked from a
lane channel's tap. At placement the same endpoints read -0.001 ns from ``head``, since ideal clocks hide the
tree's own delay to them. Two remedies were tried in a scratch build from the same placement script:

* a small region at the retire pins for those cells: the timing-driven global placement stopped with
  ``[CRITICAL RSZ-2008] buffering pin u_scoreboard._09946_/Y: wire step options empty``;
* the 157 cells listed at the floorplan moved to the retire pins after global placement: the placer's own
  buffers on their nets stayed behind, and repair strung 40 wire buffers between them (-9.9 ns on the placed
  database);
* a south region over the whole south band, holding every cell of the south band and the retire stage: the global
  placer did not converge (overflow 0.78 in both the north and south regions after 3,000 iterations) and was
  stopped;
* the fix: after global placement the placement stage traces ``ret_ready`` forward to the registers through every
  cell, the placer's buffers included, adds the retire word, its second word and the entry count, and moves those
  185 cells to the retire pins. Legalization spreads them there, and repair buffers the entries' status, which has
  the whole cycle to come south.

With the move, in a scratch build of the same flow (commit ``ab3d408``):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - r14
     - with the move
   * - place, stitch, cts (s)
     - 520, 383, 581
     - 879, 484, 712
   * - setup WNS at the end of the stitch stage's repair (ns)
     - +0.007
     - +0.004
   * - setup WNS after the tree (ns)
     - -1.571 (``ret_status`` from ``ret_ready``)
     - -0.284 (lane 5's product registers)
   * - setup TNS after the tree (ns)
     - -17.247
     - -4.085
   * - hold WNS after the tree (ns)
     - +0.047
     - +0.049
   * - global route (s), usage, overflow
     - 890, 32.76%, 0
     - 798, 34.90%, 0
   * - setup WNS, TNS and hold WNS after global route (ns)
     - -0.694, -20.118, +0.046
     - -0.459, -9.479, +0.043

The scratch build went on to detailed routing. r14 was stopped in its antenna round, after its detailed route had
reached no router violation, so that the scratch build, which carries the fix, had the machine.

What was not run: the rest of the pass, the sign-off run and the own checks on the routed block.
