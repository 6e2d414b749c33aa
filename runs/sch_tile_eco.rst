sch_tile routed ECO
===================

The tile's final database from a clean checkout (record: sch_tile final
database, section Build from a clean checkout) meets setup at placement
with +24.7 ps and misses it by 175.1 ps at SS once routed and extracted.
This record compares the parasitic estimates of placement and global route
with the extraction on that database, and follows the ECO stage that now
repairs the routed tile (``make tile-eco-final``).
All slacks below come from OpenROAD on the flow's extracted SPEF, which is
the same file, header aside, as the sign-off run's extraction of that
database.
The stand-alone timing runs read the committed SDC of each mode, one corner
a session, and gave the sign-off run's figures on the base database
(setup -175.1 ps on 1,287 endpoints, hold -16.8 ps on 141 endpoints, data
slew over the limit on 95 pins at SS, 49 at TT and 39 at FF).

Estimates against extraction
----------------------------

The final database was timed at SS in func three ways, with its netlist
unchanged: with placement estimates from the flow's layer RC
(``flow/lib/parasitics.tcl``), with global-route estimates from the guides
stored in the database, and with the extracted SPEF.

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Setup WNS
     - Failing endpoints
     - Slack over the extracted one on its 1,287 failing endpoints (median, 90%, largest)
   * - placement estimate
     - -2.8 ps
     - 1
     - 102.1, 145.2, 314.3 ps
   * - global-route estimate
     - -138.7 ps
     - 590
     - 48.8, 67.5, 125.2 ps
   * - extraction
     - -175.1 ps
     - 1,287
     -

The global-route stage itself ended at the same -138.7 ps
(``FLW-0009 Clock clk slack -138.675`` in its log), although its setup
repair had reported +0.016 ps before hold repair added 412 buffers and the
repaired nets were legalised and routed again.
Extraction of the routed database reads another 36 ps worse at the worst
endpoint.

The placement estimate is low on both length and capacitance per length.
The routed signal wire is 358,680 um, 14% more than the 315,072 um that the
placement estimate's capacitance implies, and the extraction gives
0.2048 fF/um against the estimate's 0.1733.
The extracted wire capacitance is 1.345 times the placement estimate over
all signal nets, 1.477 times on the 3,652 nets of the failing paths and
1.569 times on the 454 of those nets that are 20 um or longer; against the
global-route estimate it is 1.058, 1.112 and 1.197 times.

Long and critical nets go to the upper layers, but about a third of their
wire stays on M2 and M3, whose resistance is the highest:

.. list-table::
   :header-rows: 1

   * - Nets
     - Routed length
     - M2
     - M3
     - M4
     - M5
     - M6
   * - all 45,936 signal nets
     - 358,680 um
     - 20.3%
     - 26.7%
     - 28.1%
     - 9.2%
     - 15.7%
   * - 1,750 nets of 50 um and more
     - 145,824 um
     - 11.4%
     - 21.4%
     - 28.0%
     - 14.8%
     - 24.4%
   * - 454 nets of failing paths, 20 um and more
     - 24,464 um
     - 10.9%
     - 18.4%
     - 27.5%
     - 13.6%
     - 29.7%

A least-squares fit of each net's extracted resistance and capacitance to
its routed length on each layer, over the 7,853 signal nets of 10 um and
more, gives every layer a higher value than the platform's layer RC, which
``flow/lib/parasitics.tcl`` reads (resistance with 44.4 ohm a pin for vias
and pin access):

.. list-table::
   :header-rows: 1

   * - Layer
     - Resistance, fit
     - Resistance, layer RC
     - Capacitance, fit
     - Capacitance, layer RC
   * - M2
     - 52.8 ohm/um
     - 46.2 ohm/um
     - 0.201 fF/um
     - 0.185 fF/um
   * - M3
     - 49.8 ohm/um
     - 36.3 ohm/um
     - 0.180 fF/um
     - 0.154 fF/um
   * - M4
     - 31.5 ohm/um
     - 20.3 ohm/um
     - 0.225 fF/um
     - 0.189 fF/um
   * - M5
     - 23.1 ohm/um
     - 19.3 ohm/um
     - 0.181 fF/um
     - 0.172 fF/um
   * - M6
     - 15.5 ohm/um
     - 11.9 ohm/um
     - 0.240 fF/um
     - 0.176 fF/um

Weighted by the tile's layer use, the fit gives 37.4 ohm/um and
0.2065 fF/um against the signal wire estimate of 32.3 ohm/um and
0.1733 fF/um.
With the signal wire estimate raised to the extracted values per unit of
estimated length (42.6 ohm/um and 0.233 fF/um), the placement estimate of
the same database reads -120.1 ps on 1,354 endpoints, and its slack over
the extracted one on the failing endpoints falls to a median of -14.3 ps,
40.7 ps at 90% and 195.6 ps at most.

So on the stock wire estimate a setup margin of about 100 ps at placement
and the clock tree is what the route takes from the median failing
endpoint, and about 50 ps at the global route.
With the raised wire estimate, about 40 ps would cover nine failing
endpoints in ten.
Neither was changed here.
The margin is one setting for placement, the clock tree and the global
route, kept with the clock tree settings, and ``flow/lib/parasitics.tcl``
also serves the top, whose correlation was not measured.
A change to either reruns the tile from the placement or the floorplan.

Routed repair with new cells
----------------------------

The stage was first run with the resizer's full repair on the extracted
parasitics: slew repair, setup repair to a 20 ps margin, hold repair to the
6 ps margin, legalisation of new and resized cells, and an incremental
route of the changed nets and of every port net.
In the session the second of these runs met setup by 7.1 ps and hold by
6.0 ps with 8.6% SLVT cells, after resizing 838 cells (131 of them to a
larger size), swapping pins on 63 and adding 94 slew and 157 hold buffers,
which left 1,744 nets to route.
The detailed route did not get through it:

.. code-block:: text

   [INFO FLW-0910] ECO: 1744 nets rerouted.
   [INFO FLW-0914] ECO: 1744 of 1744 changed nets have guides.
   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 20% with 0 violations.
       Completing 30% with 870028 violations.
       elapsed time = 00:11:22, memory = 19546.43 (MB).

In this run only the changed nets kept their guides.
The run before, with the guides of every net left in the database, had
routed every net again over the kept wires and reported 890,328 violations
at 30% after 18 minutes.
Both runs were stopped, and the cause of the violations was not found, so
the stage was cut back to changes that need no route.

Threshold-voltage ECO
---------------------

ASAP7 draws the three flavours of a cell with the same outline, pins and
metal, so a change of flavour needs no new wire and keeps the extracted
parasitics valid.
``flow/sch_tile/eco.tcl`` now extracts the routed database, reads the flow
SDC again so that the port budgets follow the extracted clock, and, for up
to ten rounds, moves every LVT cell on a failing setup path to SLVT, unless
one of its pins has less than the 6 ps hold margin at FF.
The capturing register is left out.
The driver of each pin over the 320 ps slew limit then moves to SLVT.
The stage stops if a net has lost its wire or if more than 35% of the
cells are SLVT.

The resizer's own threshold-voltage move was tried first.
It crashed in the global router's callback (signal 11 in
``GlobalRouter::addDirtyNet``) at its first swap, and with the global router
in incremental mode it stalled at -98.8 ps after 380 iterations with about
30 cells changed.
Ending that incremental mode took the wires off 6,378 nets of swapped
cells, which the stand-alone timing then read without wires (setup
+42.6 ps, hold -53.4 ps at FF).
The stage's count of nets without wires stops it in that case: with the
incremental mode put back in a scratch copy it ended with
``ECO: 6445 nets lost their wires``, and the SLVT check, with its limit
lowered to 10% in another copy, ended with the share of 13.6%.
A launching register moved to SLVT in a trial raised the hold time of
``in_row_index[1]`` and broke hold at SS by 2.1 ps, so the data pins of a
register count towards its hold margin.

Results
-------

The stage ran on 3 threads in about 4.5 minutes, and the flow's final stage,
GDS and report followed (``make tile-eco-final``):

.. code-block:: text

   [INFO FLW-0913] ECO start: setup -175.1 ps on 1287 endpoints, hold -16.9 ps on 141 endpoints, 95 slew and 0 capacitance violations, 7.3% SLVT.
   [INFO FLW-0913] ECO setup round 1, 2638 cells to SLVT: setup -125.5 ps on 295 endpoints, hold -17.0 ps on 141 endpoints, 90 slew and 0 capacitance violations, 12.8% SLVT.
   [INFO FLW-0913] ECO setup round 2, 317 cells to SLVT: setup -116.2 ps on 143 endpoints, hold -17.0 ps on 141 endpoints, 90 slew and 0 capacitance violations, 13.4% SLVT.
   [INFO FLW-0913] ECO setup round 7, 1 cells to SLVT: setup -100.4 ps on 124 endpoints, hold -17.0 ps on 141 endpoints, 90 slew and 0 capacitance violations, 13.6% SLVT.
   [INFO FLW-0913] ECO setup round 8, 0 cells to SLVT: setup -100.4 ps on 124 endpoints, hold -17.0 ps on 141 endpoints, 90 slew and 0 capacitance violations, 13.6% SLVT.
   [INFO FLW-0915] ECO: 16 drivers over the slew limit, 12 moved to SLVT.
   [INFO FLW-0913] ECO after slew repair: setup -100.4 ps on 124 endpoints, hold -17.0 ps on 141 endpoints, 65 slew and 0 capacitance violations, 13.6% SLVT.

The slew and capacitance counts in these lines add up all corners.
The stand-alone timing on the ECO's final database and SPEF, with the
committed SDC of each mode:

.. list-table::
   :header-rows: 1

   * - Item
     - Final database
     - After the ECO
   * - setup, func at SS
     - -175.1 ps, 1,287 endpoints, -71.02 ns in all
     - -100.4 ps, 124 endpoints, -4.18 ns in all
   * - hold, func and shift at FF
     - -16.8 ps, 141 endpoints
     - -16.9 ps, 141 endpoints
   * - hold, func and shift at TT
     - -9.2 ps, 14 endpoints
     - -9.3 ps, 14 endpoints
   * - hold at SS
     - +0.2 ps
     - +0.2 ps
   * - data slew at SS
     - 452.8 ps, 95 pins over 320 ps
     - 443.3 ps, 65 pins
   * - data slew at TT and FF
     - 49 and 39 pins over
     - 40 and 35 pins over
   * - clock slew at TT
     - 184.3 ps
     - 184.3 ps
   * - SLVT share of cells
     - 7.3%
     - 13.6%
   * - cell area
     - 6,353.8 um2
     - 6,353.8 um2
   * - nets without wires
     - 0
     - 0

The worst path is still ``row[1].u_argmax.result_valid`` into
``u_state.pair_weight[159]``, now SLVT from end to end but for the
capturing register.
Its launch register is clocked 80 ps after the capturing one, and two
drivers carry most of its delay: the register's own output into 18.8 fF
and ``_40638_`` (NAND2x2) into 22.9 fF:

.. code-block:: text

     4   18.8  214.4  121.8  506.1 ^ row[1].u_argmax.result_valid$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)
     6   22.9  162.2  118.6 1094.1 ^ _40638_/Y (NAND2x2_ASAP7_75t_SL)
                            -100.4   slack (VIOLATED)

The ECO variant in the chain
---------------------------

The Makefile, the sign-off configurations of both levels, the hand-off,
flat timing and the final-netlist simulations now take the tile's final
results from the variant.
``make tile-eco-final`` found every stage key unchanged and rebuilt
nothing, ``make tile-views`` wrote the four views from the variant's final
database and SPEF, and ``make signoff-tile`` judged the variant:

.. code-block:: text

   PASS  slack        ...
   OPEN  electrical   7 of 13 items passed, 394 s
           fail slew/func/SS: 17 pins over; worst wire8573/A 0.3541 ns (at most 0.32), ...
   OPEN  routing      5 of 6 items passed, 859 s
           fail rules/Corner_Spacing/M4: 1 in .../violations.txt: _04495_ and net7431 at 84.516 2.148 um
   FAIL  record       11 of 16 items passed, 0 s
   SIGNOFF FAIL sch_tile (not signed off): 25 passed; failed: record; open: routing, electrical; ...

The pending row ``sch_tile:slack`` was removed.
A second whole run, with ``--record``, on commit a2d6f62 (whose tile
files are those of the switch) wrote the tile's rows of
``runs/signoff.csv`` and ended
``SIGNOFF OPEN sch_tile (not signed off): 25 passed; open: routing,
electrical``, with the same figures.
The record check fails on the figures of the third build that the
run table still holds (cell area 5,885 against 6,353.8 um2, power
13.134 against 13.888 mW, setup slack, timed endpoints, wire length).
The LEF written from the variant has the base variant's shapes; only
the order of two rectangles differs.

Fitted layer RC in the estimates
--------------------------------

A fourth attempt on the slew went to its cause in the estimates: a trial
replaced the platform's layer RC of M2 to M6 by the fitted values of the
table above and the signal wire estimate by 42.6 ohm/um and 0.233 fF/um,
for the tile only, and rebuilt it from the floorplan to its ECO on 4
threads.
Its global route's repair found 84 slew and 8 capacitance violations and
inserted 192 buffers (80, 5 and 188 on the base variant), and its
detailed route ended with no violation after 1 hour 16 minutes.
The routed result was worse than the base variant's on both counts:

.. code-block:: text

   [INFO FLW-0913] ECO start: setup -148.1 ps on 733 endpoints, hold 2.6 ps on 0 endpoints, 34 slew and 0 capacitance violations, 8.2% SLVT.
   [INFO FLW-0913] ECO after slew repair: setup -107.9 ps on 316 endpoints, hold 2.6 ps on 0 endpoints, 29 slew and 0 capacitance violations, 12.0% SLVT.

The worst setup paths start at ``in_stage4`` and end at
``u_state.pair_weight[159]``, as on the base variant before its tree was
gated at the leaves.
The trial's views and sign-off were not made, and the change was not
kept.

Repeaters in a routed round
---------------------------

A fifth repair goes to the nets themselves on the routed database.
The routed ECO stage written for the top (``flow/lib/eco_route.tcl``, record
sch_top routed ECO) puts a BUFx4f half-way between the driver of each net
with loads over 300 ps at SS and those loads, legalises the new cells
beside the locked ones, and routes again only the nets that change, with
the nets of the cells beside them and of the wires over them.
The tile's chain now runs three rounds on the base variant's final
database: the threshold-voltage swaps as before, a repeater round, which
also routes again the two nets of the M4 corner-spacing item (``_04495_``
and ``net7431``), and a second round of swaps against the extraction of
that route.

The repeater round put 13 repeaters on 13 nets, among them ``net8573``
(11 loads) and ``net6587`` (12 loads), and routed 423 nets again:

.. code-block:: text

   eco_route: start, setup 0.1 ps, hold 3.0 ps, 18 slew violations
   eco_route: after 13 data repeaters, setup 0.1 ps, hold 3.0 ps, 0 slew violations
   [INFO FLW-0950] eco_route: 423 nets to route again.

The detailed route stopped once on a pin without an access point
(``DRT-1231`` on ``row[0].u_argmax.result_proposes`` SE, net ``net7518``),
which the stage routes again with its net, and then ended with no
violation after five passes (5,297, 534, 250, 12 and 0).
The second round of swaps found setup at -2.5 ps on 2 endpoints on the
new extraction and moved 26 cells to SLVT (12.1% of the cells), which
left +3.5 ps.

The whole sign-off run on the new final database passed every check; the
two pending rows of the tile, on data slew and on the M4 item, were then
removed, since sign-off fails a pending row under which nothing fails.

.. list-table::
   :header-rows: 1

   * - Item
     - Routed ECO, swaps only
     - With the repeater round
   * - setup at SS
     - +0.1 ps
     - +3.5 ps
   * - hold at FF
     - +3.0 ps
     - +3.0 ps
   * - data slew at SS
     - 0.354 ns on 17 pins
     - met
   * - M4 corner spacing
     - 1 violation
     - none
   * - cell area, as sign-off counts it
     - 5,885.0 um2
     - 5,886.5 um2
   * - power
     - 13.134 mW
     - 13.137 mW

What is open
------------

Nothing of the tile's own is open after the repeater round.
Four repairs of the slew before it did not close it: a 20% margin at the
global route's repair, threshold-voltage swaps of the drivers in the routed
ECO, the sized and buffered routed ECO above, whose route diverged, and
the fitted layer RC in the estimates, which routed 34 pins over.
