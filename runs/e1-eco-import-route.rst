ECO import and routing of release 1.2 (e1 to e11)
=================================================

Release 1.2's patch (``eco/layer_disable.patch``) was taken into a copy of release 1.1's routed database
(``build/flow/final.odb`` of the development build, whose synthesis netlist and stitched database are byte-identical
to run r11's) by ``make eco-import``, at commit ``cd24b1c`` with the scan rule of ``383d176``. These runs decided
how the ECO is routed.

Import
------

``eco/cones.py`` compared the patched synthesis with release 1.1's. The released synthesis script maps every
changed module afresh, so 2,227 endpoints differ in structure. Random simulation on shared leaves and a SAT proof of
the rest left 636 whose function changed; the other 1,591 keep their released cones. From
``build/eco/flow/import_report.txt``:

.. code-block:: text

   changed endpoints 684
   new flops 24
   removed flops 0
   cells added 3307
   cells removed 3004, and 158418 filler cells before the edit
   nets touched 5675
   chain spread 17 flops
   released cells moved 0

The first version of the stitching rule kept the chains within three flops of each other, which put three scan
links of 1.4, 2.1 and 3.5 mm across the die for the four ``aclk`` flops. The rule now takes the link that lengthens
a chain least, and the chains hold 1,390 to 1,407 flops.

e1: incremental route of the touched nets
-----------------------------------------

The first routing stage marked the 5,675 touched nets for an incremental global route (their pins taken off and put
back inside ``global_route -start_incremental`` / ``-end_incremental``, 2,368 of them losing released wires) and
ran the detailed router on them. The router did not converge:

.. code-block:: text

   [eco] 5675 nets to route
   [INFO DRT-0199]   Number of violations = 599.      (16th optimization iteration)
   Viol/Layer      Metal4   Via4 Metal5
   Short              561      0      8
   [INFO DRT-0199]   Number of violations = 797.      (17th)

It was stopped after 2,858 s. A second run of the same stage with two iterations wrote the router's report: 3,017
violations, 2,532 of them shorts (1,508 on Metal2, 909 on Metal4). 858 of the Metal4 shorts are signal wires across
the supply via stacks, and they lie in the scoreboard's band (x 600 to 1,200 um, y 1,400 to 2,200 um), where the
import put most of its 3,307 cells. For example ``net27627``, a released repair net driven by a ``sg13g2_buf_1`` at
y = 2,283 um, took 12 new loads spread from y = 1,882 to 2,124 um.

The incremental router routes the touched nets around the released wires, which it keeps in place, and the band
has no Metal4 tracks left for them. The import's size is set by the patch (the 256 ``entry_elapsed`` counter bits
are copied whole, since their count condition changed), so it cannot shrink without a different patch.

e2: every signal net routed again
---------------------------------

The routing stage now takes the wires off every signal net and routes the whole design from a fresh global route
with the flow's layer adjustments, as the flow's own route stage does. Every released cell keeps its place and
size, so the ECO still moves no released cell, but every net is rerouted, which misses the specification's target
of at most 7,000 rerouted nets.

The global route found no overflow, with 9% more wire than release 1.1's (7,978,968 against 7,300,144 um). The
detailed router converges much more slowly than release 1.1's route stage, which was clean after its fourth
iteration:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - router iteration
     - release 1.1 (r11)
     - e2
   * - 0th
     - 23,361 (8 min)
     - 26,675 (20 min)
   * - 1st
     - 5,047
     - 7,872
   * - 2nd
     - 4,264
     - 7,014
   * - 3rd
     - 151
     - 2,356
   * - 4th
     - 0
     - 2,010 (25 min)

The session ended its landing with e2 still routing. The cell density by 100 um tile shows where the import put
its cells (standard-cell area over tile area, with the new cells in each tile):

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - tile (x, y in um)
     - release 1.1
     - ECO
     - new cells
   * - 900 to 1,000, 2,200 to 2,300
     - 0.468
     - 0.797
     - 550
   * - 1,400 to 1,500, 1,500 to 1,600
     - 0.717
     - 0.780
     - 51
   * - 1,300 to 1,400, 1,900 to 2,000
     - 0.757
     - 0.744
     - 43
   * - 1,400 to 1,500, 1,800 to 1,900
     - 0.725
     - 0.726
     - 52

The import's cells crowd the tiles that release 1.1 already filled most, and one tile next to the scoreboard takes 550
of them, from 47% to 80% of its area. The next attempts are to legalize the new cells under a density limit per
tile, and to cut the import itself by patching the counters' count condition in place of copying the 256 counter
bits whole. A first try at the density limit, a scratch copy of the import stage that padded every new cell by
three sites on each side (``set_placement_padding -instances``) before legalizing, stopped the detailed placer with
signal 11, so the limit needs another way, such as moving each new cell to the least filled tile near its pins
before legalizing.

Density limit for the new cells
-------------------------------

The import stage now moves a new cell's target out of a 50 um tile that would pass 65% cell area (macros' overlap
left out of the tile's area), to the nearest tile with room, before it legalizes (``ECO_TILE_UM``,
``ECO_TILE_DENSITY`` in ``eco/eco.mk``). A scratch run of that stage on the same patch moved the targets of 1,263
of the 3,307 new cells; every other figure of the import report stayed as above. By 100 um tile:

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - tile (x, y in um)
     - e1 and e2 import
     - with the limit
     - new cells, e1 / with the limit
   * - 900 to 1,000, 2,200 to 2,300
     - 0.797
     - 0.688
     - 550 / 437
   * - 1,400 to 1,500, 1,500 to 1,600
     - 0.780
     - 0.707
     - 51 / 1
   * - densest tile
     - 0.797
     - 0.721 (1,300 to 1,400, 1,900 to 2,000)
     -

e3: incremental route of the limited import
-------------------------------------------

The incremental route of e1 was run again, in a scratch folder, on the import with the limit. It stalled as e1 did,
at 586 violations from its 11th to its 13th iteration, 559 of them Metal4 shorts, and was stopped:

.. code-block:: text

   violations by iteration: 14220 3009 2701 1010 949 894 804 765 748 708 703 586 586 586
   Viol/Layer      Metal4 Metal5
   Short              559      9

So the Metal4 shorts of the incremental route do not come from the tiles' fill. They stay near 560 with and
without the limit, which points at the incremental global route's guides rather than at the placement.

e4: the same, with the flow's layer adjustments
-----------------------------------------------

e3's route was run once more with the flow's global-route layer adjustments set before the incremental window
opened, since e1 and e3 had opened it without them. The router's counts were e3's to the violation (14,220 after
the 0th iteration, 3,009 after the 1st), so the adjustments did not change the incremental guides, and the run was
stopped there. That is the third attempt at the rerouted-net target, which stays open with e1's and e3's cause.

e2, on the import without the limit, had 1,424 violations after its seventh iteration (mostly Metal2 and Metal3
shorts) when the session ended.

e5: the new cells placed by the global placer
---------------------------------------------

The half-perimeter wire of every net, from cell origins, in release 1.1's database and in e3's import showed
where the extra wire of e2's global route came from (5,290 mm in release 1.1, 5,766 mm after the import):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - nets
     - release 1.1
     - e3's import
     - e5's import
   * - nets that the import removed (2,967) or added (3,307)
     - 260 mm
     - 539 mm
     - 309 mm
   * - released nets whose pins changed, growth
     -
     - +197 mm
     - +125 mm
   * - median of a new net
     - 17.7 um (removed nets)
     - 106.9 um
     -

The import aimed each new cell at the mean of its neighbours. That strings a copied cone along the line between
its far pins: a two-pin net between two new cells spanned 1,427 um, and a released two-pin net grew from 34 to
1,175 um. The import stage now places the new cells again with the global placer (``global_placement -density
0.85 -pad_left 1 -pad_right 1``), every released cell locked, and legalizes them again. The placer moved only the
3,307 new cells (2,338 at the top level and the rest inside the lane regions whose groups they had joined), in
47 s. A density of 0.70 gave 310.7 mm for the new nets against 309.4 mm at 0.85. In ``make eco-import`` at
``b1a8a06`` the legalized half-perimeter wire matched the scratch run's to the unit (5,067,707 um from pins), 57
new cells moved over 20 um in the last legalization (the largest 141.5 um), and no released cell moved.

The global route of every net on this import (scratch run g2, at four threads) had no overflow and 7,613,841 um
of wire, against 7,978,968 um for e2 and 7,300,144 um for release 1.1.

e5 then ran e3's incremental route of the 5,675 touched nets on this import, in a scratch folder at eight
threads. It stalled as e1 and e3 did, and was stopped after its 7th iteration:

.. code-block:: text

   violations by iteration: 11401 2694 2573 1096 1059 1037 927 887
   Viol/Layer      Metal4   Via4 Metal5
   Cut Spacing          0      7      0
   Metal Spacing       54      0     12
   Short              786      0     28

The shorter wire did not change the incremental route's Metal4 shorts. That is the fourth attempt at the
rerouted-net target; the routing stage stays the full route of e2, now on e5's import.

e6: the full route on e5's import
---------------------------------

``make eco-route`` at ``b1a8a06`` (development build, eight threads) took the wires off 71,200 signal nets and
routed every net again on e5's import. The detailed router converged much as release 1.1's route stage did:

.. code-block:: text

   violations by iteration: 24388 5446 4758 263 ...

After the detailed route, ``check_antennas`` found violations, and the first ``repair_antennas`` (192 nets
reported by the global router's check) stopped openroad with signal 11 in ``RepairAntennas::setDiodeLoc``, after
2,948 s. The router's antenna repair names a new diode ``ANTENNA_<n>`` from the first free number, found once a
session, and counts up from there without looking again. Release 1.1's diodes are ``ANTENNA_1`` to ``ANTENNA_318``;
the import had removed 37 of them with the swept nets (``ANTENNA_78``, ``ANTENNA_80`` to ``ANTENNA_87`` and others),
so the repair began at 78 and its second diode took the name ``ANTENNA_79``, which exists. The instance was not
created and the next call read it.

The import now keeps those 37 diodes where they stand and connects each to the net of the nearest new cell's
data input (3.8 to 55.3 um away), so no number below the highest is free. Cells removed fall from 3,004 to 2,967.
The run's log was overwritten when the stage was started again, so its later router iterations and its DRC report
are not kept; the counts above come from the session's reading of the log while it ran.

e7: repair before routing
-------------------------

Static timing of e6's import (``estimate_parasitics -placement``, slow corner, the flow's SDC) gave a setup slack
of -12.504 ns, a total of -2,600 ns and 4,218 slew, capacitance and fanout violators. The imported cones come as
synthesis leaves them, without the fanout buffers that the flow's placement stage adds, and they take released
nets as sources: on the worst path a released ``sg13g2_buf_1`` drove 134 pins and a new ``sg13g2_inv_1`` 258, with
edges of 5.6 to 7.5 ns.

A scratch run repaired the placed import with the released cells set ``dont_touch``; ``repair_design`` stopped
with RSZ-3006 on the first new net with released loads, since it may not reconnect them. Without ``dont_touch``,
``repair_design`` inserted 1,116 buffers in 563 nets and resized 316 cells (setup -3.282 ns), and
``repair_timing -setup`` took it to -0.087 ns; 98 released cells were resized, and 42 of them overlapped a neighbour
once the rest stayed locked.

The import stage now repairs the placed cones as the flow's placement and global-route stages do
(``repair_design -max_wire_length 1500``, then ``repair_timing -setup`` with the flow's ECO margin of 0.08 ns and
without buffer removal), and legalizes the new and the resized cells with every other released cell locked, as
the flow's ECO stage does. Two more findings went into the same stage:

- The lane regions are ``INCLUSIVE`` groups, and the first legalization had put each new cell in the group of the
  region where its target lay (in e5, 334 new cells in ``lane_0``, 183 in ``lane_1`` and more). The global placer
  then kept those cells inside their lane's region, far from the rest of their cones: after repair the worst path
  crossed eight ``wire*`` buffers between two gates of one counter cone (setup -0.916 ns). The patch changes no
  lane, so the regions and their groups are now taken off while the placer runs and made again after it, with the
  same boxes and released members (the placer stops with GPL-0304 on a region with no cell to move), and a new
  cell joins a group only where the placer left it inside the region.
- The stage reads the standard-cell views that the flow's stages from the clock tree onwards read.

``make eco-import`` at ``ed18d71``:

.. code-block:: text

   [eco] placed the new cells again with the global placer; 4 regions made again
   [eco] before repair: setup -12.307 ns, hold -0.071 ns
   [INFO RSZ-0038] Inserted 966 buffers in 497 nets.
   [INFO RSZ-0040] Inserted 100 buffers.
   [INFO RSZ-0051] Resized 455 instances: 448 up, 7 up match, 0 down, 0 VT
   [eco] after repair: setup -0.674 ns, hold -0.071 ns; 1018 repair buffers, 119 released cells resized
   [eco] legalized 3307 new cells, 6 moved over 20 um, largest move 39.1 um, 57 resized released cells moved

The worst path left runs from the input ``ret_ready`` (3.2 ns of external delay) through the released input
buffers and a new ``o21ai`` gate, then 13 ``wire*`` buffers, to ``u_scoreboard.ret_status[4]_reg``: the patch's
retire-status logic lies on the path from ``ret_ready`` to the retire registers, across the die from the port.
The eight worst endpoints are the eight ``ret_status`` bits (-0.470 to -0.674 ns).

What this means for the specification's targets: the repair adds 1,018 cells to the 3,307 imported, so
``cells_added`` will pass 4,000 (the derivation allowed 20% for repair and assumed buffered cones), and 57 resized
released cells move in legalization, so ``cells_moved`` will not be 0. Both are measured by the ECO's sign-off run.

e8: both routes on the repaired import
--------------------------------------

Both routes ran side by side at eight threads on e7's import (``ed18d71``).

The routing stage, ``make eco-route`` in the development build, took the wires off every signal net and routed
the whole design again. Its detailed router was clean after its fifth iteration, as release 1.1's route stage was
after its fourth:

.. code-block:: text

   violations by iteration: 23960 5292 4498 247 4 0

The incremental route of e3 (``route_incremental.tcl``, scratch folder), on the 6,909 nets that the import and its
repair touched, started far lower than on the unrepaired imports (5,394 after its 0th iteration, against 11,401 in
e5 and 14,220 in e3) and came down to 18 violations, where it stayed for its last 17 of 64 iterations (51 min):

.. code-block:: text

   violations by iteration: 5394 1176 1139 132 123 119 96 96 81 ... 57 19 ... 18 (x17)
   Viol/Layer      Metal5
   Short               18

All 18 are Metal5 shorts of two released repair nets, ``net27115`` and ``net24858``, that the router took upright
across the lane SRAMs on Metal5 (x = 454 to 549 um, y = 1,387 to 2,108 um), where they cross the SRAM grid's
horizontal VDD and VSS straps every 20 um. The unbuffered cones had caused the Metal4 shorts of e1 to e5; what is
left is the incremental global route's path for two nets over the SRAMs. Keeping the rerouted nets' guides off
the SRAMs (a global-route capacity adjustment over the macros before the incremental window) is the next attempt
at the rerouted-net target. The routing stage stays the full route.

The routing stage then ran its three antenna rounds (267, 5 and 1 diodes inserted; the router clean after each)
and ended with every net routed, no router violation and no net breaking an antenna rule, in 6,764 s: 55 minutes
to the first clean route, then about 15 minutes a round, since each round starts the detailed router over the
whole die.

e9: the check-and-mend rounds, and the retire-status paths
----------------------------------------------------------

``make eco-views`` in the development build ran the released ECO stage (``flow/eco.tcl``) on e8's routed
database. Its first extraction timed setup at -1.516 ns (TNS -18.055 ns, 74 endpoints under the 0.020 ns margin)
and hold at +0.018 ns (two endpoints under the margin), with no net over a slew or capacitance limit. The first
repair sized 134 cells and added 24 (22 driver buffers, 2 hold buffers); ``repair_timing`` left the worst endpoint,
``u_scoreboard.ret_status[4]_reg/D``, at -1.402 ns.

The import's placement shows why. The retire registers ``ret_status`` stand by the south ports (``eco_u_scoreboard
._08331_``, which drives bit 4, at y = 389 um; the port ``ret_ready`` at y = 0), and the scoreboard's skid
registers in the north band. The input ``ret_ready`` climbs through the released input buffers to the skid logic
(``u_scoreboard._7563_`` at y = 2,158 um), and the patched retire-status cone joins it there with
``skid_status[4]`` (``eco_u_scoreboard._08329_`` at y = 2,155 um), then runs 1.8 mm back south to the register
through 13 ``wire*`` buffers. Release 1.1's worst path to the same register (placement parasitics, slow corner)
started at ``u_scoreboard.head[1]_reg`` and arrived at 8.543 ns, 0.189 ns early, with four buffers on its way
south. After the first round's repair and reroute (2,099 s), the second extraction timed setup at -0.522 ns (TNS
-3.237 ns, 8 endpoints under the margin) and hold at +0.035 ns, with no slew or capacitance break; the second
repair found one cell to size. Its incremental global route then stopped the stage with GRT-0116 (congestion),
after warning that it could not restore two nets from their guides (GRT-0304, ``u_scoreboard._1246_`` and
``u_scoreboard._4886_``, a pin not covered), so the stage wrote no database after 2,343 s. The ECO level now runs
the released stage with one round (``ECO_ROUNDS=1`` on its command line, the script unchanged), which keeps the
first round's database, the better of the two. The ways left are in the patch: to
take ``ret_ready`` into the retire-status logic near the retire registers, or to register the skid status before
it goes south (each a change of the patch, with its review row and tests), or in the import, to place the joining
gate by the registers, which moves the long wire onto the ``ret_ready`` side of the path and has not been timed.

e10: views, own checks and the ECO's sign-off in the development build
-----------------------------------------------------------------------

``make eco-views`` at ``962c23c`` reran the ECO stage with one round (2,183 s; round 1 timed setup at -0.522 ns
and hold at +0.035 ns, as in e9), filled, wrote the final database and GDS, and wrote the ECO's views. Its first
try failed on the LEF: the views sub-make took the released database and work folder from the parent make's
exports, which ``eco/eco.mk`` now names.

``signoff run signoff/salina_rb_eco.toml -j 8 --record`` on that database, started at 10:12:

.. code-block:: text

   FAIL  slack        41 of 42 items passed, 480 s
           fail setup/func/slow_1p08V_125C: -0.52103 ns (at least 0), ret_ready to u_scoreboard.ret_status[4]_reg/D;
           8 of 22865 endpoints miss, by 3.232 ns in all
   PASS  frozen       6 of 6 items passed, 738 s
   PASS  equiv        6 of 6 items passed, 1010 s
   PASS  lvs          11 of 11 items passed, 1939 s

Every other check that had ended by 11:08 passed (lock, design, bench, structure, placement, grid, antenna,
crossings, coverage, macros, parasitics, electrical, corners, exceptions, clocks, constrained, sdc, power, routing,
gatesim, rtl, ir, mutants). The sign-off's setup slack agrees with the ECO stage's last timing (-0.522 ns).
``make eco-checks`` found the LEF and the share-port pin order byte-identical to release 1.1's, the clock tree
within its limits (insertion 2.316 ns, skew 0.367 ns), utilization at 51.90%, idle standard-cell power at
7.533 mW (6.92% of the workload's), and the scan trace of 8 chains and 11,146 scan flops passing; the flush and
the later own checks had not ended at 11:23.


e11: the logic behind ``ret_ready`` built afresh at its registers
------------------------------------------------------------------

e10's setup miss is a placement of the patch's retire logic, not a fault of the patch. ``ret_ready`` is a south
input with 3.2 ns of external delay (integration notes, *Port budgets*). Release 1.1 joins it with ``ret_valid`` in a
gate (``u_scoreboard._7563_``) in the scoreboard's north band, beside the skid registers, because the released
head and occupancy logic needs it there. The cone comparison proved the patched retire-status cone's handshake net
equal to that gate's output and reused it, so the new logic sat in the north band and ran 1.8 mm back south to the
``ret_status`` registers by the ports: 13 ``wire*`` buffers, 1.96 ns (e10's worst path). Release 1.1's own path to
those registers already made that round trip, with 0.19 ns to spare at placement (e9); the patch adds two gate
levels to it.

Every import below ran by ``make eco-import`` in a scratch folder, with release 1.1's database of the development
build, at the pinned 8 threads, and was timed at placement (``estimate_parasitics -placement``, slow corner, the
flow's SDC) after the import's repair:

.. list-table::
   :header-rows: 1
   :widths: 44 14 42

   * - import
     - setup
     - worst path
   * - e7 (``ed18d71``), as e10's database
     - -0.674 ns
     - ``ret_ready`` to ``ret_status``, through the reused north gate
   * - the logic behind ``ret_ready`` built afresh (63 cells), placed by the global placer
     - -0.932 ns
     - ``ret_ready`` to ``ret_status``: the new handshake gate took ``ret_ready`` from the far end of its released
       buffer tree, in the north band, and stayed there
   * - the same, with the timing-driven global placer (its repair kept virtual)
     - -1.165 ns
     - as above; the placer's repair, kept as in the flow's placement, had removed 746 buffers and resized 278
       cells, released ones among them, so it ran virtual; the import took 1,761 s
   * - new inputs from ``ret_ready`` kept on the port's own net, and each new cell at the centre of the registers
       that it feeds
     - -0.411 ns
     - ``ret_ready`` to ``ret_status``: the shared load-enable gate feeds both the north ``ret_tag`` registers and
       the south ``ret_status`` registers, and its centre lay midway
   * - the same, but a cell whose loads lie on both sides of the die at the port
     - -0.468 ns
     - ``head[0]`` to ``ret_tag[10]``: the north retire signal now ran south to the gate by the port and back
   * - each changed endpoint with its own copy of the logic behind ``ret_ready`` (124 cells), at its register
     - -0.123 ns
     - ``request_entry[1]`` to ``inc_answers_unmatched[1]``, which does not pass ``ret_ready``; the twelve worst
       endpoints hold no ``ret_ready`` path

The last is what the import now does (commit ``cee6427``): ``eco/cones.py --fresh-ports ret_ready`` builds the
patched logic whose fan-in holds ``ret_ready`` afresh for each changed endpoint instead of reusing released nets,
the import keeps those cells' ``ret_ready`` inputs on the port buffer's net (43 inputs), and places each copy at
the register that it feeds before legalization and repair. Its report:

.. code-block:: text

   cells added 3378
   cells removed 3022, and 158418 filler cells before the edit
   nets touched 6987
   chain spread 17 flops
   released cells moved 0, and 60 resized released cells
   repair buffers 1040
   released cells resized 135

   [eco] before repair: setup -13.723 ns, hold -0.071 ns
   [eco] after repair: setup -0.123 ns, hold -0.071 ns; 1040 repair buffers, 135 released cells resized
   [eco] legalized 3378 new cells, 4 moved over 20 um, largest move 32.4 um, 60 resized released cells moved

The copies add 61 cells to the 63 that one shared copy needed, and 18 more released cells are swept (3,022 against
3,004 before the diodes were kept), since the new logic no longer holds the released gates that it reused. The
ingest clock-gate enables that follow at -0.09 to -0.01 ns at placement were there in e7's import too; release
1.1's sign-off met them after extraction.

A repeat of e7's scratch repair with the released cells set ``dont_touch`` stopped the same way (RSZ-3006 on
``eco_u_collector.next_mask[9]``, whose loads are released registers), so resized released cells still move in
legalization (60) and ``cells_moved`` stays above its target of none.

The ECO's stages on that import
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make eco-views`` at ``cee6427`` in the development build took the import above through the ECO's full route,
the released check-and-mend stage with one round, fill, GDS and views:

.. code-block:: text

   [eco] import: done in 303 s
   [INFO DRT-0199]   Number of violations = 23941.   (then 5415, 4434, 171, 0)
   [INFO GRT-0015] Inserted 224 diodes.               (then 7 and 1; no antenna net left)
   [eco] route: done in 5331 s
   [flow] round 0 timed: setup WNS -1.822 ns, TNS -25.452 ns, 162 endpoints below 0.020 ns; hold WNS 0.022 ns
   [flow] repair added 16 cells (eco1_driver 16), resized 138, moved 0 others and removed 0
   [flow] round 1 timed: setup WNS -0.042 ns, TNS -0.064 ns, 3 endpoints below 0.020 ns; hold WNS 0.022 ns,
          0 endpoints below 0.020 ns; 0 nets over a slew or capacitance limit
   [flow] ECO took 1465 s

``signoff run signoff/salina_rb_eco.toml -j 6`` on that database (without ``--record``, started at 15:47):

.. code-block:: text

   FAIL  slack        41 of 42 items passed, 382 s
           fail setup/func/slow_1p08V_125C: -0.042503 ns (at least 0), she_in_valid to
           u_ingest.u_clock_gate.u_cell_tile_7_4/GATE; 2 of 22865 endpoints miss, by 0.06496 ns in all
   PASS  frozen       6 of 6 items passed, 444 s
   PASS  equiv        6 of 6 items passed, 716 s
   PASS  lvs          11 of 11 items passed, 1275 s
   PASS  drc          3 of 3 items passed, 3352 s
   FAIL  goals        12 of 15 items passed, 0 s
           fail cells_added: 4434 (at most 4000)
           fail cells_moved: 89 (at most 0)
           fail nets_rerouted: 56650 (at most 7000) [open: ...]
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for salina_rb-eco: run once with --record, and commit it
   SIGNOFF FAIL salina_rb-eco (not signed off): 28 passed; failed: slack, goals, record

Lock, design, size, structure, bench, antenna, coverage, crossings, grid, placement, parasitics, electrical,
corners, macros, exceptions, clocks, constrained, sdc, routing, power (121.09 mW), gatesim, ir, rtl and mutants
passed too; cells_removed (3,022) and cells_resized (177) met their goals. The record check wants the row that a
``--record`` run writes, which this development run left out on purpose.

The two failing endpoints are release 1.1's logic alone: ``she_in_valid`` (2.5 ns of external delay) through the
ingest's valid decode and its fanout tree to two clock-gate enables, which release 1.1 met with +0.050 ns. On that
path the import's timing repair had added ``rebuffer40366`` and resized and moved ``rebuffer38266``
(``sg13g2_buf_8`` to ``_16``), working on a path that placement parasitics showed 0.09 ns short, and the full
reroute changed its wires. ``make eco-checks`` on the same database: LEF and share-port pin order unchanged from
release 1.1, insertion 2.332 ns and skew 0.372 ns, utilization 51.81%, idle standard-cell power 7.535 mW (6.92%
of the workload's 108.903 mW), scan trace and flush of 8 chains and 11,146 scan flops, four-state on both
netlists, pair check (worst boundary slack within 2 ps of flat at all three corners; the largest difference of one
path, 29 to 31 ps, is the figure that the check holds to 50 ps), views budgets, row timing and
the seam check passed: every own check of the ECO level.

A second check-and-mend round, run on a copy of the routed database with ``ECO_ROUNDS=2`` (the released stage
unchanged), routed without the GRT-0116 stop of e9, resized 10 cells and left setup at -0.042 ns: its rebuffering
of the fanout net on that path stopped with RSZ-0074 (a global route to 2 of its 3 pins).

The import's timing repair now works only on endpoints behind new logic or behind a net whose pins the import
changed (``ECO_REPAIR_RELEASED=changed``): a forward search from the new cells and from the drivers of the touched
nets finds them (11,530 endpoint pins), the other 35,010 are set aside by false paths while ``repair_timing``
runs, and ``repair_design`` still runs on every net first. Three narrower ways failed on the way, each in a
scratch import at ``cee6427`` plus the change:

- every released cell held (``dont_touch``): ``repair_design`` stops with RSZ-3006 on the first new net whose
  loads are released registers, as in e7;
- only the released cells that share no net with a new cell held: ``repair_design`` stopped with RSZ-3006 on a
  net that feeds a released clock-gate enable; with the hold after ``repair_design``, the released part of the new
  paths went unrepaired (setup -0.844 ns at placement, ``answer_timeout[2]`` through released gates to
  ``entry_expired[14]``);
- only endpoints that new cells feed: released paths whose nets had gained new loads went unrepaired (-0.864 ns at
  placement, ``scoreboard_full`` and ``occupancy``, behind the ``ret_ready`` port buffer that now drives 43 more
  pins).

With the touched nets included, the placed import reads setup -0.278 ns. The worst endpoints are the ingest
clock-gate enables, which the repair now leaves as release 1.1 placed and sized them (``rebuffer38266`` stays
``sg13g2_buf_8`` and no buffer joins their fanout tree); they read -0.28 ns with placement parasitics here, where
release 1.1's sign-off gave them +0.050 ns. The worst path through new logic is ``request_entry[1]`` to ``inc_answers_unmatched[1]`` at -0.12 ns,
as before. 1,035 repair buffers, 130 released cells resized and 56 of them moved. Whether the ingest enables come
back to release 1.1's +0.050 ns after the reroute is the next run's question (the route, the check-and-mend round
and sign-off's slack on this import).

That import through the route, the round and sign-off's slack
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make eco-final ECO_BUILD=/var/cache/salina_rb/eco_e11a`` (a scratch build folder, the pinned 8 threads) at
``dd91bdd`` (whose ``eco/``, ``flow/``, ``Makefile`` and ``signoff/`` later commits leave as they are) took that
import through the full route, the released check-and-mend stage with one round, fill and the final database:

.. code-block:: text

   [eco] import: done in 243 s
   cells added 3378, cells removed 3022, nets touched 6975, 1035 repair buffers, 130 released cells resized
   [INFO DRT-0199]   Number of violations = 23742.   (then 5556, 4633, 192, 10, 0)
   [INFO GRT-0015] Inserted 237 diodes.               (then 9; no antenna net left after two rounds)
   [eco] route: done in 2853 s
   [flow] round 0 timed: setup WNS -1.804 ns, TNS -22.227 ns, 143 endpoints below 0.020 ns; hold WNS 0.018 ns
   [flow] repair added 25 cells (eco1_driver 24 hold 1), resized 161, moved 0 others and removed 0
   [flow] round 1 timed: setup WNS 0.044 ns, TNS 0.000 ns, 0 endpoints below 0.020 ns; hold WNS 0.036 ns,
          0 endpoints below 0.020 ns; 0 nets over a slew or capacitance limit
   [flow] round 1: checks clean

``signoff run signoff/salina_rb_eco.toml -j 8 -D eco_build=/var/cache/salina_rb/eco_e11a/flow --only
slack,frozen,goals --out ...`` on that database:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 127 s
   PASS  slack        42 of 42 items passed, 150 s
   FAIL  goals        2 of 14 items passed, 0 s
           (nine goals unmeasured in a run of three checks)
           fail cells_added: 4438 (at most 4000)
           fail cells_moved: 88 (at most 0)
           fail nets_rerouted: 56520 (at most 7000) [open: ...]

.. list-table:: Slack of that database in sign-off (ns)
   :header-rows: 1
   :widths: 22 26 26 26

   * - mode, check
     - slow
     - typical
     - fast
   * - functional, setup
     - +0.044
     - +1.496
     - +2.199
   * - functional, hold
     - +0.104
     - +0.060
     - +0.036
   * - shift, setup
     - +7.084
     - +8.397
     - +8.905
   * - shift, hold
     - +0.183
     - +0.081
     - +0.035

The worst setup path at the slow corner runs from ``u_scoreboard.head[0]_reg`` through ten of the patch's cells to
``u_scoreboard.ret_status[3]_reg``. Release 1.1's sign-off had +0.050 / +1.600 / +2.308 ns of functional setup and
+0.074 / +0.035 / +0.021 ns of functional hold (run r11).

``make eco-views`` and then the whole sign-off (``signoff run signoff/salina_rb_eco.toml -j 8 -D
eco_build=/var/cache/salina_rb/eco_e11a/flow``, without ``--record``) and ``make eco-checks`` on the same scratch
build, at ``c0c3635``:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 294 s
   PASS  frozen       6 of 6 items passed, 362 s
   PASS  lvs          11 of 11 items passed, 1227 s
   PASS  drc          3 of 3 items passed, 3079 s
   FAIL  goals        12 of 15 items passed, 0 s
           fail cells_added: 4438 (at most 4000)
           fail cells_moved: 88 (at most 0)
           fail nets_rerouted: 56520 (at most 7000) [open: ...]
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for salina_rb-eco: run once with --record, and commit it
   SIGNOFF FAIL salina_rb-eco (not signed off): 29 passed; failed: goals, record; not applicable: rebuilt, levels,
   faults

   [eco] salina_rb.lef is unchanged from release 1.1
   [eco] share_pin_order.csv is unchanged from release 1.1
   PASS insertion delay 2.314 ns, limit 2.7 ns
   PASS skew over clk and aclk 0.352 ns, limit 0.6 ns
   UTILIZATION PASS 51.82% is within 2 points of 53%
   PASS idle standard-cell power is 6.92% of the workload's (limit 15%)   (7.531 of 108.877 mW)
   SCAN FLUSH PASS
   PAIR CHECK PASSED   (largest difference of one path: setup / hold 29 / 31 ps slow, 24 / 29 typical, 22 / 22 fast)
   VIEW BUDGETS PASSED
   ROW TIMING PASSED
   SEAM CHECK PASSED
   [eco] own checks passed on /var/cache/salina_rb/eco_e11a/flow/final.odb and /var/cache/salina_rb/eco_e11a/views

Every other sign-off check passed too (lock, design, size, bench, structure, antenna, crossings, grid, placement,
macros, parasitics, electrical, corners, coverage, power at 121.07 mW, equiv, exceptions, clocks, constrained, sdc,
routing, ir, gatesim, mutants, rtl), and so did the four-state runs on both netlists. What fails is the two size
goals and the rerouted-net goal that is pending, and the record check, which a ``--record`` run satisfies. This is
the database that a clean run of ``c0c3635`` or later, whose ``eco/``, ``flow/``, ``Makefile`` and ``signoff/`` are
unchanged, should rebuild at the pinned 8 threads; that is not shown until the clean run.

e12: attempts at the size goals
-------------------------------

The scratch sign-off of e11 missed two of the ECO's size goals: cells_added 4,438 against 4,000 and
cells_moved 88 against 0. Four scratch imports ran at ``d8c2411`` plus the change below (``make eco-import
ECO_BUILD=...`` at the pinned 8 threads, each about 4 minutes); the figures are the import's own report, with
placement parasitics. The import as it stands (e11) reads setup -0.278 ns, 1,035 repair buffers, 130 released
cells resized and 56 of them moved.

Where the cells come from. Of the 4,413 cells that the e11 import added (3,378 imported, 1,035 repair), 1,003
buffers come from ``repair_design`` (442 slew, 148 fanout, 27 long-wire and 1 capacitance violation on 522
nets). In the import's database 444 repair buffers are named ``fanout*`` (the kit's Liberty fanout limit of 8,
which the constraints repeat), 533 ``wire*`` (slew on long nets) and 32 ``rebuffer*``. The route adds 246 antenna diodes,
which sign-off does not count, and the round 25 cells. Where released cells move. A position dump of release 1.1's
final database and of each e11 stage gives 56 released cells moved by the import, 0 by the route and 34 by the
check-and-mend round (two of the import's went back), 88 in all: every one of them a cell that a repair resized,
which the legalization then moves where its new size overlaps a neighbour.

``cells_added``:

- new cells' targets spread only above 85% cell area in a tile (``ECO_TILE_DENSITY=0.85``, from 0.65), for
  shorter wires: 991 design-repair buffers, 1,025 repair buffers in all (-10), setup -0.278 ns;
- that and the global placer's target density for the new cells at 0.95 (``ECO_PLACE_DENSITY=0.95``, from
  0.85): 992 and 1,029 (-6), setup -0.278 ns;
- gain-based buffering ahead of the design repair (``repair_design -buffer_gain 4``), for fewer fanout buffers:
  the installed OpenROAD warns that the option is deprecated (RSZ-0149) and stops with EST-0104 (inconsistent
  parasitics state), so it gave no figure.

Neither placement setting moves the figure by more than a dozen cells, since most repair buffers serve the fanout
limit and nets whose ends lie far apart. The goal stays missed at 4,438 (e11 scratch sign-off) and goes to the
pending list.

``cells_moved``: e7 and e11 had held every released cell (``dont_touch``: ``repair_design`` stops with
RSZ-3006) and only the released cells that share no net with a new cell (RSZ-3006, or setup -0.844 ns with the hold
after the design repair). The third attempt keeps the released cells in place and lets the repair size them
where the size fits (``ECO_RELEASED_SIZES=in_place``, added to ``eco/import.tcl``; the default stays
``move``): after the timing repair, each resized released cell takes the largest size of its function up to
the repair's choice that fits between its released neighbours in its row, or else its released size; a second
timing repair runs with those cells ``dont_touch``, its sizes are fitted the same way, and every released cell
is locked in the legalization:

.. code-block:: text

   [eco] released cells resized: 80 keep the repair's size in place, 4 take a smaller one that fits, 46 keep their released size
   [eco] after fitting the sizes in place: setup -0.462 ns
   [eco] released cells resized: 84 keep the repair's size in place, 3 take a smaller one that fits, 2 keep their released size
   [eco] after repair: setup -0.305 ns, hold -0.071 ns; 1047 repair buffers, 87 released cells resized
   [eco] legalized 3378 new cells, 4 moved over 20 um, largest move 32.4 um, 0 resized released cells moved

The import then moves no released cell, for 0.027 ns of setup at placement and 12 more repair buffers. The
check-and-mend round is release 1.1's ``flow/eco.tcl``, which stays as released and legalizes the cells that it
resizes like new ones; it moved 34 in e11, so the goal can't reach 0 without a round of the ECO's own.

That import was then routed and taken through one round in its scratch build (``make eco-route`` and ``make
eco-repair`` with ``ECO_RELEASED_SIZES=in_place`` at ``cd377ec``, 8 threads on six cores beside the clean run
r13): the route ended with no violation and no antenna break after 3,794 s, and the round read

.. code-block:: text

   [flow] round 0 timed: setup WNS -2.031 ns, TNS -19.103 ns, 112 endpoints below 0.020 ns; hold WNS 0.020 ns, 0 endpoints below 0.020 ns; 0 nets over a slew or capacitance limit
   [flow] repair added 13 cells (eco1_driver 13), resized 118, moved 0 others and removed 0
   [flow] round 1 timed: setup WNS 0.051 ns, TNS 0.000 ns, 0 endpoints below 0.020 ns; hold WNS 0.021 ns, 0 endpoints below 0.020 ns; 0 nets over a slew or capacitance limit

against +0.044 and +0.036 ns for e11's import. A position dump against release 1.1's final database counts 0
released cells moved after the import and 37 after the round, all of them moved by the released round's
legalization. No sign-off ran on it. The import keeps ``move`` for the clean run r13, whose database is e11's
(sign-off passed on it apart from the goals); the goal stays missed at 88 and goes to the pending list.

A fourth attempt fits the round's own resizes in place too. ``eco/round.tcl`` runs release 1.1's
``flow/eco.tcl`` as released, and with ``ECO_RELEASED_SIZES=in_place`` it wraps ``detailed_placement``: before
the round's legalization, each released cell that the round resized takes the largest size that fits its site,
from its size before the round (``eco/sizes.tcl``, shared with the import), and is locked. On the routed
in-place import above (a copy of its scratch build, 8 threads on four cores):

- fitted only: 13 of 51 resized cells kept the round's size, 2 a smaller one and 36 their former one; the round
  then read setup -0.390 ns (TNS -1.266 ns, 16 endpoints under the margin) where the released round reads
  +0.051 ns;
- with the round's setup repair run again while the 36 are held ``dont_touch`` (a cell that this second repair
  resized but that the round had locked as unchanged is freed first; without that, legalization stopped with
  DPL-0033 on 15 overlaps): 55 kept, 1 smaller, 7 former; setup -0.358 ns (TNS -0.735 ns, 6 endpoints), hold
  +0.020 ns. A position dump against release 1.1 counts 0 released cells moved and 107 resized.

So ``cells_moved`` can reach 0 only by giving up about 0.4 ns of setup in the ECO's one round; the second round
that would mend it stopped with GRT-0116 in e9. Neither database went further than the round. The ECO keeps
``move`` in both stages. With ``move``, ``eco/round.tcl`` only sources ``flow/eco.tcl``: run on a copy of e11's
scratch route, it wrote an ``eco.odb`` byte-identical to the one that ``flow/eco.tcl`` wrote there (and r13's).
The import at ``ce4ef3d`` with the default ``move`` (``make eco-import`` in a scratch build) wrote an
``import.odb`` byte-identical to r13's.
