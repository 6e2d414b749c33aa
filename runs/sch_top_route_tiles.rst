sch_top routing over the tiles
==============================

The top's global route overflowed by 227,113 gcells in the stage of the
record sch_top clock tree and routing, and the first pass of its detailed
route left 811,367 violations.
This record finds the cause in the global router's handling of the top
routing layer over the tiles, and follows the route that results.
Every route here starts from the same clock-tree database (4_cts.odb,
built against the second final tile's views); the stages ran on 8 threads
and the probes on 4.

Cause
-----

The two-dimensional congestion report of that route placed 11,419 of its
14,610 overflowed gcells over the tiles, and most of those had a vertical
capacity of 0:

.. code-block:: text

   violation type: Vertical congestion
   	comment: capacity:0 usage:1 overflow:1

Over a tile the top has M7 alone for vertical wires, since the tile's
abstract obstructs M1 to M6.
A probe read the router's gcell grid after a route on the clock-tree
database, without extra iterations, and found M7 fully blocked over the
tiles while open in the trunk (capacity and blockage in tracks per gcell):

.. list-table::
   :header-rows: 1

   * - Gcell
     - M6
     - M7
   * - over ``u_tile4``, (500, 60) um
     - 9 of 9 blocked
     - 9 of 9 blocked
   * - trunk, (300, 20) um
     - 8 of 9 free
     - 3 of 9 blocked, by the straps

The router treats a layer that has an obstruction below it and no routing
layer above it as a shelf on which wires cannot be untangled, and takes
it away over the block.
M7 is the top's highest routing layer, so over every tile it was lost, and
every top route between the trunk, the channels and the north pair had to
find its way around the tiles.

Fix
---

The project's global route stage (``flow/sch_top/global_route.tcl``) names
M8 as the highest layer for the global route and gives it no capacity, so
that M7 keeps its tracks over the tiles while no wire is routed on M8.
The stage fails if a guide lies on M8 or M9 (its pattern was seen to
count the one M8 line added to a copy of a guide file), and the database
it writes gives the detailed route M7 as its highest layer again.
The router's M7 resource rose from 869,844 to 1,348,469 tracks.

With M7 open, the overflow left lay on M7 over ``u_tile0``, which carries
the wires of both west pairs, and across the trunk where the buses turn
north under the column gaps.
No cell pin lies on M6 or M7, and over the tiles M7 carries only straight
wires without vias, so these two layers were then derated by 15% and 10%
in place of the flow's 25%.
Clock nets are routed on M4 and above, as the platform sets them.
The first two routes with M8 named let them onto M2 and M3, and their hold
estimates at FF were -304.1 and -334.8 ps; the worst hold path of the
second ran through a register-tree branch net of 96 fF whose wire took
389 ps.

.. list-table::
   :header-rows: 1

   * - Global route
     - Extra iterations
     - Overflow (gcells)
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - M7 highest, before (record: sch_top clock tree and routing)
     - 5
     - 227,113
     - -429.9
     - -228.8
   * - M7 highest, probe
     - 0
     - 316,796
     -
     -
   * - M8 named, no capacity, probe
     - 0
     - 75,473
     -
     -
   * - M8 named, clocks on M2 and above
     - 5
     - 22,627
     - -363.8
     - -304.1
   * - M8 named, M6 and M7 derated less, clocks on M2 and above
     - 5
     - 18,540
     - -471.3
     - -334.8
   * - M8 named, M6 and M7 derated less, clocks on M4 and above
     - 5
     - 18,137
     - -366.4
     - -197.4
   * - the same, after electrical repair (259 buffers)
     - 
     - 18,004
     - -353.7
     - -197.4

Each of the first extra iterations took about a minute, and later ones up
to four; a run with 30 was stopped after 21 with no report, since it would
have taken longer than the detailed route it was meant to spare.

.. image:: sch_top_congestion_m7.png

The picture shows the overflowed gcells of the route that left 18,137
(``flow/sch_top/picture.py`` with its congestion report).
What remains are single M7 columns over the lower tiles, where the pins of
one name line up for both pairs of a column, and the two junctions in the
trunk.

Detailed route
--------------

The detailed route of the last global route ran on 8 threads.
Its first pass took 26.5 minutes and left 75,125 violations, against
811,367 on the route with M7 blocked, and its second pass took 29.7
minutes and left 15,403:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 15403.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    396      0    358      0     94      0    525      0
   EOL                  0    429      0    250      0    347      0     76      0     24      0     23
   Metal Spacing      146    236      0    973      0    342      0    171      0    112      0     82
   Short                0    846     56    553     22    837     23    239     20   1232    141    388
   eolKeepOut           0   1764      0    863      0   1794      0    492      0    558      0    480

A first run allowed 20 passes and was stopped in its second, since passes
of this length would have taken several hours, and the route now stops
after its second pass.
The violations fell by a factor of five from the first pass to the
second, so the route is converging on this floorplan, but it needs more
passes than were run here.

Final stage
-----------

The flow's final report deletes every obstruction of the block before it
writes the DEF, and stopped on the system obstructions that the
rectilinear outline gives the notch:

.. code-block:: text

   [ERROR ODB-1111] You cannot delete a system created obstruction (isSystemReserved).

The final stage's hook (``flow/sch_top/final.tcl``) now makes that delete
skip system obstructions, and the stage streamed the top's first GDS with
the tiles' layout merged in.

.. image:: sch_top_final.png

The picture (``make top-layout-picture``) is dominated by the M8 and M9
straps, under which the tiles show in outline.

Sign-off and the project's own runs
-----------------------------------

``make signoff-top`` ran the whole sign-off on the final database in both
modes.
Sixteen checks failed only because their pending rows, written while the
top had no final database, no longer held anything.
With those rows removed, two runs of fifteen of these checks alone
(``--only``) passed fourteen of them: placement, structure, grid, equiv,
crossings, power, parasitics, corners, macros, exceptions, constrained,
sdc, gatesim and rtl, while antenna does not apply, since the kit has no
antenna rules.
The sixteenth, goals, gave 8 cycles per match in the whole run, and was
not run again.
A second whole run with the renewed rows and ``--record`` was started
after that, and was stopped once 28 of its checks had reported, each of
them PASS, not applicable, or OPEN under its pending row; drc, mutants,
levels, goals and record had not reported, and no row was recorded.
Mutants passed in the first whole run, and the checks that remain open
are these:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup -409.8 ps at SS (816 endpoints), hold -209.4 ps at FF (1,027 in func)
   * - clocks
     - port registers 161.6 ps from the mean at SS, clock slew 128.7 ps at TT
   * - electrical
     - data slew 0.619 ns at SS on 585 pins, two outputs over their capacitance limit
   * - ir
     - 3.72% on VDD and 4.08% on VSS, worst at the counter macros on the west edge
   * - routing
     - 15,123 rule violations
   * - lvs
     - 555 shorts traced in the GDS
   * - drc
     - spacing and no-bend rules on M2 to M7 in the 385 windows judged
   * - levels
     - the tile's last whole run is open
   * - record
     - no row for the top in ``runs/signoff.csv``

The worst setup and hold paths are those of the global-route estimate.
The hold path runs from ``u_voq_ctr.grant_entry[1][22]``, clocked through
the macro tree and its clock gate at 534 ps at FF, to
``u_wbus.wb_weight_a[89]``, clocked through the register tree at 939 ps,
whose last branch net of 96 fF took 389 ps on the route that let clocks
onto M2 and M3.
The tree builder puts the 46 clock gates on the tiles' macro tree and the
3,845 free registers on a register tree, and balances the two only
coarsely, so the gated and the free registers sit several hundred
picoseconds apart.
A tree built for the top's registers as one set, with the tiles' insertion
met at its root, is the next step for the top's timing, and was not tried.

On the final databases of both levels, the project's own simulations
(``make sim-final``) passed all four runs: the four-state run (407 cycles,
no unknown control output), BIST on all ten macros with a clean pass and
an injected stuck bit in macro 6, and scan shift through the tile's 4
chains and the top's 36.
``make measure-final`` gave the top 14.90% SLVT cells, pair channels of
11.880 um, column gaps of 4.302 and 4.350 um and a row gap of 4.320 um.
