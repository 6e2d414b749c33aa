sch_top pin access on the tiles
===============================

The top's routing stopped in pin access, before global routing, with one
error for each of four tile groups (record: sch_top clock tree and
routing).
This record covers the probes that tie the failure to the M5 openings in
the tile's abstract, and the cause, which is the spacing that M5 asks of a
wide obstruction.

Probes on the clock-tree database
---------------------------------

Each probe ran ``pin_access`` alone on the top's clock-tree database, built
against the tile's clock-tree views, in about half a minute on 4 threads.
The router groups instances by master, orientation and track offsets and
computes the access of each group on one member, which the error names.

.. list-table::
   :header-rows: 1

   * - Change before pin access
     - Result
   * - none
     - ``u_tile0``, ``u_tile1``, ``u_tile6`` and ``u_tile7`` fail on ``cand_data[0]``
   * - every standard cell removed
     - the same four fail, 7 groups in all
   * - every special wire and via removed as well
     - the same four fail
   * - every tile pin but ``cand_data[0]`` disconnected
     - the same four fail
   * - a new tile in place of ``u_tile0``
     - the new tile fails
   * - a new tile in place of ``u_tile2``
     - passes, in the group of ``u_tile4``
   * - a new tile in place of ``u_tile0``, moved by 48, 96 or 192 nm
     - fails
   * - the same, moved by 144 nm into the group of ``u_tile2`` and ``u_tile4``
     - the group fails, named by the new tile
   * - a new tile alone on the die at x = 27.024, 60.048, 100.032, 150.000 or 217.248 um
     - fails

The failure therefore follows neither the site, the cells nor the grid.
A tile fails or passes by the member that its group is computed on, and a
lone tile fails in the middle column as well as in the west one.

Probes on the abstract
----------------------

The same database was written as DEF and read again with four versions of
the tile's abstract from its floorplan, whose pins are those of the final tile:

.. list-table::
   :header-rows: 1

   * - M5 obstruction around the pins
     - Result
   * - an opening one pitch (48 nm) to each side and above each pin, as built
     - the four west column tiles fail, as on the database
   * - openings two pitches to each side and above
     - every pin of every tile has access, 567 groups
   * - openings two pitches to each side and one above
     - every pin of every tile has access
   * - no obstruction below 0.5 um from the pin edge
     - every pin of every tile has access

The opening of one pitch leaves the 24 nm pin 48 nm from the obstruction on
each side.
Why that passes for some groups and not for others was not found.

Openings as wide as the routed tile allows
------------------------------------------

An opening of two pitches is true of the tile only where its own routing
leaves that room.
The abstract is now written with two pitches to each side of each pin and
one above (``flow/lib/views.tcl``), and the routed tile's M5 wires and vias
near the pin edge are read first.
Where metal of another net lies in a side's outer pitch, that pitch is
closed from one pitch below the metal upwards, or wholly when that leaves
nothing, and metal of another net in the inner pitch stops the view:

.. code-block:: text

   views: 612 openings, 30 sides partly closed over metal of other nets, 1032 shapes along the pin edge

With openings of two pitches to each side and above, the first form of the
check stopped on ``_02906_``, whose M5 starts 0.240 um from the edge in the
opening of ``wb_weight[190]``; with one pitch above, it stopped on a via of
the same net 0.229 um from the edge, in that opening's outer pitch.
The wider probe abstracts above are therefore not true of the final tile.
Read with the abstract as written now, pin access still fails, on the pin
whose outer pitch to one side is closed wholly (nine of the 612 openings
keep one pitch on one side):

.. code-block:: text

   [ERROR DRT-0073] No access point for u_tile0/cand_data[104] (sch_tile).
   [ERROR DRT-0073] No access point for u_tile1/cand_data[104] (sch_tile).
   [ERROR DRT-0073] No access point for u_tile7/cand_data[104] (sch_tile).
   [ERROR DRT-0073] No access point for u_tile6/cand_data[104] (sch_tile).

The fix that remains is in the tile: an M5 keep-out beside each pin before
its detailed route, so that every opening can be two pitches wide.
A trial detailed route of the second final tile's global route, on 12
threads, with M5 obstructions from each pin's edge to two pitches out and
one pitch above, did not converge and was stopped after the twelfth pass:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 37127.
   [INFO DRT-0199]   Number of violations = 12055.
   [INFO DRT-0199]   Number of violations = 2198.
   [INFO DRT-0199]   Number of violations = 1339.
   Viol/Layer          M3     M5
   Metal Spacing        4     23
   Short                0   1224
   eolKeepOut           0     88

The 1,224 M5 shorts, two for each of the 612 pins, are taken to be the
pins' own M5 landing shapes, which are wider than the 24 nm pin and overlap
obstructions that abut it; the shapes were not inspected.
The next trial leaves a gap between each pin and its keep-out.
The trial is not part of the flow.

Pin clearance on the routed tile
--------------------------------

A stage on the routed tile (not part of the flow) put a 24 nm M5
obstruction on the second track beside each pin whose side the abstract
had closed down to the edge, took out the wires of the nets there and ran
the detailed router again.
One side was closed, by ``net7393`` beside ``cand_data[104]``:

.. code-block:: text

   [INFO FLW-0920] pin clearance: net7393 leaves the left side of cand_data[104].
   [INFO FLW-0921] pin clearance: 1 obstructions, 1 nets routed again.

The router stopped in its first pass on an untouched scan enable net
(``[ERROR DRT-1231] Pin u_seed_buffer.seed_pair_weight\[239\]$_DFF_P_/SE
does not have access point``), and ran through once that net's wire was
taken out as well.
It routed the whole tile again from its guides, with the same track
assignment and the same first five passes as the base route
(35,747, 10,589, 8,626, 704 and 75 violations), and reached zero
violations after 78 minutes on 10 threads.
The final database came out at -147.5 ps setup at SS and -8.1 ps hold at
FF, against -147.6 and -8.1 ps before.
Its abstract no longer closes the side of ``cand_data[104]``, but the new
route had put a wire of ``cand_data[121]`` into the second pitch beside
``cand_data[123]``, 53 nm above the edge, and pin access then failed
there on the same four tiles.

Cause
-----

On M5 a shape wider than 24 nm needs 72 nm of spacing, against 24 nm for a
wire of minimum width:

.. code-block:: text

   SPACINGTABLE
   PARALLELRUNLENGTH 0.0
   WIDTH 0.0 0.024
   WIDTH 0.025 0.072 ;

The abstract closed a side with an obstruction one pitch (48 nm) wide,
48 nm from the pin, so that every access to the pin broke that spacing.
The same holds for an opening of one pitch, whose edge is 48 nm from the
pin, while an opening of two pitches leaves 96 nm.
Why an opening of one pitch passed for some tile groups was not found.

The abstract is now written with an opening of two pitches to each side of
every pin and one pitch above, and the M5 metal of other nets inside an
opening is drawn into it as it lies, at the wire's width from its lowest
point up (``flow/lib/views.tcl``):

.. code-block:: text

   views: 612 openings, 87 shapes of other nets in them, 1032 shapes along the pin edge

Read with this abstract of the second final tile, the top's clock-tree
database (written as DEF and read again) gives every pin of every tile an
access point:

.. code-block:: text

   #macroValidPlanarAp    = 8720
   #macroNoAp             = 0

The tile itself is unchanged, so the pin clearance stage was left out of
the flow, and the top was built again on the new abstract.
