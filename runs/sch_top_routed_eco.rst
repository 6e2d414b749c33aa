sch_top routed ECO
==================

Trial M20 (record sch_top routability) was the first top to reach the
detailed route from a global route without overflow.
Its final database was moved into the build folder, where the flow's
threshold-voltage ECO, final report and GDS ran on it, and a partial
sign-off run (timing, clocks, electrical, routing and the layout checks
without DRC, LVS and IR) judged the result.
This record follows what that run found and the routed ECO stage that was
written for it (``flow/lib/eco_route.tcl``), which now stands between the
base variant's final database and the threshold-voltage swaps at both
levels.

Trial M20 after the threshold-voltage ECO
-----------------------------------------

The swaps took setup on the flow's extraction from -200.2 to -3.4 ps with
784 cells made faster, and hold from -12.7 to -2.8 ps with 44 made slower:

.. code-block:: text

   eco_vt: start setup -200.2 ps tns -24429.7 ps, hold -12.7 ps
   eco_vt: end setup -3.4 ps tns -6.3 ps, hold -2.8 ps

The sign-off run (``--only``, so no sign-off) passed placement, grid,
macros, parasitics, corners, sdc, constrained and exceptions, and left
four checks open:

.. list-table::
   :header-rows: 1

   * - Check
     - Item
     - Figure
   * - slack
     - setup at SS in func
     - -3.4 ps on 2 endpoints, ``u_wbus.hist_data[74]`` into ``u_voq_ctr.slot_hits[1][5]``
   * - slack
     - hold at FF, func and shift
     - -7.9 ps (func) and -8.4 ps (shift) on 4 endpoints, ``scan_in[17]`` into ``u_tile4/scan_in[1]``
   * - clocks
     - clock slew at TT
     - 100.8 ps on 109 of 7,045 pins, worst ``u_arr_rx.arrival_data[43]``
   * - clocks
     - port registers from the mean
     - 105.5 ps at SS on 1 of 397, ``u_wbus.hist_data[57]``
   * - electrical
     - data slew at SS
     - 0.425 ns on 12 pins, worst ``place14530/A``
   * - routing
     - rules and shorts
     - 11 M6 shorts and 1 M6 spacing, the router's 10 violations

The flow's timing read hold 5.1 ps better than sign-off on the same
database (-2.8 against -7.9 ps).

Causes
------

The router's violations are short M6 jogs over the tiles.
Each of the five ``pair_cand_data`` nets crosses a tile on M7 between the
channels below and above it, and changes M7 track half-way through a
horizontal M6 segment of about 1 um inside the tile, where the tile's
abstract closes M6 and its straps stand.
The guides allow the jog, since a gcell holds several M7 tracks; the
router found no free straight track and left the jog after 59 passes.

The clock slew is at the leaves.
At TT, eight of the nine clock nets over 60 ps are driven by a buffer that
the global route's balance or the tree builder placed away from its loads:
the last stage of a delay chain (``clkdelay_grt_*``, BUFx12f) drives 12 to
33 registers spread 40 to 50 um up and down the west edge, and the feed of
the hist gate (``net18850``) is a 125 um wire from ``wire18851`` to the
gate's clock pin.
The hist gate's registers are also the latest of the top's, which is why
the one port register over the skew limit and the two setup misses start
there.

The data slew is on long nets of the placement's repair buffers
(``place14530`` drives a 0.42 ns edge), left after the global route's
electrical repair, since the flow repairs nothing after the detailed
route.

The ECO stage
-------------

``flow/lib/eco_route.tcl`` edits the routed database in rounds, each named
by ``ECO_EDITS``, and routes again only the nets that the edits change.
Every placed cell is locked, fill is taken out, and the edits are made with
the global router in incremental mode:

.. list-table::
   :header-rows: 1

   * - Edit
     - What is done
   * - slew
     - A data net with loads over 300 ps at SS gets a BUFx4f half-way
       between its driver and those loads.
   * - hold
     - An endpoint within 10 ps of hold at FF gets BUFx2 (RVT) delay
       buffers at its pin, about 10 ps each, where its setup slack allows
       25 ps for each.
   * - violations
     - The nets of the last detailed route's violations lose their wires.

The new and moved cells are legalised with a site clear on each side, and
the nets of the cells within a micron of them, in their row and the rows
beside it, and the nets with M1 or M2 wires over them are routed again with
the edited nets.
The detailed route then runs on the whole database, which keeps every
other wire; where it stops on a pin without an access point (DRT-1231),
that pin's net loses its wires too and the route is run again, up to four
times.
In the first round on the top (below) a clock edit stood in the table as
well: a clock net with a load over 70 ps at SS was halved along its longer
side, with a copy of its driver at the centre of one half. It was taken
out after that round.
Hold is read first, on the extraction of the database that the round
starts from, since new nets have no parasitics until they are routed.
Extraction runs in a session that writes only the SPEF
(``flow/lib/extract.tcl``), since a database written after extraction
breaks corner spacing and via enclosure (record sch_tile routed ECO).

The first round on the top
--------------------------

The first whole round on the top ran the edits hold, clock, slew and
violations in one session on the base variant's final database, on 8
threads (commit d7a1714).
Hold was read before the clock edits, on the base extraction; 377
endpoints within the 10 ps margin got 423 buffers, 22 clock nets were
halved or repeated and 60 data nets got a repeater:

.. code-block:: text

   eco_route: start, setup -200.2 ps, hold -12.7 ps, 12 slew violations, clock slew 162.3 ps with 287 pins over
   eco_route: after 423 hold buffers, setup -200.2 ps, hold 7.5 ps, 12 slew violations, ...
   eco_route: after 60 data repeaters, setup -210.9 ps, hold -29.1 ps, 1 slew violations, clock slew 123.1 ps with 85 pins over
   [INFO FLW-0952] eco_route: 376 nets with M1 or M2 wires over the edited cells.
   [INFO FLW-0950] eco_route: 4582 nets to route again.

Two earlier attempts of the round had stopped.
One, without the nets over the edited cells, stayed at 4,743 violations for
ten passes, since the router keeps the wires of the nets that it does not
route; the other stopped on a pin without an access point
(``DRT-1231``, ``_44744_/A``) after the router's first pass.
The round above took 1 hour 29 minutes, most of it in the detailed route's
57 passes, from 19,559 violations after the first to 2 after the last; the
two left are again M6 jogs
over a tile (``pair_cand_data[150]`` over ``u_tile6``, ``_25286_`` beside
``u_tile1``), whose guides the round does not renew.
The threshold-voltage swaps on its extraction then ended at setup -29.5 ps
and hold -97.8 ps.

A partial sign-off run of the result (``--only``, without DRC and the
function checks) gave:

.. list-table::
   :header-rows: 1

   * - Item
     - Trial M20 after the swaps
     - First ECO round after the swaps
   * - setup at SS
     - -3.4 ps on 2 endpoints
     - -29.5 ps on 13 endpoints
   * - hold at FF
     - -7.9 ps on 4 endpoints
     - -97.8 ps on 332 endpoints
   * - data slew at SS
     - 0.425 ns on 12 pins
     - 0.701 ns on 172 pins, at the inputs of the hold buffers
   * - clock slew at TT
     - 100.8 ps on 109 pins
     - 117.0 ps on 32 pins
   * - port registers from the mean, SS
     - 105.5 ps, ``u_wbus.hist_data[57]``
     - 125.6 ps, the same register
   * - routing
     - 12 M6 items, 3 shorts on V6
     - 2 M6 items
   * - LVS
     - not run
     - 1 short, ``pair_cand_data[150]`` into ``u_tile6``
   * - power and IR
     - not run
     - the workload run on the final netlist fails (490 mismatches, first at
       cycle 92 on ``gnt_data``), so neither was measured
   * - levels
     - not run
     - passes on the tile's new GDS

The worst hold path shows the cause of the timing: the leaf driver
``clkbuf_3_1__f_clock_tap_0_0_net18827`` stood 70 um above its loads, and
the round moved it to the centre of its half, which left a 70 um wire on
its input with 183.1 ps from the stage before it at FF, so that the
registers below it were clocked 100 ps later than before.
The round's timing could not see this, since the moved nets had no
parasitics until they were routed.
The hold buffers were legalised up to several microns from their
endpoints, among locked cells, and the BUFx2 chains then drove wires
with edges up to 0.7 ns.
Why the workload fails on the round's netlist was not looked into; the
hold and clock edits were made with ``insert_buffer`` and by copying a
clock driver with odb, and no equivalence or simulation of the round was
run before sign-off.

What changed after it
---------------------

The clock edit was taken out of the stage, and the top's chain now runs
hold, slew and violations only (``flow/sch_top/block.mk``).
A round with those edits was started on the same base database and had
not finished its detailed route at the end of this session (14,759
violations after the first pass), so the chain as committed has not been
run to a final database, and the build folder's variant ``eco`` holds the
first round's databases.

What is open
------------

The top is not signed off.
Its best measured state is trial M20 after the swaps, in the first column
above.
The round's hold buffers need their edges checked, and the workload's
failure on the round's netlist needs its cause before any round's result
is taken.
The M6 jogs over the tiles come from the global route's guides, which a
routed round keeps, and the clock slew and the late hist registers come
from the clock tree and global route stages; both are for those stages.
DRC, the function checks and IR were not run on either database.
