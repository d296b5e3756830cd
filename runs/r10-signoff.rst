Clean run r10
=============

Run r10 is one ``make signoff`` in a fresh clone of commit ``a920c9d`` with an empty ``build/``, at the pinned 8
threads. It built every stage from synthesis to the hand-off views, ran the whole sign-off with ``--record`` and
the own checks in that one invocation. Beside it, ``signoff run signoff/salina_rb.toml --release -j 4`` judged the
same database. Commit ``a920c9d`` differs from release 1.0's commit ``b66e124`` only in the README, the
documents in ``doc/`` and the run records, so r10 builds release 1.0 from its committed files alone.

Flow
----

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - stage
     - time (s)
     - result
   * - synth to stitch
     - 1,056
     - 57,785 cells after synthesis; every scan port buffered at stitching
   * - cts
     - 785
     -
   * - grt
     - 718
     - no overflow; -0.248 ns after the diodes were legalized
   * - route
     - 3,457
     - 0 router violations
   * - eco
     - 1,832
     - rounds -0.245, -0.031, +0.095 ns; checks clean after round 2
   * - fill, final, gds
     - 177
     -
   * - views
     - 738
     - LEF, Liberty at three corners with their minimum-delay views, SPEF, SDC per mode and corner, manifest

The ECO rounds, as the stage logged them::

   [flow] round 0 timed: setup WNS -0.245 ns, TNS -2.922 ns, 33 endpoints below 0.020 ns; hold WNS -0.005 ns, 1 endpoints below 0.020 ns; 0 nets over a slew or capacitance limit
   [flow] round 1 timed: setup WNS -0.031 ns, TNS -0.031 ns, 1 endpoints below 0.020 ns; hold WNS 0.044 ns, 0 endpoints below 0.020 ns; 0 nets over a slew or capacitance limit
   [flow] round 2 timed: setup WNS 0.095 ns, TNS 0.000 ns, 0 endpoints below 0.020 ns; hold WNS 0.044 ns, 0 endpoints below 0.020 ns; 0 nets over a slew or capacitance limit
   [flow] round 2: checks clean

The run repeats r8 exactly. The final netlist, DEF, LEF, Liberty views and views netlist are byte-identical to r8's,
the SPEF differs only in its date line, and KLayout's layout comparison finds the two GDS files identical.

Sign-off
--------

``make signoff`` ran the sign-off with ``--record``, with the kit's extra DRC rules::

   PASS  slack        42 of 42 items passed, 296 s
   PASS  mutants      2 of 2 items passed, 1382 s
   PASS  drc          3 of 3 items passed, 4493 s
           note: density was not checked
   SIGNOFF PASS salina_rb: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   [signoff] sign-off run and own checks passed

The release run left out the extra rules, as sign-off does for a release of over 10,000 cells::

   PASS  drc          3 of 3 items passed, 2349 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  mutants      2 of 2 items passed, 2646 s
   SIGNOFF PASS salina_rb: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The lock check reads N/A in the clone, which has no locked limits beside it. ``signoff lock`` in the project gave
``LOCK PASS``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - figure (sign-off)
     - r10
   * - setup, functional, slow / typical / fast
     - +0.095 / +1.460 / +2.241 ns
   * - hold, functional, slow / typical / fast
     - +0.181 / +0.092 / +0.044 ns
   * - shift setup / hold, slow / typical / fast
     - +7.340 / +0.256, +8.414 / +0.145, +8.919 / +0.070 ns
   * - slew, capacitance, fanout
     - 0 pins over; SRAM input slew 0.170 ns (limit 0.595), worst capacitance 280.7 fF at ``fanout40732/X``
       (limit 300)
   * - port buffers
     - every port buffered
   * - clock slew, port skew at slow
     - 39 ps, 0.270 ns (``clk``), 0.111 ns (``aclk``)
   * - IR drop VDD / VSS
     - 0.159% / 0.126%
   * - workload power
     - 159.04 mW at the typical corner
   * - LVS
     - 230,161 instances, 77,147 nets and 644 ports compared, 0 opens, 0 shorts
   * - mutants, all / control
     - 28 of 30, 20 of 20 (mutants 19 and 20 survive)
   * - coverage, lines / branches
     - 98.8% / 98.5%
   * - size
     - 57,785 cells after synthesis, 52,697 without buffers and ties

Own checks on the same database
-------------------------------

Each own check ran in the same invocation, on r10's final database and views.

.. list-table::
   :header-rows: 1
   :widths: 25 12 63

   * - check
     - result
     - figures
   * - floorplan and scan
     - PASS
     - 74 checks
   * - clock tree
     - PASS
     - insertion 2.626 ns (limit 2.7), skew 0.353 ns (limit 0.6)
   * - utilization
     - PASS
     - 53.54%
   * - idle power
     - PASS
     - 8.83% of the workload's
   * - scan flush
     - PASS
     - 8 chains, 11,122 scan flops
   * - four-state
     - PASS
     - synthesis and final netlists, 7,173 edges each
   * - pair check
     - PASS
     - setup / hold difference 25 / 25 ps slow, 20 / 22 ps typical, 17 / 18 ps fast
   * - views budgets
     - PASS
     - 0.000 ps at all 638 timed ports, both modes, three corners
   * - row timing
     - PASS
     - links +1.263 / +0.838 ns slow, +4.749 / +0.286 ns fast; worst port +0.073 ns setup (``ret_ready``, slow),
       +0.080 ns hold (``s_axi_awaddr[12]``, fast)

The seam check (record s1) joined the own checks after ``a920c9d``. ``make seam-check`` on r10's GDS and LEF gave
``SEAM CHECK PASSED`` in 549 s: no marker of the main or extra deck in the seam zone, and 112 touching pairs on
Metal3, each a share pin and its twin.

Not covered
-----------

Metal density was not checked. The sign-off mutant check lists mutants 19 and 20 as survivors, which record x3
answers with formal runs. The seam check ran after the invocation, from the project at a later commit.
