sch_top routing over the tiles
==============================

The top's global route overflowed by 227,113 gcells in the stage of the
record sch_top clock tree and routing, and the first pass of its detailed
route left 811,367 violations.
This record finds the cause in the global router's handling of the top
routing layer over the tiles, and follows the route that results.
Every run here starts from the same clock-tree database (4_cts.odb, built
against the second final tile's views) on 8 threads.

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
The stage fails if a guide lies on M8 or M9 (its pattern was seen to count
the one M8 line added to a copy of a guide file), and the database it writes gives the
detailed route M7 as its highest layer again.
The router's M7 resource rose from 869,844 to 1,348,469 tracks.

With M7 open, the overflow left lay on M7 over ``u_tile0``, which carries
the wires of both west pairs, and across the trunk where the buses turn
north under the column gaps.
No cell pin lies on M6 or M7, and over the tiles M7 carries only straight
wires without vias, so these two layers were then derated by 15% and 10%
in place of the flow's 25%.
Clock nets are routed on M4 and above, as the platform sets them; one run
of this series let them onto M2 and M3, and its hold estimate at FF was
137 ps worse (-334.8 ps), led by a register-tree leaf net of 96 fF whose
wire took 389 ps.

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
   * - M8 named
     - 5
     - 22,627
     - -363.8
     - -304.1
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

The picture shows the overflowed gcells of the last route in the table
(``flow/sch_top/picture.py`` with the congestion report).
What remains are single M7 columns over the lower tiles, where the pins of
one name line up for both pairs of a column, and the two junctions in the
trunk.
