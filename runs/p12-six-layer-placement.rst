Six-layer placement (p12)
=========================

The first placements of ``salina_rb6`` at six layers, from the first six-layer synthesis (68,783 cells, 12,808
flops, platform Liberty) on the outline that the floorplan derives from it: core 1,693.44 x 2,540.16 um, die
1,713.60 x 2,570.40 um, planned utilization 52.89%. Every stage reads the platform's standard-cell Liberty, as
sign-off does. Each run below changed one cause that the previous run's reports showed. Timing is at the slow
corner with placement parasitics, the functional SDC and 5% OCV. Figures of a placed database were read with
``report_checks`` after ``estimate_parasitics -placement``, those of the stitch stage from its repair log. All runs
were made in the development build at the pinned 8 threads.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - run
     - floorplan
     - result
   * - p12a
     - bands at the average density (45.0%), channels 83.16 um, each lane's SRAM in its region's group
     - global placement stopped at once: ``[ERROR GPL-0301] Utilization 140.557 % exceeds 100%.`` in ``lane_0``
       (209,251 um2 fixed in a 275,252 um2 region)
   * - p12b
     - as p12a, the SRAM out of the group
     - placed; the stitch stage's repair went from -6.662 to -3.289 ns and stopped (``RSZ-0062``); ``make report``:
       setup WNS -3.355 ns, TNS -1,399.6 ns
   * - p12c
     - as p12b, with the collector's and scoreboard's registers (1,408) in a north region
     - repair before legalization inserted 11,908 buffers; ``[ERROR DPL-0036] Detailed placement failed.`` on 40
       buffers
   * - p12d
     - the whole collector and scoreboard in the north region (10,082 cells), the retire stage free (157 cells)
     - placed; setup WNS -6.565 ns, TNS -3,866.8 ns on the placed database, every failing endpoint inside a lane
       or on the retire word
   * - p12e
     - as p12d, the south band at 55%, channels 158.76 um
     - 12 free retire cells could not be legalized (``DPL-0036``)
   * - p12f
     - as p12e, legalization searching 600 x 1,300 um
     - placed; setup WNS -2.972 ns, TNS -108.2 ns on the placed database; the stitch stage's repair went from
       -2.307 to +0.007 ns and
       found no setup violation after removing its repair chains; the legalization after it stopped on one
       repair buffer (``DPL-0036``)
   * - p12g
     - as p12f, every legalization of the flow searching 600 x 1,300 um
     - placed and stitched (place 520 s, stitch 383 s): the stitch stage's repair went from -2.307 to +0.007 ns,
       and ``flow/report.tcl`` on its database reads setup WNS -0.108 ns, TNS -1.272 ns (lanes' product
       registers), 83,272 cells, 50.41% utilization, 0 overflow at 30.42% usage, 8 chains of 1,601 flops; hold is
       repaired after the tree

Causes and fixes
----------------

**A region's SRAM counted twice (p12a).** The global placer fills the parts of a region's bounding box that have
no rows or lie outside its boxes with fixed dummies. Rows under each SRAM and its halo are cut, so the dummies
already stand for the SRAM. The floorplan also put the SRAM into the lane's group, where it counted a second time.
At four layers that left lane regions at 86% in the placer's count. With six layers' thinner channels it came to
140%. The SRAM now stays out of the group.

**The scoreboard spread over the die (p12b).** Cells of each unit were counted by band from the placed database:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - unit
     - run
     - where placed
   * - ``u_scoreboard``
     - p12b
     - from y = 726 to 2,510 um (10th to 90th percentile), 4,648 of 7,184 cells over the SRAM column's width
   * - each lane's ``u_lane``
     - p12b
     - about 1,400 of 2,058 cells in the west strip, the rest in the channel
   * - each lane's ``u_union``
     - p12b
     - all in the east strip

Lane 5's worst path ran from x = 863 um to 1,424 um and back four times between the channel and the strips, and
every lane's own paths failed by up to 3.4 ns. The scoreboard's cells had taken much of the channels and the
strips.

**A region is a fence (p12c).** With only the north units' registers in the north region, the north band held the
group's 1,414 cells and no other at the end of global placement, and 6,152 of the scoreboard's 7,101 cells lay
south of y = 1,270 um. The global placer keeps cells outside a group out of its region, so gates cannot follow
their registers into it. The region now holds both units whole. The retire word, its second word, the entry count
and the gates that ``ret_ready`` reaches (found by tracing forward from the port) stay free, since ``ret_ready``
comes from the south edge 3.2 ns into the cycle.

**Thin channels (p12d).** With the scoreboard in the north band the lanes still failed by up to 6.6 ns before
repair. At the average density in every band the south band took 1,262 um and each channel 83.16 um, so a lane's
half channel (792 x 38 um) holds about a third of its cells. The south band's units are mostly queues and sorter
entries, which place densely. At 55% there, the south band takes 1,035 um and each channel 158.76 um. Lane regions
are planned at 38% to 39%.

**Legalization reach (p12e, p12f).** A cell outside every region that global placement or repair leaves among the
lane regions finds its nearest free row at the lane band's edge, more than the legalizer's default of 100 rows
away. Every legalization now searches 600 um across and 1,300 um along the height.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - p12b
     - p12d
     - p12f
   * - setup WNS of the placed database (ns)
     - not read
     - -6.565
     - -2.972
   * - setup TNS of the placed database (ns)
     - not read
     - -3,866.8
     - -108.2
   * - setup WNS at the start of the stitch stage's repair (ns)
     - -6.662
     - not run
     - -2.307
   * - setup WNS at its end (ns)
     - -3.289
     - not run
     - +0.007
   * - channel (um)
     - 83.16
     - 83.16
     - 158.76

p12g is the start of the first full pass, at commit ``450a314``. Its placement picture was
committed as ``doc/salina_rb6_placed.png`` at that commit, and later passes have replaced it.

What was not checked: hold at placement, which the flow repairs after the tree, and every later stage, which the
first full pass covers.
