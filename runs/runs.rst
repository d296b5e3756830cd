Salina-RB runs
==============

Each row is one run of the flow at the slow corner (1.08 V, 125 C) with 5% OCV and 0.2 ns setup uncertainty.
Placement rows use parasitics estimated from placement; routed rows give the sign-off figures of ``signoff run``,
with parasitics extracted from the routed layout. Setup and hold slack are for the ``clk`` and ``aclk`` groups and the
reset recovery checks together. Overflow is from a global route allowed to congest at placement, and from the
flow's own global route in routed rows. The DRC count is the router's own check; the kit's deck is in the sign-off
record.

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 10 10 10 10 24

   * - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area
   * - p1
     - place, no timing repair
     - -9.764
     - -34,311
     - -0.747
     - 8,467
     - none
     - 1,259,732 um2 of cells, 49.2% utilization
   * - p2
     - stitch, repair_timing (read with ``test_mode`` low)
     - -1.942
     - -8,699
     - not read
     - not read
     - none
     - +0.6% over p1
   * - p3
     - stitch, repair_timing
     - -2.029
     - -5,497
     - not read
     - not read
     - none
     - +0.8% over the placed cells

   * - p4
     - stitch, repair_timing, global route estimate
     - -1.667
     - -7,164
     - -0.720 (fast -0.299)
     - 0
     - none
     - 1,236,768 um2 of cells, 49.2% utilization
   * - p5
     - stitch, timing-driven placement, scratch folder
     - -2.555
     - -1,987
     - -0.710 (fast -0.295)
     - 1
     - none
     - 1,277,989 um2 of cells, 50.5% utilization
   * - p6
     - stitch, RTL of ``1222b6d``
     - -0.007
     - -0.007
     - -0.710 (fast -0.295)
     - 0
     - none
     - 1,304,015 um2 of cells, 50.5% utilization
   * - r1
     - routed, fill, GDS; full sign-off without ECO
     - -9.048 (``scan_en`` into clock gates)
     - -2,724
     - -0.400 (fast -0.218)
     - 0
     - 0 router violations
     - 56.4% utilization with the tree and repair
   * - r2
     - r1's layout with the final stage of ``7c34afc``; full sign-off
     - -1.235
     - -446
     - -0.400 (fast -0.218)
     - 0
     - 0 router violations
     - 56.4% utilization
   * - p7
     - stitch, tie cells of eight loads, 23% allowance
     - +0.008
     - 0
     - -0.710 (fast -0.295)
     - 0
     - none
     - 1,312,123 um2 of cells, 48.2% utilization
   * - r3
     - ``make`` to GDS with the clock trunk and the ECO stage; full sign-off
     - -0.302
     - -4.15
     - met
     - 0
     - 0 router violations
     - 53.4% utilization with the tree and repair
   * - r4
     - r3's routed database, ECO stage with slew and capacitance mending; full sign-off
     - -0.219
     - -1.76
     - met
     - 0
     - 0 router violations
     - 53.4% utilization
   * - x1
     - r4's routed database, ECO stage in check-and-mend rounds with sign-off's Liberty and corner scale;
       sign-off ``slack`` and ``electrical`` only
     - -0.262
     - not read
     - met (fast +0.032)
     - 0
     - 0 router violations
     - r4's placement
   * - r6
     - ``make signoff`` in a fresh clone of ``7fe122b``: regions per lane, cells at SRAM pins, answer registers on the
       free clock, ECO rounds; full sign-off and own checks
     - +0.030
     - 0
     - met (fast +0.035)
     - 0
     - 0 router violations
     - 53.5% utilization
   * - r7
     - ``make signoff`` in a fresh clone of ``b805ae2``, stopped in the ECO stage, which could only size cells
     - -0.245 (ECO's timing of the routed database)
     - -2.92
     - -0.005 (ECO's timing, fast)
     - 0
     - 0 router violations
     - 53.5% utilization
   * - r8
     - ``make signoff`` at ``67cefe0`` on r7's stages through detailed routing: ECO rounds with driver
       strengthening; full sign-off, ``--release`` sign-off and own checks; views rebuilt at ``b66e124`` (release 1.0)
     - +0.095
     - 0
     - met (fast +0.044)
     - 0
     - 0 router violations
     - 53.5% utilization
   * - r10
     - one ``make signoff`` in a fresh clone of ``a920c9d`` with an empty ``build/``: every stage, the views, the
       whole sign-off with ``--record``, ``--release`` sign-off and the own checks; repeats r8 exactly
     - +0.095
     - 0
     - met (fast +0.044)
     - 0
     - 0 router violations
     - 53.5% utilization
   * - dev11
     - release 1.1 trial with every stage on the platform's Liberty, stopped in the stitch stage
     - -2.225 (place)
     - -78.3
     - not read
     - not read
     - none
     - placement only
   * - r11
     - release 1.1: one ``make signoff`` in a fresh clone of ``5e964e2`` with an empty ``build/``: register buffers,
       sized leaf buffers, balancing lead; every stage, the views, the whole sign-off with ``--record`` and the own
       checks, then ``--release`` sign-off
     - +0.050
     - 0
     - met (fast +0.021)
     - 0
     - 0 router violations
     - 51.2% utilization
   * - e1
     - release 1.2 ECO on the development build's release 1.1 database: import of 3,307 cells, then an incremental
       route of the 5,675 touched nets, stopped in its 18th router iteration
     - not read
     - not read
     - not read
     - not read
     - 599 to 797 router violations (Metal4 shorts against supply vias)
     - +3,307 / -3,004 cells
   * - e2
     - the same import, every signal net routed again from a fresh global route; still routing when the session
       ended
     - not read
     - not read
     - not read
     - 0
     - 1,424 router violations after the 7th iteration
     - +3,307 / -3,004 cells
   * - e3
     - the import with new cells kept out of tiles past 65% cell area, then e1's incremental route, stopped in its
       14th router iteration
     - not read
     - not read
     - not read
     - not read
     - 586 router violations (559 Metal4 shorts) from the 11th iteration on
     - +3,307 / -3,004 cells
   * - e4
     - e3 with the flow's layer adjustments set before the incremental window, stopped after its 1st router
       iteration, whose counts equalled e3's
     - not read
     - not read
     - not read
     - not read
     - 14,220 and 3,009, as e3
     - +3,307 / -3,004 cells
   * - e5
     - the import with the new cells placed again by the global placer (released cells locked), then e3's
       incremental route, stopped after its 7th router iteration
     - not read
     - not read
     - not read
     - not read
     - 887 router violations (786 Metal4 shorts)
     - +3,307 / -3,004 cells
   * - e6
     - ``make eco-route`` at ``b1a8a06``: e5's import, every signal net routed again; the router converged
       (263 violations after its 3rd iteration), then the first antenna repair stopped with signal 11 on a diode
       name that the import had freed
     - not read
     - not read
     - not read
     - not read
     - stopped in the antenna repair
     - +3,307 / -3,004 cells
   * - e7
     - import at ``ed18d71`` with the diodes kept, the lane regions off while placing, and repair before routing
       (placement parasitics)
     - -0.674 (``ret_ready`` to ``ret_status``)
     - -5.207
     - -0.071
     - not read
     - not routed in this record
     - +3,307 and 1,018 repair buffers / -2,967 cells
   * - e8
     - e7's import routed twice: every signal net again (``make eco-route``), and the 6,909 touched nets alone
       (scratch, stopped by its violations after 64 iterations)
     - not read
     - not read
     - not read
     - 0
     - full route: 0 router violations after the 5th iteration; incremental: 18 Metal5 shorts on two nets
     - +3,307 and 1,018 repair buffers / -2,967 cells
   * - e10
     - the ECO's check-and-mend stage (one round), fill, views, own checks and ``signoff/salina_rb_eco.toml`` in the
       development build at ``962c23c``
     - -0.521 (sign-off, slow corner)
     - -3.232
     - +0.035 (ECO stage)
     - 0
     - 0 router violations; sign-off DRC had not ended at the record
     - 51.90% utilization
   * - e11
     - the logic behind ``ret_ready`` built per endpoint at its register; import, full route, one check-and-mend
       round, views, own checks and ``signoff/salina_rb_eco.toml`` in the development build at ``cee6427``
     - -0.0425 (sign-off, slow corner; ``she_in_valid`` to two ingest clock-gate enables)
     - -0.065
     - +0.022 (ECO stage)
     - 0
     - 0 router violations after the 5th iteration, 232 diodes; sign-off DRC had not ended at the record
     - +3,378 and 1,040 repair buffers / -3,022 cells; 51.81% utilization
   * - e11, scratch
     - the import with its timing repair behind new logic and changed nets only; full route, one round, views,
       own checks and the whole sign-off in a scratch build at ``dd91bdd``
     - +0.044 (sign-off, slow corner)
     - 0
     - +0.035 (sign-off, shift mode, fast corner)
     - 0
     - 0 router violations after the 5th iteration, 246 diodes; sign-off DRC and LVS clean (whole sign-off at
       ``c0c3635``: 29 checks pass, goals and record fail)
     - +4,438 / -3,022 cells at sign-off; 88 moved
   * - e12
     - attempts at the size goals ``cells_added`` and ``cells_moved``: four scratch imports (tile density 0.85,
       placer density 0.95, gain-based buffering, released sizes fitted in place)
     - -0.278 to -0.305 (import, placement parasitics)
     - not read
     - -0.071 (import)
     - 0
     - not routed
     - 1,025 to 1,047 repair buffers; 0 released cells moved by the import with sizes in place
   * - r13
     - ``make signoff`` in a fresh clone of ``cd377ec`` with an empty ``build/``: release 1.1 rebuilt (byte-identical
       final database) and signed off, the ECO built on it and signed off, both with ``--record``, and every own
       check of both levels
     - +0.044 (ECO, slow corner; release 1.1: +0.050)
     - 0
     - +0.036 (ECO, fast corner; release 1.1: +0.021)
     - 0
     - ECO: every net routed again, clean; DRC and LVS clean at both levels
     - ECO +4,438 / -3,022 cells, 88 moved; release 1.1: SIGNOFF PASS; ECO: SIGNOFF OPEN (three size goals pending)
   * - p12a to p12g
     - six-layer placement at ``salina_rb6``: the SRAM counted twice in its region (p12a), the scoreboard spread over
       the die (p12b), a region as a fence (p12c), thin channels (p12d), the legalizer's reach (p12e, p12f); p12g
       stitched
     - -0.108 (p12g, after the stitch stage; -3.289 in p12b)
     - -1.272 (p12g)
     - not repaired before the tree
     - 0 (p12g, global route allowed to congest)
     - not routed
     - 83,272 cells, 1,553,277 um2, 50.41% (p12g)
   * - r14
     - first six-layer pass: tree and global route at ``00bcf68``, detailed route running; a scratch pass at
       ``ab3d408`` with the retire stage moved to its pins reached the tree stage
     - -0.694 (r14, global route); -0.284 (scratch, tree)
     - -20.118 (r14, global route)
     - +0.046 (r14, global route)
     - 0
     - not finished
     - 83,272 cells placed
   * - r15
     - pass on the mended sorter, placement with the timing-driven repair virtual at overflow 0.15 (``2ad51cc``),
       scratch build; r15a and three other placements before it
     - -0.162 (global route); -1.737 (routed, extracted, before the ECO's repair); -31.503 placed in r15a
     - -566.423 (routed, before the ECO's repair)
     - -0.008 (routed, before the ECO's repair)
     - 0
     - 0 router violations, 0 antenna nets after three rounds
     - 83,111 cells placed, 50.45%
   * - r16
     - trial pass on ``f7436ef`` (share words held before the first own word), wires estimated at the fitted
       capacitance from the tree stage on (``dc9940d``); scratch build
     - -2.569 (tree); -2.020 (stitch)
     - -1,146.9 (tree)
     - +0.050 (tree)
     - 134 (global route failed)
     - not routed
     - 67,082 cells after synthesis
   * - r17
     - pass on ``75d0e48``, the same flow, chains of repair buffers kept at global route (``781d84c``), ECO stage
       timing only; scratch build, routed and streamed, sign-off running
     - -1.356 (routed, extracted, no ECO repair); -1.178 (global route); -0.763 (tree)
     - -92.958 (routed, extracted)
     - -0.021 (routed, extracted)
     - 0
     - 0 router violations, 0 antenna nets after three rounds
     - 67,308 cells after synthesis

Records: ``p1-p3-placement.rst``, ``p4-placement.rst``, ``p5-placement.rst``, ``p6-placement.rst``, for the
clock tree ``c1-clock-tree.rst``, and for the routed runs and the sign-off ``r1-r2-signoff.rst`` and
``r3-signoff.rst`` with r4 (p7 is r3's placement), for the ECO stage's correlation ``x1-eco-correlation.rst``,
for the scoreboard's answer registers ``x2-scoreboard-answers.rst``, and for the surviving mutants
``x3-mutants.rst``, for the clean build ``r6-signoff.rst``, and for the clean build r7 with the release run r8
``r7-r8-signoff.rst``, for the clean run r10 ``r10-signoff.rst``, for the rise of the insertion delay and idle
power ``c2-insertion-idle-power.rst``, for the abutment seam ``s1-seam.rst``, for the power by clock network stage and unit ``p11-power-breakdown.rst``,
for release 1.1 ``r11-release-1.1.rst``, and for the release 1.2 ECO's import and routing (e1 to e11) and the size goals' attempts (e12) ``e1-eco-import-route.rst``, and for release 1.2's clean run ``r13-release-1.2.rst``, and for the six-layer placement ``p12-six-layer-placement.rst`` and the first six-layer pass ``r14-first-full-pass.rst``, and the pass on the mended sorter ``r15-mended-sorter-pass.rst``, and the passes on the held share words ``r16-r17-held-share-words.rst``. The figures of each
``signoff run --record`` are in ``signoff.csv``. p1 is the flow's first run on the RTL of commit
``023a84b``; p2 and p3 were run from the flow's scripts in scratch folders; p4 is ``make report`` at commit
``0d48e10``.
