Salina-RB releases
==================

Salina-RB is a flat hard macro at 140 MHz in IHP SG13G2 with four silicon layers (``NUM_LAYERS`` = 4), two table
SRAMs and four geometry SRAMs. A release is named by the commit that its clean run built. Later commits on the same
line change only documents, run records and test targets outside the flow.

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
     - @@R11VERDICT@@
   * - ``signoff run signoff/salina_rb.toml --release`` on r11's database
     - @@R11RELEASE@@

``signoff/pending`` is empty. The run record is *Release run r11* in ``runs/``.

.. list-table:: Release 1.0 (run r10) against release 1.1 (run r11)
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - 1.0
     - 1.1
@@R11TABLE@@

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
- The clock insertion delay is 2.626 ns against a limit of 2.7 ns. Its rise since run r3 comes from the
  free-running answer registers of the scoreboard (record c2).
