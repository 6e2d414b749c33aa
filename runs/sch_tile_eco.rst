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

What is open
------------

The tile still misses setup by 100.4 ps on 124 endpoints, hold at FF by
16.9 ps on 141 endpoints, most of them input ports such as ``wb_row[1]``
into ``in_row_index[1]``, and hold at TT by 9.3 ps, and 65 pins stay over
the slew limit at SS.
All of them need larger cells or buffers, and so a detailed route that
keeps the wires it is given, which the two routed runs above did not.
The margins that the correlation points to were not tried, since either
change reruns the tile from the placement or the floorplan.

The sign-off configuration reads the tile from the base variant's folder,
so the ECO's database was not judged by a sign-off run.
Equivalence, LVS, DRC, gate-level simulation, power and IR drop were not
run on it; leakage rises with the SLVT cells.
The correlation figures come from one database, at SS in func only.

On the leaf-gated tile
----------------------

The stage was run again, with the script of commit d38547d, on the tile
routed on the leaf-gated tree (record sch_tile clock tree, section Routed
and signed off):

.. code-block:: text

   [INFO FLW-0913] ECO start: setup -82.4 ps on 523 endpoints, hold 3.2 ps on 0 endpoints, 32 slew and 0 capacitance violations, 8.3% SLVT.
   [INFO FLW-0913] ECO setup round 1, 1519 cells to SLVT: setup -40.0 ps on 11 endpoints, hold 3.0 ps on 0 endpoints, 30 slew and 0 capacitance violations, 11.8% SLVT.
   [INFO FLW-0913] ECO setup round 2, 77 cells to SLVT: setup 0.1 ps on 0 endpoints, hold 3.0 ps on 0 endpoints, 30 slew and 0 capacitance violations, 12.0% SLVT.
   [INFO FLW-0913] ECO after slew repair: setup 0.1 ps on 0 endpoints, hold 3.0 ps on 0 endpoints, 18 slew and 0 capacitance violations, 12.0% SLVT.

A whole sign-off run judged the ECO's final database and GDS in a scratch
checkout whose tile results pointed at the variant ``eco``.
Setup, hold and the clocks check were met, and data slew stayed over the
limit on 17 pins at SS, but the run ended SIGNOFF FAIL on routing, DRC and
LVS, which the base variant of the same tile had passed but for one rule:

.. code-block:: text

   FAIL  slack        30 of 31 items passed
           fail pending/*: nothing fails under the pending row sch_tile:slack: remove the row
   OPEN  routing      5 of 19 items passed
           fail rules/Corner_Spacing/M3: 6206 ...
   FAIL  drc          2 of 9 items passed
           fail gds/wires: 6 wires, vias or pins of the database are missing from the GDS: on M2 at 13.116 7.443 um, ...
           fail rule/M2.S.6: 326 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...
   FAIL  lvs          6 of 7 items passed
           fail gds/wires: 6 wires, vias or pins of the database are missing from the GDS ...

The script changes cell masters only (``replace_cell``), and the base
variant's wires were clean, so the wires were changed between the swaps and
the variant's GDS, in the ECO or in the final stage that the variant runs
again; which of the two was not traced.
Five of the six missing M2 items lie inside scan flops that were not
swapped.
Until that is found, the sign-off configuration, the views and the top keep
taking the tile from the base variant.

Wires of the ECO variant
------------------------

The variant's damage comes from the stage's own extraction.
OpenROAD's ``extract_parasitics`` first puts every net's wire in the order
of its resistance network, and that rewrite drops the detailed router's
patch shapes and splits paths.
The stage then wrote the database, so the variant's final stage, DEF and
GDS all carried the rewritten wires.
The swaps themselves change no wire.

The base variant's routed database, loaded and extracted alone in a
session with no swap, gave a DEF whose NETS section is the same, byte for
byte, as that of the variant's final DEF, and before the extraction the
same session gave the base variant's NETS section.
The two databases compare as follows:

.. list-table::
   :header-rows: 1

   * - Item
     - Base variant
     - ECO variant, extraction written
   * - nets flagged as ordered by extraction
     - 0
     - 42,781 of 42,781
   * - patch rectangles (``RECT``) in the DEF's NETS section
     - 88,062
     - 0
   * - path segments on M2, M3, M4, M5, M6
     - 188,545, 218,543, 78,056, 27,039, 9,723
     - 195,422, 228,019, 80,516, 27,615, 10,082
   * - vias on V1 to V5
     - 141,387, 306,128, 119,915, 33,748, 19,547
     - the same
   * - size of the final DEF
     - 65.0 MB
     - 31.2 MB

An XOR of the top cell's metal in the two GDS files found metal only in
the base variant, none only in the ECO variant: 37,487 pieces
(14.70 um2) on M2, 11,919 (2.14 um2) on M3, 8,566 (6.31 um2) on M4,
3,980 (3.02 um2) on M5 and 4 on M6.
The GDS merge of the ECO variant also warned eight times on M2 that it
joined paths with short end segments, which the base variant's merge did
not; the six wires that ``gds/wires`` misses in the GDS were not mapped
to those joins one by one.

The stage now reads the extraction that the base variant's final stage
made of the same database (``6_final.spef``), starts from that final
database, and stops if any net's wire is flagged as ordered before it
writes the database.
``make tile-eco-final`` then rebuilt only the variant's stages:

.. code-block:: text

   [INFO FLW-0913] ECO start: setup -82.4 ps on 523 endpoints, hold 3.2 ps on 0 endpoints, 32 slew and 0 capacitance violations, 8.3% SLVT.
   [INFO FLW-0913] ECO setup round 2, 77 cells to SLVT: setup 0.1 ps on 0 endpoints, hold 3.0 ps on 0 endpoints, 30 slew and 0 capacitance violations, 12.0% SLVT.
   [INFO FLW-0915] ECO: 5 drivers over the slew limit, 5 moved to SLVT.
   [INFO FLW-0913] ECO after slew repair: setup 0.1 ps on 0 endpoints, hold 3.0 ps on 0 endpoints, 18 slew and 0 capacitance violations, 12.0% SLVT.

The timing is that of the earlier run, as it should be, since the
parasitics are the same extraction.
The variant's final DEF now has the base variant's NETS section, byte for
byte, the 1,601 swapped cells are the only differences in its
COMPONENTS, the top cell's metal in its GDS equals the base variant's
on every layer, and the merge gives no warning.
A sign-off run with ``--only routing,drc,lvs`` on the variant's final
database and GDS:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 74 s
   OPEN  routing      5 of 6 items passed, 504 s
           fail rules/Corner_Spacing/M4: 1 ...: _04495_ and net7431 at 84.516 2.148 um [open: ...]
   PASS  drc          3 of 3 items passed, 703 s

.. list-table::
   :header-rows: 1

   * - Check
     - ECO variant, extraction written
     - ECO variant, extraction read
     - Base variant
   * - routing
     - open, about 10,500 corner-spacing items on M2 to M6
     - open, the base variant's one M4 item
     - open, one M4 item
   * - drc
     - fail, ``gds/wires`` 6 and 12,666 markers in 6 rules
     - pass
     - pass
   * - lvs
     - fail, ``gds/wires`` 6
     - pass
     - pass

The routed repair with new cells earlier in this record also extracted
the database in its session before it routed, so its detailed route saw
every net without its patches.
That may explain its 870,028 violations, but it was not run again to
show it.

Slew repair by size and buffer
------------------------------

A trial of the stage went on, after the swaps, to size and buffer the
drivers of nets with a pin over 290 ps and to route them again with an
incremental global route and a detailed route.
Unchanged cells were locked for the legalisation, fill cells were taken
out and put back, the wires of every net of a changed cell were
destroyed, and only nets without wires kept their guides, since the
router routes every net that has guides.
Nine drivers went up one or more sizes within their function and flavour
(``place7047`` from BUFx10 to BUFx24, for example), and eight nets whose
driver had no larger size got a BUFx6f for their slow loads, among them
the enable net of the stage-one clock gates, driven by a BUFx24.
The resizer's ``insert_buffer`` stopped with a segmentation fault while
naming its cell, so the buffers were made in the database.
Legalisation moved 17 cells by 0.7 um at most, and the slew estimate read
no pin over the limit.

The detailed route did not close:

* With the 43 changed nets it stopped with DRT-1231 at
  ``row[0].u_argmax.result_proposes$_DFF_P_/SE`` (net7518, not touched by
  the changes), and again with 612 further nets, those with M1 or M2 wire
  near a changed cell, routed as well.
  A failed detailed route left the database without wires, so the route
  cannot be tried again in the same session.
* With net7518 routed again too, the route passed that point, but its
  violations fell from 1,539 to 12 by the 19th iteration, stayed at 12
  to the 32nd, and rose to 77, 332 and 1,244 by the 49th.
  The run was stopped there, after 67 minutes of detailed route, and the
  stage was left as it is above.

The 12 lasting violations were not looked at, since the router writes
its report only at the end.

Whole sign-off on the variant
-----------------------------

A whole ``signoff run signoff/sch_tile.toml`` then judged the variant's
final database and GDS in a checkout whose tile results pointed at the
variant.
It ended SIGNOFF FAIL with 23 checks passed:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 245 s
           fail slew/func/SS: 17 pins over; worst wire8573/A 0.3541 ns (at most 0.32), ...
           fail slew/func/TT: 10 pins over; worst wire8573/A 0.3577 ns (at most 0.32), ...
           fail slew/func/FF: 12 pins over; worst wire8573/A 0.3661 ns (at most 0.32), ...
   FAIL  slack        30 of 31 items passed, 248 s
           fail pending/*: nothing fails under the pending row sch_tile:slack: remove the row
   OPEN  routing      5 of 6 items passed, 808 s
   PASS  drc          3 of 3 items passed, 1029 s
   PASS  lvs          7 of 7 items passed, 134 s
   FAIL  record       11 of 16 items passed, 0 s

The shift mode repeats the slew lines of func.
Setup is met by 0.1 ps at SS and hold by 3.0 ps at FF in both modes, so
the slack check fails only on its pending row.
Equivalence, gate-level simulation, the clocks check, power (13.134 mW)
and IR drop (0.149%) pass, and DRC finds no violation.
The record check fails on the figures that the leaf-gated tree and the
ECO moved (cell area, power, setup slack, timed endpoints, wire length).

What is open
------------

Data slew stays over the limit on 17 pins at SS, 10 at TT and 12 at FF,
all on the enable net of the stage-one clock gates (worst
``wire8573/A``) and on net6587, and the M4 corner-spacing item between
``_04495_`` and ``net7431`` stays, which the trial routed again among its
nets.
Both wait on an ECO detailed route that closes.
The sign-off configuration, the views and the top still take the tile
from the base variant, whose run keeps the pending row ``sch_tile:slack``;
the switch to the variant was not made.
