Salina-RB releases
==================

Salina-RB is a flat hard macro at 140 MHz in IHP SG13G2 with four silicon layers (``NUM_LAYERS`` = 4), two table
SRAMs and four geometry SRAMs. A release is named by the commit that its clean run built. Later commits on the same
line change only documents, run records and test targets outside the flow.

The clock insertion and skew figures of releases 1.0 to 1.2 below were read by the clock tree check
(``scripts/clock_tree``) with the slow corner's cells on nominal wire capacitance. Release 2.0's check reads the
slow corner's own extraction, with every capacitance scaled by 1.12.

Release 1.2
-----------

Release 1.2 adds ``LAYER_DISABLE`` (*Salina-RB interface*, Layers out of service) as a functional ECO on release
1.1's routed database. It is the ECO's database of run r13, one ``make signoff`` from a fresh clone of commit
``cd377ec`` with an empty ``build/``, which rebuilt release 1.1's database byte for byte and the ECO on it. ``ID``
reads ``0x5242_0204`` from release 1.2 on.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - run
     - verdict
   * - ``make signoff`` at ``cd377ec``, release 1.1's level with ``--record`` (r13)
     - SIGNOFF PASS, 28 checks passed, with the kit's extra DRC rules; every own check passed
   * - the same invocation, the ECO level with ``--record`` (r13)
     - SIGNOFF OPEN, 28 checks passed; open: the goals ``cells_added``, ``cells_moved`` and ``nets_rerouted``;
       every own check passed
   * - ``signoff run signoff/salina_rb_eco.toml --release`` on r13's ECO database
     - SIGNOFF FAIL, 29 checks passed, record 25 of 25; failed: goals, the three pending ones, since a release
       admits no open item

The three open goals stand in ``signoff/pending`` with their figures, causes and attempts (records e1 to e8, e11,
e12), and release 1.2 goes on from r13's ECO database with them, as the ECO's plan allows for a target missed after
three well-founded attempts. The run record is *Clean run r13* in ``runs/``.

The chip team replaces the netlist, the three Liberty models with their minimum-delay views, the SPEF, the views
SDC (written again from the ECO's database, whose clock arrivals set their port references) and the GDS, since the
ECO changes cells and wires inside the outline. The LEF and the share-port pin order stay those of release 1.1,
which ``make eco-views-unchanged`` compared byte for byte in r13, and so do the outline, the pins and the supply
straps.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure (r13 sign-off and own checks)
     - release 1.1
     - release 1.2
   * - setup, functional, slow / typical / fast
     - +0.050 / +1.600 / +2.308 ns
     - +0.044 / +1.496 / +2.199 ns
   * - hold, functional, slow / typical / fast
     - +0.074 / +0.035 / +0.021 ns
     - +0.104 / +0.060 / +0.036 ns
   * - shift setup / hold, slow / typical / fast
     - +7.215 / +0.168, +8.442 / +0.074, +8.934 / +0.021 ns
     - +7.084 / +0.183, +8.397 / +0.081, +8.905 / +0.035 ns
   * - throughput with one readout silent
     - 39.94% (nothing can be disabled)
     - 100% with its layer disabled; share 3, request 30 cycles
   * - workload power (typical), of it the clock network
     - 120.47 mW, 39.24 mW
     - 121.07 mW, 39.36 mW
   * - idle standard-cell power
     - 7.504 of 108.280 mW (6.93%)
     - 7.531 of 108.877 mW (6.92%)
   * - clock insertion, skew (slow cells, nominal wires)
     - 2.280 ns, 0.347 ns
     - 2.314 ns, 0.352 ns
   * - utilization
     - 51.22%
     - 51.82%
   * - IR drop (sign-off's worst rail)
     - 0.109%
     - 0.108%
   * - cells after synthesis; without buffers and ties (sign-off's ``size``)
     - 57,785; 52,697
     - 59,115; 53,976
   * - scan flops, chains
     - 11,122 in 8 chains
     - 11,146 in 8 chains of 1,390 to 1,407
   * - pair check, largest difference setup / hold at slow
     - 19 / 19 ps
     - 29 / 31 ps (limit 50 ps)

Release 1.1 stays buildable: its RTL, model, testbench and flow scripts are unchanged, and ``make`` at any later
commit rebuilds its database in ``build/flow/``.

Release 1.1
-----------

Release 1.1 is commit ``5e964e2``. Run r11 built it in one ``make signoff`` from a fresh clone with an empty
``build/``. It keeps release 1.0's RTL, outline, pins, testbench and reference model, and takes back clock power
and insertion margin:

- each trunk tap that drove gates and registers together now drives the registers through a buffer of their own,
  so the scoreboard's free-running answer registers no longer set the balancing target;
- the leaf buffers of the clock trees are sized down from ``sg13g2_buf_16`` to the smallest that keeps a 0.10 ns
  edge at the slow corner;
- balancing aims each branch at the latest branch less a lead of 0.15 ns, where the branch's setup slack and the
  port budgets allow it (specification, Clocks);
- the stages from the clock tree onwards time with the same standard-cell Liberty as sign-off (the platform's
  0.1.3), and each stage reads the SDC once its tree is balanced and its wires are known.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - run
     - verdict
   * - ``make signoff`` at ``5e964e2``, from synthesis to the views, the whole sign-off with ``--record`` and the
       own checks (r11)
     - SIGNOFF PASS, 28 checks passed, with the kit's extra DRC rules; every own check passed
   * - ``signoff run signoff/salina_rb.toml --release`` on r11's database
     - SIGNOFF PASS, 29 checks passed, none open (run after ``make signoff`` had written its ``--record`` figures)

``signoff/pending`` held no row then. The run record is *Release run r11* in ``runs/``. The hand-off views are those listed
under release 1.0 below, rebuilt from r11's database by ``make views``.

Checks on the views of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - check
     - result (r11's views)
   * - pair check, two abutted instances from the views against flat timing
     - setup / hold within 19 / 19 ps slow, 14 / 18 ps typical, 12 / 14 ps fast (limit 50 ps)
   * - row of four instances from the views alone (``make row-timing``)
     - links +1.339 / +0.643 ns at slow; worst port +0.355 ns setup at ``clu_valid`` (slow), +0.029 ns hold at
       ``clu_tag[1]`` (fast)
   * - port budgets of the views SDC against sign-off's (``make view-budgets``)
     - 0.000 ps difference at all 638 timed ports, both modes, three corners (limit 1 ps)
   * - seam of two abutted instances (``make seam-check``)
     - no DRC marker of the main or extra deck in the seam zone; only the 112 share pins touch

The mean clock arrival at the registers is 0.09 to 0.18 ns earlier than in release 1.0 (integration notes,
Clocks), so a chip tree balanced to release 1.0's views must be balanced again.

Known limits of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Synthesis and placement up to the stitched database still read the kit's standard-cell Liberty (0.1.4). Every
  later stage, sign-off and the views read the platform's (0.1.3). Moved to the platform's, placement scattered the
  scoreboard and its stitch stage did not converge (record r11).
- The 482 upper clock tree buffers keep ``sg13g2_buf_16``.
- The row of four has +0.029 ns of hold at the south port ``clu_tag[1]`` at the fast corner.
- The DRC checked no metal density, the release run leaves out the kit's extra rules that ``make signoff`` runs,
  and the seam check runs no density or antenna rules.
- Mutants 19 and 20 survive the bench and are answered by ``make formal-mutants`` as in release 1.0.

.. list-table:: Release 1.0 (run r10) against release 1.1 (run r11)
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - 1.0
     - 1.1
   * - setup, functional, slow / typical / fast (ns)
     - +0.095 / +1.460 / +2.241
     - +0.050 / +1.600 / +2.308
   * - hold, functional, slow / typical / fast (ns)
     - +0.181 / +0.092 / +0.044
     - +0.074 / +0.035 / +0.021
   * - shift setup / hold at slow and fast (ns)
     - +7.340 / +0.256, +8.919 / +0.070
     - +7.215 / +0.168, +8.934 / +0.021
   * - clock insertion, skew (``scripts/clock_tree``, slow cells, nominal wires)
     - 2.626 ns, 0.353 ns
     - 2.280 ns, 0.347 ns
   * - balancing buffers, register buffers
     - 1,747, none
     - 280, 8
   * - clock slew at typical, port skew
     - 39 ps, 0.270 ns
     - 76 ps, 0.215 ns
   * - mean register clock arrival, ``clk``, slow / typical / fast (ns)
     - 2.294 / 1.469 / 1.005
     - 2.110 / 1.348 / 0.919
   * - workload power, typical (sign-off)
     - 159.04 mW
     - 120.47 mW (goal at most 156.0)
   * - idle standard-cell power, and its share of the workload's
     - 12.96 mW, 8.83%
     - 7.50 mW, 6.93%
   * - clock network power in the workload (record p11, ``scripts/unit_power``)
     - 77.35 mW
     - 39.24 mW
   * - utilization, cell area
     - 53.54%, 1,506,382 um2
     - 51.22%, 1,422,432 um2
   * - IR drop VDD / VSS
     - 0.159% / 0.126%
     - 0.109% / 0.087%
   * - pair check, largest setup / hold difference, slow
     - 25 / 25 ps
     - 19 / 19 ps
   * - row of four, links at slow; least port hold (fast)
     - +1.263 / +0.838 ns; +0.080 ns
     - +1.339 / +0.643 ns; +0.029 ns

Release 1.0
-----------

Release 1.0 is commit ``b66e124``. Run r10 built it in one ``make signoff`` from a fresh clone of commit
``a920c9d`` with an empty ``build/``. That commit differs from ``b66e124`` only in documents and run records. The
run repeated the earlier release run r8 exactly: the netlists, DEF, LEF and Liberty views are byte-identical, and
the two GDS files are equal under KLayout's layout comparison.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - run
     - verdict
   * - ``make signoff`` at ``a920c9d``, from synthesis to the views, the whole sign-off with ``--record`` and the
       own checks (r10)
     - SIGNOFF PASS, 28 checks passed, with the kit's extra DRC rules; every own check passed
   * - ``signoff run signoff/salina_rb.toml --release`` on r10's database
     - SIGNOFF PASS, 29 checks passed, none open
   * - ``make seam-check`` on r10's GDS, from commit ``3592637``
     - SEAM CHECK PASSED: no DRC marker at the seam of two abutted instances, and only the 112 share pins touch

The run record is *Clean run r10* in ``runs/`` (r8 is in *Clean build r7 and release run r8*).

Hand-off views
~~~~~~~~~~~~~~

``make views`` builds the views from the final database alone and lists each with its SHA-256, the commit and the
database in ``build/views/manifest.tsv``. *Salina-RB integration notes* explains how to use them.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - file
     - content
   * - ``build/flow/final.gds``
     - layout with the standard cells' and SRAMs' layouts merged in
   * - ``salina_rb.lef``
     - abstract: pins on Metal4 north and south and on Metal3 west and east, VDD and VSS as TopMetal1 straps,
       nothing on TopMetal2
   * - ``salina_rb_<corner>.lib``, ``salina_rb_<corner>_early.lib``
     - timing models at the slow, typical and fast corners, with latest and earliest clock-to-output arcs
   * - ``salina_rb.v``, ``salina_rb_pg.v``
     - final netlist without and with supply connections
   * - ``salina_rb_<corner>.spef``
     - extracted parasitics per corner
   * - ``salina_rb_<corner>.func.sdc``, ``salina_rb_<corner>.shift.sdc``
     - constraints per mode and corner in plain SDC, with the port budgets' clock reference as ``-reference_pin``
   * - ``share_pin_order.csv``
     - share-port pin order, mirrored between the west and east edges
   * - ``manifest.tsv``
     - the list above with sizes, SHA-256, commit and database

Checks on the views of release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - check
     - result (r10's views, equal to r8's at ``b66e124``)
   * - pair check, two abutted instances from the views against flat timing
     - setup / hold within 25 / 25 ps slow, 20 / 22 ps typical, 17 / 18 ps fast (limit 50 ps)
   * - row of four instances from the views alone (``make row-timing``)
     - links +1.263 / +0.838 ns at slow; worst port +0.073 ns setup at ``ret_ready`` (slow), +0.080 ns hold
       (fast)
   * - port budgets of the views SDC against sign-off's (``make view-budgets``)
     - 0.000 ps difference at all 638 timed ports, both modes, three corners (limit 1 ps)

Known limits of release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The release run's DRC ran the kit's main deck (590 rules); the kit's extra rules are left out of a release run
  of over 10,000 cells, and the run of ``make signoff`` covers them. Neither checked metal density.
  The seam check runs no density or antenna rules.
- The flow's stages before the ECO read the kit's standard-cell Liberty (revision 0.1.4), while sign-off, the ECO
  and the views read the platform's (0.1.3). With the kit's tables the block reads ``ret_ready`` -0.007 ns of setup
  at the slow corner.
- Mutants 19 and 20 survive the bench. ``make formal-mutants`` proves that neither changes a port from a free
  power-up state, the same in both designs. Mutant 19 is compared from the point at which both synchronizers hold
  the power-up reset, since no port value is defined before it (record x3). The longest proof, the table path of
  mutant 20, took 7,131 s against its 7,200 s time-out, so a repeat can end undecided.
- The Liberty models characterize each share input with its twin output as the driver. A share input driven by any
  other cell is outside the models, so the share sides at the row's two ends must be tied off as the integration
  notes describe.
- The clock insertion delay is 2.626 ns (slow cells, nominal wires) against a limit of 2.7 ns. Its rise since run
  r3 comes from the free-running answer registers of the scoreboard (record c2).
