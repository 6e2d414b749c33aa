sch_top routability: M7 over the tiles and the two junctions
=============================================================

Every global route of the top so far overflowed: 38,492 gcells in the
third build, 19,148 to 27,486 in the clock trunk trials (record sch_top
clock trunk), most of it vertical over ``u_tile0`` and the rest at two
trunk junctions.
This record finds the cause over the tiles in the global router's capacity
model, and the cause at the junctions in two units that global placement
drew out of their regions.
All trials start from the placement or the clock-tree database of trial E
of that record (commit 30f26f8 flow, the tile's views on its leaf-gated
tree) and run ``flow/sch_top/global_route.tcl`` on 7 or 4 threads.

M7 over the tiles
-----------------

The congestion report of trial E put 7,261 gcells of overflow over
``u_tile0``, all of them vertical, in gcells whose capacity was 3 tracks,
with 0 to 2 beside the M7 straps.
A gcell is 0.57 um wide, which holds 8.9 M7 tracks at the 64 nm pitch.
The guides crossing the middle of ``u_tile0`` held 590 nets on M7, about a
quarter of the 2,251 tracks that the straps leave free there.
Scratch global routes of the same database took the reduction apart:

.. list-table::
   :header-rows: 1

   * - Database change
     - M7 resources before derating
   * - none
     - 1,887,541
   * - M7 straps over ``u_tile0`` removed
     - 2,058,326
   * - ``u_tile0`` removed
     - 2,017,090
   * - default vias tagged, VIA78 left out
     - 2,926,844

The tile itself took 4.3 tracks from each gcell over it, although its
abstract has no M7 shape.
The router treats a layer as a transition layer when the landing of the
default via on it is wider than 80% of the layer's pitch, and halves its
capacity over every obstruction of the layer below, to leave room for fat
vias.
VIA78's landing on M7 is 54 nm for a 64 nm pitch, and the tile's abstract
closes M6 over the whole tile, so M7 lost half its tracks over all eight
tiles, where no via can ever land.
The router reads its default vias from the ``OR_DEFAULT`` property when any
via has it.
``flow/sch_top/global_route.tcl`` now gives the property to every via but
VIA78 for the first route, which builds the capacities, and removes it
after that route, so that no later step sees it.
The incremental routes of the repairs keep the capacities of the first.

Trial F ran the changed stage on trial E's clock-tree database:

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial E
     - Trial F
   * - M7 resources after derating
     - 1,553,270
     - 2,534,274
   * - first route, overflow (gcells)
     - 19,461
     - 2,167
   * - first route, setup / hold (ps)
     - -280.1 / -72.7
     - -207.2 / -25.8
   * - after repair, setup / hold (ps)
     - -285.9 / -130.7
     - -143.7 / -16.6
   * - after repair, overflow (gcells)
     - 22,345
     - 2,251

The vertical overflow fell to 5 gcells on M7 and none on M3.
What remained was horizontal, 1,074 gcells in the trunk between x = 175
and 225 um and 423 between 475 and 500 um.

The two junctions
-----------------

At the west junction the trunk between x = 170 and 225 um held 4,622 cells:
768 registers of the counter unit's grant history
(``u_voq_ctr.grant_entry``), its row select, 1,107 hold buffers and about
1,300 gates of the history's 32-way selection.
The grant history is loaded from the wbus history register, and the
placer put it where the buses cross on their way north, although the plan
puts the counter unit in the west column.
At the east junction the trunk between x = 455 and 510 um held 7,060 cells,
the selector's compare and commit logic with 1,128 hold buffers and 309
delay buffers of the tree, at 70% of the area, while the trunk on either
side holds 6 to 15%.

``flow/sch_top/place_pre.tcl`` anchors units for the second global
placement, and two more anchors were tried from trial E's floorplan.
Trial G put the grant history at the foot of the west column, east of the
counter macros, and the selector's registers in the east strip, which the
plan gives the selector.
Trial H put only the grant history there.

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial F
     - Trial G
     - Trial H
   * - setup after the tree's repair (ps)
     - +1.4
     - -89.3
     - -43.3
   * - hold buffers of the tree stage
     - 11,399
     - 12,989
     - 10,847
   * - registers after balance, middle 80% (ps)
     - 532.5 to 550.2
     - 617.3 to 631.9
     - 522.9 to 539.6
   * - first route, overflow (gcells)
     - 2,167
     - 22,663
     - 1,590
   * - after repair, setup / hold (ps)
     - -143.7 / -16.6
     - stopped
     - -128.8 / -15.8
   * - after repair, overflow (gcells)
     - 2,251
     - stopped
     - 1,926

Trial F's figures come from trial E's placement and tree.
The east strip is 16.8 um wide, and the selector packed into it overflowed
far more than it had in the trunk, and its registers pulled the balanced
latency of every top register up by 85 ps; trial G was stopped at its
global route.
Trial I took trial H's anchors and put the selector's registers along the
launch rows of the trunk under the east pair, where the trunk is nearly
empty.
Spread in name order over 186 um, the selector's logic followed its
registers, setup after the tree stage fell to -136.8 ps, and the first
route overflowed on 50,025 gcells, so the selector is left to the placer.

Trial H cleared the west junction: the guides crossing the trunk at
x = 200 um fell from 1,457 nets to 1,075, and the overflow left is at the
east junction (612 gcells in the trunk at x = 475 to 500 um and 357 at the
edge of ``u_tile4``) and in the west column (343 gcells, vertical, where the
history's selection rises to the counter rows).
Its worst path after the tree stage, ``u_voq_ctr.slot_hits[1][20]``, lies
between the grant history and the counter update.

The demand tables in the floorplan document are drawn from trial H's
guides by ``flow/sch_top/track_demand.py``.

Detailed route of trial H
-------------------------

The flow's detailed route (``DETAILED_ROUTE_END_ITERATION = 2``, 8 threads)
was started on trial H's global route.
Its first pass left 37,921 violations in 25 minutes, where the third
build's left 75,125, and its second pass 12,117, where the third build's
left 15,403.
A first attempt of the same route was stopped by the machine's memory
limit (25.6 GB) while other runs shared it.
The third pass, the final stages and a sign-off run of the trial were not
reached, so its routed timing, DRC and LVS are not known.

