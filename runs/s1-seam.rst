Abutment seam of release run r8 (s1)
====================================

The chip places four instances of the block side by side in R0, each 1,572.48 um east of the previous one, so the
east edge of one instance lies on the west edge of the next. Each of the 112 share pins on the east edge then
touches its twin on the neighbour's west edge, and the rest of the two layouts come as close as their edge margins
allow. Sign-off runs the kit's DRC on one instance, so nothing there sees the shapes of a neighbour. This record
covers ``make seam-check``, which checks that seam, and its run on the GDS of release run r8
(``r8_build/flow/final.gds``, with the LEF from ``r8_build/views``).

Method
------

The check takes the outline from the top cell's boundary rectangle in the GDS (layer 189/4). The rectangle must
start at the origin, hold every shape of the block, and equal the ``SIZE`` of the LEF abstract. In r8 it is
1,572.48 by 2,358.72 um, as in the LEF. A second instance is then placed at x = 1,572.48 um in the same
orientation, as the integration notes prescribe.

A full DRC of one instance takes more than an hour, so the kit's DRC runs on three strips, each 80 um wide and as
tall as the block:

- the seam of the abutted pair, 40 um on each side
- the east edge of one instance alone, with no neighbour
- the west edge of one instance alone

Two of the kit's decks run one after the other, in flat mode with 4 threads, as the kit's own runner calls them by
default. The main deck (``libs.tech/klayout/tech/drc/ihp-sg13g2.drc``) runs its main tables, with the FEOL, BEOL,
pin, forbidden-layer, off-grid, angle and recommended rules and the kit's rule values. The extra deck
(``rule_decks/sg13g2_maximal.drc``) holds the kit's remaining rules.

Cutting the layout at a strip's edges leaves clipped cells and shapes, which the decks report. Of the rules that
apply to the block, the latch-up rules reach furthest: an active area must lie within 20 um of a well or substrate
tie (LU.a and LU.b). The rules with larger values cover pads, seal rings, MIM capacitors, bipolar transistors,
fill and the laser-burn exclusion, and the block's GDS holds none of their layers. The slit rules look for metal
wider than 30 um, and a cut can only narrow a shape where it cuts, not at the seam. A marker that lies wholly
within 20 um of a cut edge is therefore set aside and counted. A marker that reaches into the inner 40 um (the seam
zone, 20 um on each side of the seam or edge) fails the check. A marker that involves shapes of both instances lies
within 20 um of the seam, so it can never be set aside.

For connectivity, the check merges the drawing, pin and fill shapes of each metal from Metal1 to TopMetal2 within
5 um of the seam on each side, and lists every pair that touches or overlaps across it, a corner contact included.
Each shape is named by the labels on it. A pair passes if it joins an east pin to its twin on the neighbour's west
edge (``she_in_*`` to ``shw_out_*`` and ``she_out_*`` to ``shw_in_*``, with the slots from ``share_pin_order.csv``,
each checked against that rule), or one supply to the same supply. A pair that joins two other nets fails, and so
does a pair with an unlabelled shape, because its net is unknown. Every slot must also meet its twin exactly once.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - main deck
     - extra deck
   * - rule categories in the report
     - 590
     - 272
   * - markers in the seam zone of the pair
     - 0
     - 0
   * - markers in the edge zone, east edge alone / west edge alone
     - 0 / 0
     - 0 / 0
   * - markers set aside at cut edges
     - 3,898
     - 9,624
   * - farthest reach of a set-aside marker from its cut
     - 0.186 um
     - 0.510 um
   * - run time
     - 110 s
     - 397 s

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - figure
     - r8
   * - strips
     - 3, each 80.0 by 2,360.7 um
   * - touching pairs across the seam
     - 112, all Metal3, all share twins
   * - share slots that meet their twin exactly once
     - 112 of 112
   * - supply shapes across the seam
     - none
   * - ``make seam-check``
     - 514 s, passed

Every set-aside marker lies within 0.51 um of a cut, where the strip cuts through cells. The pair's strip is cut
through the first instance as the east-edge strip is, and through the second as the west-edge strip is, and for
every rule the pair's count is the sum of theirs. The rules are Act.a, Cnt.c, Cnt.d, Cnt.g2, CntB.h1, Gat.a, M1.a
and pSD.c1 in the main deck, and Act.c, Act.d, Gat.c, Gat.e, M1.c1, M1.d, M2.d, M3.d, M5.d, NW.a, NW.c, NW.e,
pSD.a, pSD.c and pSD.i in the extra deck. For example::

   rule                         seam     east     west  seam clip  east clip  west clip
   CntB.h1                         0        0        0        451        235        216
   pSD.c1                          0        0        0        618        309        309

Only the share pins reach the outline. The check prints the metal nearest each edge::

   Metal1: nothing within 5.0 um of both edges
   Metal2: 1.335 um from the east edge, 0.860 um from the west edge, 2.195 um apart across the seam
   Metal3: 0.000 um from the east edge, 0.000 um from the west edge, 0.000 um apart across the seam
   Metal4: 1.340 um from the east edge, 0.860 um from the west edge, 2.200 um apart across the seam
   Metal5: nothing within 5.0 um of one edge
   TopMetal1: nothing within 5.0 um of both edges
   TopMetal2: nothing within 5.0 um of both edges

The power grid stays well inside the outline. The TopMetal1 straps lie 22.58 um from the west edge and 35.70 um
from the east edge, so no supply strap crosses the seam, and the chip's grid joins the supplies of the instances.

Bad inputs
----------

``make seam-check-bad`` runs the check with the main deck on two inputs that it must reject, and fails if either
passes or fails for another reason. The extra deck is left out there, since the main deck holds the spacing rule
that the first case breaks, and it would add about 400 s to each case.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - input
     - result
   * - second instance 0.1 um east of abutment
     - 112 M3.b markers (Metal3 space, 0.21 um) in the seam zone, and 0 of 112 slots met; DRC 86 s
   * - a Metal3 bar of 0.5 by 1.46 um across the east pins of slots 0 and 1
     - 2 pairs that join ``she_in_ready+she_in_valid`` to ``shw_out_valid`` and to ``shw_out_ready``, and slots 0
       and 1 not met; no DRC marker, because the bar is legal metal; DRC 85 s
   * - whole target
     - 188 s

The second case shows why the connectivity part is needed beside the DRC: a short across the seam can be drawn
without breaking any spacing rule. Outside the target, the check was also seen to fail with a ``[seam] FAIL`` line
when KLayout was not on the path, when ``PDK_ROOT`` was empty so that no deck was found, when the GDS, the pin order
or the LEF was missing, when the deck wrote no report, when the report was not a marker database or held no rule,
and when the check was stopped during a deck run.

What was not checked
--------------------

- Metal density and antenna rules. Both are separate decks, and both need the whole layout or whole nets rather
  than a strip.
- The chip's own shapes at the seam, such as its TopMetal2 grid and anything it draws over the outline.
- The ends of the row, where one side has no neighbour. The two single-edge strips cover the block alone there.
- Net names are read from labels within 5 um of the seam. A touching shape without a label fails the check
  instead of being traced further, which is safe, but it would need a netlist extraction to name its net.
