Clean build and sign-off r6
===========================

Run r6 is one ``make signoff`` in a fresh clone of commit ``7fe122b`` with an empty ``build/``, at the pinned 8
threads. It built the block from the RTL to the hand-off views, ran the whole sign-off with ``--record``, and ran
the own checks on the same final database beside it. It is the first full run with the closure fixes: answer
registers on the free clock, the clock gates' lead in pre-tree repair, a region per lane, cells at the SRAM pins,
and the ECO stage in rounds on sign-off's views.

The run ended SIGNOFF FAIL with 26 checks passed. Setup, hold, slew and capacitance were met at every corner and
mode, and DRC, LVS, IR drop and the rest passed. The ``slack`` and ``electrical`` checks failed only on the pending
rows of r4, under which nothing failed any more, and on one real item::

   FAIL  electrical   18 of 21 items passed, 345 s
           fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_in[3], scan_out[0]
   SIGNOFF FAIL salina_rb (not signed off): 26 passed; failed: slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

Placement buffers only ports that have loads, and before stitching the scan ports are tied or unloaded, so a chain
met its port directly unless repair happened to buffer that net. The stitch stage now buffers every scan port. On
r6's placed database it buffered all 16, legalized with no failure and ended at the same setup slack, and after the
tree and global route (``make grt`` from that stitch, 8 threads) every scan port still meets a buffer or a hold delay
cell. That global route ended at -0.155 ns setup at 10 endpoints (scoreboard ``inc_answers_unmatched``), against
-0.012 ns in r6, so the small change moved the repair result by more than r6's final margin of 0.030 ns. Detailed
routing, the ECO and sign-off were not run on it. ``signoff/pending`` now holds only that item, and the two stale rows are gone.

Flow
----

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - stage
     - time (s)
     - result
   * - synth to stitch
     - 956
     - 57,785 cells after synthesis; 288 read-data registers at their pins, 352 buffers and 374 tie cells at SRAM
       pins; stitch repair ends at 0.000 ns with the gates 0.8 ns ahead
   * - cts
     - 810
     - mean arrival 2.383 ns (clk) and 2.376 ns (aclk) at the slow corner, 1,747 balancing buffers, 790 hold
       buffers; setup -0.066 ns at 4 ingest gate enables
   * - grt
     - 1,197
     - no overflow; setup -0.012 ns at 3 endpoints, hold met with 36 buffers
   * - route
     - 4,677
     - 0 router violations, 0 antenna nets after three antenna rounds
   * - eco
     - 1,747
     - two rounds, then clean (table below)
   * - fill, final, gds
     - 146
     -

The ECO stage times each round with sign-off's Liberty and capacitance scale::

   [flow] round 0 timed: setup WNS -0.075 ns, TNS -0.316 ns, 11 endpoints below 0.020 ns; hold WNS 0.001 ns, 1 endpoints below 0.020 ns; 0 nets over a slew or capacitance limit
   [flow] round 1 timed: setup WNS -0.028 ns, TNS -0.036 ns, 4 endpoints below 0.020 ns; hold WNS 0.035 ns, 0 endpoints below 0.020 ns; 0 nets over a slew or capacitance limit
   [flow] round 2 timed: setup WNS 0.030 ns, TNS 0.000 ns, 0 endpoints below 0.020 ns; hold WNS 0.035 ns, 0 endpoints below 0.020 ns; 0 nets over a slew or capacitance limit
   [flow] round 2: checks clean

Sign-off read the same +0.030 ns at ``g_layer[2].u_union.bank[88]_reg/D``. The ECO's repair could not rebuffer
(RSZ-0075 on three lane and geometry drivers), so it sized seven cells in all.

Classes of the misses, before and after
---------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure (slow corner unless named)
     - r4
     - r6
   * - worst setup, functional mode
     - -0.219 ns, 19 endpoints
     - +0.030 ns
   * - worst setup at a clock-gate enable
     - -0.219 ns (scoreboard, from ``ans_valid[2]``)
     - met; no port reaches the scoreboard gate, and the ingest gates are repaired at the tree
   * - lane 2 cot scale into the geometry address, union banks
     - -0.176 ns (x1), -0.030 ns
     - met, worst +0.030 ns at a union bank
   * - read-data load at ``A_DOUT``
     - 77.3 fF, 15 pins over 64 fF
     - 12.4 fF at most
   * - slew at SRAM inputs
     - 0.621 ns, 2 pins over 0.595 ns
     - 0.173 ns at most
   * - hold, slow / typical / fast
     - +0.155 / +0.089 / +0.053 ns
     - +0.174 / +0.088 / +0.035 ns
   * - shift mode setup, hold at fast
     - +7.528 ns, +0.053 ns
     - +7.442 ns, +0.052 ns
   * - ECO against sign-off, worst setup
     - 0.17 ns optimistic on the union and table paths
     - equal (+0.030 ns both)

Own checks on the same database
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - check
     - result
     - figures
   * - floorplan and scan
     - PASS
     - 74 checks; four lane regions; 8 chains of 1,390 or 1,391 flops
   * - clock tree
     - PASS
     - insertion 2.624 ns (limit 2.7), skew 0.326 ns (limit 0.6)
   * - utilization
     - PASS
     - 53.53%
   * - idle power
     - PASS
     - 8.84% (13.1 mW idle, 148.4 mW workload, typical corner)
   * - scan flush
     - PASS
     - every chain of the final netlist
   * - four-state
     - PASS
     - synthesis and final netlists, 7,173 edges each
   * - pair check
     - PASS
     - setup / hold difference 24 / 32 ps slow, 19 / 26 ps typical, 17 / 21 ps fast

Not covered
-----------

The insertion delay grew from 2.390 ns in r4 to 2.624 ns, 76 ps under the limit, and idle power from 6.06% to
8.84%. Neither cause was traced. The sign-off mutant check of r6 still lists mutants 0, 19 and 20 as survivors,
since commit ``7fe122b`` predates the bench run ``own_backlog`` and the check does not read the formal runs
(record x3).
