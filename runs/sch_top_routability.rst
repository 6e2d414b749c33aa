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

Hold buffers and the scan chains
--------------------------------

The flow's global route now stops ``make top-route`` on any overflow
(``flow/sch_top/overflow.py`` reads the last congestion table of the
stage's log), and the detailed route has no pass limit.
Run from a clean build folder on commit 359de04, the chain reproduced trial
H to the gcell (first route 1,590 gcells, setup -198.29 ps) and stopped at
the check:

.. code-block:: text

   overflow: 1926 gcells (M2 257, M3 199, M4 325, M5 186, M6 889, M7 70); no detailed route from this global route

Two trials tried the router and the placement first, on 4 threads.
With 50 extra iterations instead of 5 on trial H's clock-tree database
(trial J) the first route ended at
9 gcells, but its wire grew by 11% in detours and setup on its parasitics
fell from -198.3 to -1,295.8 ps, and to -1,419.6 ps after the clock
balance; it was stopped.
A placement density of 0.45 instead of 0.60, built from the floorplan
(trial K5), spread the cells
and left the first route at 1,691 gcells with setup at -215.3 ps, so the
overflow does not come from local cell density.

The congestion report of trial H names 17,041 nets in its overflowed
gcells, 44% of them nets of inserted buffers (``netNNNN``) and 39% logic
nets.
``flow/sch_top/hold_report.tcl`` (``make top-hold-report``) counts the
hold buffers of a clock-tree database by region and by the class of the
pin that each chain of them ends at.
On the chain's clock-tree database (identical to trial H's), 4,842 of the
10,847 end at a scan input, 3,156 of them in the trunk:

.. code-block:: text

   hold_report: 10847 hold buffers in build/sch_top/results/asap7/sch_top/base/4_cts.odb
   hold_report: region                     data  scan in  scan en    macro     tile  gate en     port    logic    mixed    total
   hold_report: west column                 615     1483        0      782        0        0        0     1879     1147     5906
   hold_report: trunk                       328     3156        1        0        0        0        0      635      588     4708
   hold_report: channels                      0      159        0        0        0        0        0       10       20      189
   hold_report: column and row gaps           0       44        0        0        0        0        0        0        0       44

The top's four chains are stitched at placement by position, so a link
joins two registers on different leaves of the balanced tree about as
often as not, and 5% of derating on the branches that they do not share
is more than the flop's clock-to-output.
The clock-tree stage now orders each chain by clock leaf, in the order in
which the chain first reaches each leaf, before hold repair (commit
f9006be): 493 leaves, 4,948 scan inputs moved, 557 buffers that had fed
only a moved scan input removed, chain lengths checked.
A scan input captures only in the shift mode, whose clock has ten times
the period, so the flow SDC now holds SI setup to ten cycles and hold to
the launch edge, as the shift mode's constraints do; trial L ran without
that and trial L2 with it, both from the chain build's placement.
The scan shift simulation passes through all 36 chains of trial L2's
clock-tree database.

.. code-block:: text

   hold_report: 6126 hold buffers in .../trialL2/sch_top/results/asap7/sch_top/base/4_cts.odb
   hold_report: region                     data  scan in  scan en    macro     tile  gate en     port    logic    mixed    total
   hold_report: west column                 637      184        0      969        0        0        0     2337      257     4384
   hold_report: trunk                       438      249        1        0        0        0        0      954       72     1714
   hold_report: channels                      0        2        0        0        0        0        0       22        0       24
   hold_report: column and row gaps           0        4        0        0        0        0        0        0        0        4

What is left overflows at the foot of the west column, at x = 0 to 50 um
and y = 25 to 75 um, 229 gcells horizontal and 225 vertical of trial L's
458; the east junction has 4.
That is where the grant history was anchored in trial H: the 10 um boxes
beside the macros hold 67 to 77% cells and up to 91 hold buffers each,
and most of the west column's remaining hold buffers end at logic (2,337)
and at the macros' inputs (969).

The grant history at the trunk's west end
-----------------------------------------

Trial M moved the grant history's anchor box out of the column, to the
trunk's west end below the drop and merge rows, from the west column's
halo to a quarter of the west pair column's width (commit 8a7fcd0), and
was built from the floorplan with the chains ordered by clock leaf.
The tree stage's setup fell to -105.4 ps (-60.5 ps in trial L2), on the
same path from the grant history into ``u_voq_ctr.slot_hits``, which is
now longer, and it inserted 6,385 hold buffers.
The first route overflowed on 26 gcells and the route after repair on 34
(M2 5, M4 12, M5 2, M6 15).
Of the first route's 24 reported gcells, 14 are crossings of single
counter nets (``u_voq_ctr.slot_net[31]`` among them) through gcells of
no horizontal capacity in the gap between the west column and the west
pair, 6 lie at the east junction with one or two wires too many, and 3 at
the arrival pins on the west edge.

Router iterations on a small overflow
-------------------------------------

With the overflow down to a few gcells, more extra iterations no longer
make detours.
On trial M's clock-tree database (commit a2d6f62 takes 20):

.. list-table::
   :header-rows: 1

   * - Extra iterations
     - 5 (trial M)
     - 10 (trial M10)
     - 20 (trial M20)
   * - first route, overflow (gcells)
     - 26
     - 2
     - 0
   * - first route, setup / hold (ps)
     - -137.3 / +0.0
     - -135.5 / -2.8
     - -26.3 / -9.1
   * - after the clock balance, setup (ps)
     - -119.5
     - -126.8
     - -201.9
   * - after repair, overflow (gcells)
     - 34
     - 3
     - 0
   * - after repair, setup / hold (ps)
     - -77.5 / -5.0
     - -105.0 / -16.1
     - -125.8 / -12.0
   * - routing demand after repair (tracks)
     - 1,916,901
     - 1,919,855
     - 1,882,725

Trial M20 is the first global route of the top without overflow, and
``flow/sch_top/overflow.py`` passes it.
Its clock balance on the route took setup from -26.3 to -201.9 ps, which
repair brought back to -125.8 ps; that step was not looked into.
The floorplan document's track tables are now drawn from its guides.
With no overflowed gcell, its congestion report is empty, so no
congestion map was drawn.

Summary of the trials in this section, all on global-route parasitics
after repair unless a stage is named:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Hold buffers
     - Overflow (gcells)
     - Setup / hold (ps)
   * - chain build, commit 359de04
     - none (as trial H)
     - 10,847
     - 1,926
     - -128.8 / -15.8
   * - J
     - 50 router iterations
     - 10,847
     - 9, first route
     - -1,295.8 / -48.3, first route
   * - K5
     - placement density 0.45
     - 12,648
     - 1,691, first route
     - -215.3 / -30.3, first route
   * - L
     - chains by clock leaf
     - 6,126
     - 566
     - -186.4 / -5.4
   * - L2
     - L and SI at the shift period
     - 6,126
     - 617
     - -166.0 / -14.2
   * - M
     - L2 and the grant history in the trunk
     - 6,385
     - 34
     - -77.5 / -5.0
   * - M10
     - M and 10 router iterations
     - 6,385
     - 3
     - -105.0 / -16.1
   * - M20
     - M and 20 router iterations
     - 6,385
     - 0
     - -125.8 / -12.0

Detailed route of trial M20
---------------------------

The flow's detailed route, with no pass limit, ran on trial M20's global
route on 10 threads.
It took 1 hour 43 minutes, and its peak memory was 47.1 GB, the whole of
the machine's; no other run shared it.
Violations after each pass:

.. code-block:: text

   28914 5578 4387 314 163 128 117 114 113 103 89 70 68 68 24 24 15 20 19 19
   19 15 15 15 15 16 16 14 14 14 14 14 14 14 14 14 14 14 14 14 50 45 45 45 45
   11 11 11 11 11 11 11 11 11 11 11 10 10 10

Trial H's route, on a global route that overflowed on 1,926 gcells, had
left 37,921 and 12,117 after its first two passes, and the third build's
66,796 after its third.
The 10 left are on M6, 9 shorts and 1 metal spacing, each between a wire
of a pair's candidate bus (``pair_cand_data``) or one other net and the
obstruction of a tile (``u_tile0``, ``u_tile1``, ``u_tile4``,
``u_tile6``) or a VDD or VSS strap, for example:

.. code-block:: text

   violation type: Short
     srcs: inst:u_tile0 net:pair_cand_data\[755\]
     bbox = (154.9970, 36.0960) - (155.9470, 36.1280) on Layer M6

Their cause was not looked into.
The flow's final stage (fill and final report) then ran in 5.5 minutes
and wrote the final database, netlist and SPEF; the threshold-voltage ECO,
timing on that extraction, the GDS and a sign-off run of the trial were
not reached this session, so its routed timing, DRC and LVS are not
known.
The trial's databases are those of the committed flow of commit a2d6f62,
built on 4 threads up to the global route, and not the build folder's.
