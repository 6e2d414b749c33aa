sch_top trunk structure and placement
=====================================

The trial global route had shown that the candidate bus and the broadcast
buses did not follow the floorplan (record: sch_top trial global route).
This record covers the RTL change that gives the buses the floorplan's
structure and the placement that puts them in the trunk.

RTL structure
-------------

The candidate bus is now built from seven ``cand_merge`` instances, one OR
for each tile pair and one at each column's junction with the trunk, and
trunk register B from three ``trunk_drop`` copies in ``wbus``, one for each
pair column, the east copy also feeding the selector.
Synthesis keeps both modules whole (``keep_hierarchy``, set in the top's
canonicalisation script, since yosys-slang names each instance's module
after its path).
The bench's twelve runs and the coverage check pass on the new RTL.

Placement without anchors
-------------------------

Placed as before, the merges sat in their channels, but the three register
B copies, register A and the selector moved into the channel row, since every
tile pin is there:

.. code-block:: text

   u_wbus.u_drop_east       788 cells centre 340.8 92.6  x 218.0..592.4 y 76.7..98.5
   u_wbus.u_drop_west       790 cells centre 142.7 93.5  x 24.1..342.1 y 85.3..210.9
   u_selector.*            1770 cells  x 300.6/459.2/608.2  y 48.6/93.4/150.9 (min/median/max)

The channel row is 11.88 um high and would have carried the weight, seed,
grant history and candidate buses along its length, while the top ten
microns of the trunk held 134 to 153 cells under each column.
A trial global route of that placement was still in its extra iterations
after 40 minutes and was stopped.

Placement regions do not serve on this die.
With each copy and junction fenced into the trunk, global placement counted
the notch into each region's taken area and diverged at once:

.. code-block:: text

   [WARNING GPL-0302] Target density 0.6000 is too low for the available free area.
   [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

Anchors
-------

The trunk's own cells are therefore anchored ahead of global placement
(``flow/sch_top/place_pre.tcl``) and released after it.
Each column's register B copy takes the top 24 rows of the trunk below its
column and its candidate junction the 12 rows under that, register A and
the other ``wbus`` registers the band below under the west column, and the
grant history register the bottom of the trunk over its whole length.
A cell's x is the mean x of the tile pins that it reaches through at most
one other cell, and the cells of one band take its rows in turn.

Three other ways were tried first and are not in the flow.
A second, incremental global placement around anchors set after the first
did nothing, since all cells were placed (GPL-0156); with the other cells
unplaced it ran, but without timing it spread ``voq_ctr`` and left
-696.6 ps at placement, and with timing its rebuffering stopped
(``[CRITICAL RSZ-2008] buffering pin input661/Y: wire step options
empty``).
Anchors taken from the placement without pins put whole bands on one
point, since that placement had not spread them, and stopped the same way.

With the anchors, the selector follows the buses into the trunk under the
middle and east columns:

.. code-block:: text

   u_wbus.u_drop_west       784 cells centre 119.5 30.3  x 27.5..212.3 y 27.0..33.5
   u_wbus.u_drop_middle     784 cells centre 309.7 30.3  x 217.7..402.5 y 27.3..33.5
   u_wbus.u_drop_east       786 cells centre 499.4 30.3  x 391.3..592.3 y 27.0..33.5
   u_selector.*            1770 cells  x 269.4/495.3/586.9  y 3.5/23.2/33.2 (min/median/max)
   worst slack max -13.06
   tns max -93.50

The worst placed path runs from the grant history register under the middle
column to the history compare in ``voq_ctr``.

.. list-table::
   :header-rows: 1

   * - Placement
     - Setup WNS at SS
     - Setup TNS
     - Cells in the top ten microns of the trunk, west, middle and east
   * - before the RTL change, 11.88 um channels
     - -8.6 ps
     - -33.4 ps
     -
   * - new RTL, no anchors
     -
     -
     - 135, 153, 134
   * - anchors set after placement, second pass without timing
     - -696.6 ps
     - -290.9 ns
     -
   * - anchors ahead of placement
     - -13.1 ps
     - -93.5 ps
     - 1,930, 2,192, 4,530

Not checked here: the global route of the anchored placement, which is in
the record of the top's routing.
