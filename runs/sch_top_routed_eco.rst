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

Counter macro clocks
--------------------

The failing workload was traced on trial M20's own final database, before
any ECO round: sign-off's equivalence and gate-level simulation checks
(``--only equiv,gatesim``, commit 4d389f0) fail on it in the same way.

.. code-block:: text

   FAIL  equiv        5 of 6 items passed
           fail macros: 4 of 4268 macro inputs differ from the synthesised netlist:
           u_voq_ctr.u_ram3.u_macro/rclk, u_voq_ctr.u_ram3.u_macro/wclk,
           u_voq_ctr.u_ram2.u_macro/rclk, u_voq_ctr.u_ram2.u_macro/wclk
   FAIL  gatesim      12 of 24 items passed
           fail final/test=workload: fails from seed1, seed2, seed3, ones:
           BENCH FAIL: 490 mismatches, 0 protocol errors

The clock pins of ``u_ram2`` and ``u_ram3`` hang on
``clknet_4_6_0_u_cfg.packet_gated_clk`` and
``clknet_4_1_0_u_cfg.packet_gated_clk`` from the clock-tree database on.
The tree script joins each counter macro clock pin to the leaf net of the
nearest register on a tree buffer, and for these two macros the nearest
register was one of the configuration unit's, whose clock runs only while a
packet is taken.
The two macros then never wrote, and every bench run failed on the final
netlist.
The third build passed its workload run, so there the nearest registers
must have been on ``clk_core``'s own tree.

``flow/sch_top/macro_clocks.tcl`` now follows each leaf up through its
buffers and takes only leaves whose root is ``clk_core``.
The tree script stops if a counter macro clock pin is still off that tree.
The routed ECO sources the design's connection edits before its timing
edits (``ECO_NETLIST_TCL``), and on trial M20 they move the four pins and
route the four nets again:

.. code-block:: text

   macro_clocks: u_voq_ctr.u_ram2.u_macro/rclk from clknet_4_6_0_u_cfg.packet_gated_clk to clkdelay_grt_326_net26245
   macro_clocks: u_voq_ctr.u_ram3.u_macro/rclk from clknet_4_1_0_u_cfg.packet_gated_clk to clkdelay_grt_323_net26242

On the base extraction, the read paths of ``u_ram2`` meet setup at SS with
152.8 ps and the write paths into ``u_ram3`` meet hold at SS with 149.5 ps
after the move (a check in a session of its own, not a sign-off run).

The second round
----------------

The second round ran the committed chain of commit 8b07abd on the same
base database, on 8 threads: the connection edit above, then hold, slew
and violations, then extraction and the threshold-voltage swaps.
It placed 423 hold buffers at 377 endpoints and 60 data repeaters, and
routed 3,580 nets again.
The detailed route took 1 hour 9 minutes over 55 passes, from 14,965
violations after the first to 3 after the twenty-first and 2 at the end,
the same two M6 jogs as in the first round.

.. code-block:: text

   eco_route: after 423 hold buffers, setup -200.2 ps, hold 7.5 ps, 12 slew violations
   eco_route: after 60 data repeaters, setup -200.2 ps, hold 7.5 ps, 1 slew violations
   [INFO FLW-0950] eco_route: 3580 nets to route again.
   eco_vt: start setup -193.6 ps tns -24613.4 ps, hold -14.7 ps
   eco_vt: end setup -9.6 ps tns -18.6 ps, hold -8.8 ps

A partial sign-off run on its final database (``--only`` slack, clocks,
electrical, equiv, gatesim, power, ir and routing, without the GDS checks)
gave:

.. list-table::
   :header-rows: 1

   * - Item
     - Trial M20 after the swaps
     - Second round
   * - equivalence, gate-level bench
     - 4 macro clock pins differ; the final netlist fails every bench test
     - 6 of 6 and 24 of 24 items pass
   * - setup at SS
     - -3.4 ps on 2 endpoints
     - -9.6 ps on 2 endpoints, ``u_wbus.hist_data[75]`` into
       ``u_voq_ctr.slot_hits[1][5]``
   * - hold at FF
     - -7.9 ps on 4 endpoints
     - -18.2 ps in func and -18.7 ps in shift on 4 endpoints,
       ``arr_data[0]`` into ``u_arr_rx.arrival_data[0]``
   * - data slew at SS
     - 0.425 ns on 12 pins
     - 0.774 ns on 165 pins, worst ``eco_hold_214*/A``
   * - clock slew at TT
     - 100.8 ps on 109 pins
     - 147.8 ps on 121 pins, worst ``u_arr_rx.arrival_data[8]``
   * - port registers from the mean, SS
     - 105.5 ps, ``u_wbus.hist_data[57]``
     - 104.4 ps on 2 of 397, the same register
   * - routing
     - 12 M6 items, 3 shorts on V6
     - 2 M6 items
   * - power on the workload
     - not measured
     - 218.9 mW, measured and passed
   * - static drop at that power
     - not measured
     - 2.80% on VDD at ``u_ram5``, 3.11% on VSS at ``u_ram4``, against
       2.0%

Two causes showed in the reports.

The hold buffers' inputs.
``u_selector.wb_weight[171]`` runs from its drop register at y = 31 um to
the pins of ``u_tile4`` and ``u_tile5`` at y = 87 and 99 um.
The base route took it mostly on M7 (54.7 um of M7 in 57 um), and the
round routed it again through the channels on M2 to M4, with edges of
0.77 ns at the two hold buffers.
The stage's incremental global route had built its capacities without the
global route stage's settings, which name M8 as a top layer without
capacity so that M7 keeps its tracks over the tiles, and so saw no M7 over
any tile.

The macro clock leaf.
The input port paths that miss hold end at registers on
``clkdelay_grt_323_net26242``, the leaf that ``u_ram3``'s two clock pins
had joined.
Its load went to 71.7 fF, and the registers' clock edge to 109 ps at FF
with 33.6 ps of wire delay, so they were clocked late.
The worst clock slew, 147.8 ps at TT at ``u_arr_rx.arrival_data[8]``, is on
``clkdelay_grt_326_net26245``, the leaf that ``u_ram2``'s clock pins
joined.

What changed for the third round
--------------------------------

``flow/sch_top/eco_grt.tcl`` gives the stage's incremental route the
global route stage's layer settings, with every via but VIA78 as a default
while the capacities are built, and the clock layers M4 to M7.
A stray counter macro now gets a clock buffer of its own
(``buffer_macro_clocks`` in ``flow/sch_top/macro_clocks.tcl``): a copy of
the nearest register leaf's BUFx12f driver, fed from the same net, at the
macro's clock pins, which the stage legalises and routes with its other new
cells.

The third round
---------------

The third round ran the chain of commit 160605b on the same base database.
The connection edit gave each of the two macros its buffer, and the
incremental route, now with the stage's settings, rerouted 826 nets
without overflow:

.. code-block:: text

   macro_clocks: u_voq_ctr.u_ram2.u_macro/rclk,wclk on macro_clock_0, a BUFx12f_ASAP7_75t_L beside clkdelay_grt_32626246, fed from clkdelay_grt_325_net26244
   macro_clocks: u_voq_ctr.u_ram3.u_macro/rclk,wclk on macro_clock_1, a BUFx12f_ASAP7_75t_L beside clkdelay_grt_32326243, fed from clkdelay_grt_322_net26241
   [INFO GRT-0009] rerouting 826 nets.
   M7             2120885         21213            1.00%             0 /  0 /  0

The detailed route went from 12,120 violations after its first pass to 7
after the twenty-first, and in its twenty-sixth pass stopped on a pin
without an access point:

.. code-block:: text

   [ERROR DRT-1231] Pin u_voq_ctr.update_slot_hot\[0\]\[56\]$_SDFF_PN0_/SE does not have access point
   [INFO FLW-0951] eco_route: net18040 of u_voq_ctr.update_slot_hot\[0\]\[56\]$_SDFF_PN0_/SE routed again.

The stage's retry then starts the detailed route again from the database,
which holds none of the first attempt's passes, so the round would have
taken another hour.
It was stopped there, and the whole sign-off run below was made on the
second round's database instead.
The round was run again later with that net routed again from the start
(section The third round, run again).

Whole sign-off run of the second round
--------------------------------------

The second round's database was taken through the GDS merge and a whole
``signoff run signoff/sch_top.toml --record`` (the flow of commit 8b07abd
for the database, the sign-off configuration of commit 160605b).
The first such run was stopped when its power check failed on the
pending row ``sch_top:power``, under which nothing failed any more.
The second ended SIGNOFF FAIL on its DRC check alone, whose one failing
item was the pending row ``sch_top:drc``, under which nothing failed
either.
Each row was removed before the next run.
The third run ended SIGNOFF OPEN with 23 checks passed, and the top's rows of
``runs/signoff.csv`` come from it.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - equiv, gatesim, bench, coverage, mutants, rtl, structure
     - pass
   * - power
     - pass, 218.9 mW on the workload, the tiles counted at 13.14 mW each
   * - drc
     - pass on the 385 of 1,922 windows that the deck judged, leaving out
       the 18 rules that stock blocks break too
   * - levels, goals, macros, grid, placement, sdc, corners, parasitics
     - pass
   * - routing
     - open, the 2 M6 jogs over the tiles
   * - lvs
     - open, 1 short, ``pair_cand_data[150]`` to the inside of ``u_tile6``,
       from one of the jogs
   * - ir
     - open, 2.80% on VDD and 3.11% on VSS against 2.0%
   * - slack
     - open, setup -9.6 ps at SS, hold -18.2 ps (func) and -18.7 ps
       (shift) at FF
   * - clocks
     - open, clock slew 147.8 ps at TT, port register 104.4 ps from the
       mean at SS
   * - electrical
     - open, data slew 0.774 ns at SS on 165 pins

``make sim-final`` on the final databases of the tile's routed ECO and this
round passed all five runs: the four-state run (0 unknown over 407
cycles), BIST with clean macros and with a stuck bit in each of the ten
macros, the clearing pass after three failing cells, and scan shift
through the top's 36 chains (48,645 scan flops) and the tile's 4.

``make flat-timing`` on the same netlists and SPEF gave:

.. code-block:: text

   mode   corner setup_wns_ps setup_tns_ps  hold_wns_ps  hold_tns_ps setup_violations hold_violations
   func   slow          -41.5        -60.1          7.8          0.0                3               0
   func   fast          112.7          0.0        -21.4        -50.9                0               6
   shift  slow         4651.0          0.0          7.8          0.0                0               0
   shift  fast         5447.6          0.0        -22.0        -53.8                0               7

The worst flat setup path runs from ``scan_in[30]`` through the tile's
scan input into ``u_tile7``'s ``in_row_weight[182]`` register, a path that
the hierarchical run times against the tile view's pin; it was not looked
into further.

The third round, run again
--------------------------

The round was run again on the same base database with ``net18040`` named
in ``TOP_ECO_NETS``, so that the net whose pin had lost its access point
lost its wires with the edited ones (3,631 nets routed again, one more
than before).
The edits were the same: the two macro clock buffers, 423 hold buffers and
60 data repeaters, and the incremental route rerouted 826 nets without
overflow.
The detailed route passed the twenty-sixth pass this time and ended after
57 passes with one violation, in 1 hour 2 minutes on 8 threads with a
peak of 35.1 GB:

.. code-block:: text

   passes 1 to 10     12156 1095 653 138 86 33 28 28 17 17
   passes 21 to 30    7 7 7 7 11 7 7 5 5 5
   passes 55 to 57    1 1 1
   violation type: Short
           srcs: net:pair_cand_data\[150\] inst:u_tile6
           bbox = (176.6290, 160.5120) - (177.4510, 160.5440) on Layer M6

The stage's script was edited while this round ran.
The session read the changed file after the detailed route, wrote the
database and its SDC, printed ``eco_route: done`` and then stopped on a
line of the changed file, so make counted the stage as failed.
The database that the session had written was taken on by hand as the
round's result, ``5_4_eco.odb`` under the chain that follows.

The pass over the last violations
---------------------------------

The one violation is the jog that the base route and the second round
left in the same place.
Both pins of ``pair_cand_data[150]`` lie at x = 176.77 um, one in the
channel below ``u_tile6`` and one in the channel above it, and the global
route gives the net one M7 column of gcells, 176.70 to 177.27 um, across
the tile (read on the second round's database, which left the same jog).
A VSS strap of the grid covers that column on M7 from 176.768 to
177.312 um, so the column leaves no usable track.
The router took the tracks on each side of the strap, 176.656 um from the
lower pin and 177.424 um from the upper one, and changed track through an
M6 segment 3.6 um inside the tile, where the tile's abstract closes M6.

The chain now ends the routed ECO with a pass over the round's own last
violations.
It routes those nets again, and ``eco_grt_ended`` in
``flow/sch_top/eco_grt.tcl`` (with ``ECO_WIDE_GUIDES``) adds to each of
their guides on M3 to M7 the eight gcells around it, so that the change of
track can be made in a channel.
Where the round leaves no violation, the pass copies the database.
On the third round it added 80 guide boxes to the one net, and the
detailed route ended clean after four passes in 31 minutes:

.. code-block:: text

   [INFO FLW-0950] eco_route: 1 nets to route again.
   [INFO FLW-0953] eco_grt: 80 guide boxes added beside those of 1 nets.
   [INFO DRT-0199]   Number of violations = 139.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 0.

The pass reads no parasitics, so the slacks that its log prints are
without wires.

Threshold-voltage swaps
-----------------------

``flow/sch_top/eco_vt.tcl`` now takes up to ten setup rounds, since the
second round's swaps still gained 5.4 ps in their fifth.
On the extraction of the pass above they took setup from -189.1 to
+4.9 ps in nine rounds, with hold at +6.0 ps on the stage's func
constraints:

.. list-table::
   :header-rows: 1

   * - Setup rounds
     - Cells made faster
     - Setup (ps)
     - TNS (ps)
   * - before
     -
     - -189.1
     - -24,269.7
   * - 1 to 5
     - 795
     - -12.4
     - -24.1
   * - 6 to 9
     - 23
     - +4.9
     - 0
   * - 10
     - 0
     - +4.9
     - 0

Whole sign-off run of the third round
-------------------------------------

The third round's database, after the pass and the swaps above, was taken
through the GDS merge and a whole ``signoff run signoff/sch_top.toml
--record`` on the flow and sign-off configuration of commit 7c5f7f2.
A run of the routing, LVS, slack, clocks and electrical checks alone
before it showed routing and LVS clean, so their pending rows were
removed, and the others were renewed.
The run ended SIGNOFF OPEN with 25 checks passed, and the top's rows of
``runs/signoff.csv`` come from it.

.. list-table::
   :header-rows: 1

   * - Check
     - Second round
     - Third round
   * - routing
     - 2 M6 jogs over the tiles
     - pass
   * - lvs
     - 1 short, ``pair_cand_data[150]`` into ``u_tile6``
     - pass
   * - slack, setup at SS
     - -9.6 ps on 2 endpoints
     - +4.9 ps
   * - slack, hold at FF
     - -18.2 ps (func) and -18.7 ps (shift) at ``u_arr_rx``
     - +0.5 ps (func) and -0.04 ps (shift) at ``u_tile4/scan_in[0]``
   * - electrical, data slew at SS
     - 0.774 ns on 165 pins
     - 0.372 ns on 4 pins
   * - clocks, slew at TT
     - 147.8 ps on 121 pins
     - 100.8 ps on 110 pins
   * - clocks, port skew at SS
     - 104.4 ps, ``u_wbus.hist_data[57]``
     - 105.6 ps, the same register
   * - ir
     - 2.80% VDD, 3.11% VSS
     - 2.80% VDD, 3.11% VSS
   * - power on the workload
     - 218.9 mW
     - 218.3 mW
   * - drc
     - pass on 385 of 1,922 windows
     - pass on 385 of 1,922 windows

Every other check passed, among them equivalence, the gate-level bench,
mutants, levels and goals.

The hold misses at ``u_arr_rx`` went with the macro clock buffers, and
the data slew at the hold buffers' inputs, which the second round's
incremental route had sent through the channels on M2 to M4, went with the
global route stage's settings.
The worst hold path left runs from ``scan_in[16]`` into the scan input of
``u_tile4``, at 0.5 ps in func and -0.04 ps in shift.
The stage's own timing read hold at +6.0 ps at worst, and +11.5 ps on
this path in func.
The gap lies in the reference of the port budgets.
The stage and sign-off read the same SDC, whose input delays count from
the mean clock arrival at the registers, but the sign-off's timer counts
the counter macros' clock pins among those registers, while in OpenROAD
the SDC procedures leave block masters out.
On this database the stage's input delays therefore start at
``u_voq_ctr.update_slot_hot[1][25]``, clocked at 311.3 ps at FF, and
sign-off's at ``u_voq_ctr.arrival_entry[3][123]`` at 300.3 ps, so every
input path's hold reads 11 ps better in the stage than at sign-off.
The four pins over the data slew limit are the loads of ``_25286_``, a
net of the west column that runs 90 um on M7 beside ``u_tile1``'s west
edge.
The round routed it again as one of the base route's last violations,
after its slew edit had read the net on the base extraction, where it
was under the limit.
The clock items were traced on the second round (section Causes) to leaf
drivers that stand away from their loads on the west edge and to the hist
gate's long feed, both built by the clock tree and global route stages.
The third round changed no clock net but the two macro leaves, and its
worst clock pin, ``u_arr_rx.arrival_data[43]``, was not traced.

``make sim-final`` on the final databases of the tile's routed ECO and this
round passed all five runs, with the same figures as on the second round:
the four-state run (0 unknown over 407 cycles), BIST with clean macros and
with a stuck bit in each of the ten macros, the clearing pass after three
failing cells, and scan shift through the top's 36 chains (48,645 scan
flops) and the tile's 4.

``make flat-timing`` on the same netlists and SPEF gave:

.. code-block:: text

   mode   corner setup_wns_ps setup_tns_ps  hold_wns_ps  hold_tns_ps setup_violations hold_violations
   func   fast          196.7          0.0         -3.7         -5.9                0               2
   func   slow            3.5          0.0          8.0          0.0                0               0
   shift  fast         5439.1          0.0         -4.2         -7.1                0               2
   shift  slow         4639.3          0.0          8.0          0.0                0               0

The setup miss of the second round at ``scan_in[30]`` is gone.
The two hold misses run from ``scan_in[22]`` and ``scan_in[21]`` into
``u_tile5``'s scan input, where the top's sign-off reads 1.2 and 6.4 ps in
shift, so flat timing reads these paths 5.4 and 9.2 ps worse than the
tile's view does; the cause of that gap was not looked into.
The flat report now gives the mean clock arrival that the port budgets
count from: 491.0 ps at SS over all 48,655 registers against 494.6 ps over
the top's 7,055 alone, so the tiles' registers move the reference by less
than 4 ps.

The tile's ECO chain was run again, in a copy of its build folder at 8
threads, with the stage script of commit 7c5f7f2.
Its final DEF, netlist and SPEF equal those of commit d7a1714's run, on
which the tile's SIGNOFF PASS stands.

What is open
------------

The top is not signed off.
Four checks stay open.
Hold in shift and the data slew of ``_25286_`` are small misses of the
ECO stage.
Its timing should count its port budgets from the same mean arrival as
sign-off, counter macros included, and read the shift constraints too,
with a margin at the tiles' scan inputs that covers the flat timing's
gap; the slew edit should run again after the route of the last
violations.
The clock slew and the port register's skew come from the clock tree and
global route stages and need a new build from the clock tree.
The static drop at the counter macros misses the top's share on the
changed grid (record sch_top static IR drop at the counter macros).

The databases behind these figures were built at several thread counts:
trial M20 at 4 threads up to the global route and 10 for the detailed
route and final stage, and the top's ECO at 8, and the scripts and logs
of the tile's stages name 6, 10 and 8 threads.
The Makefile's defaults are 10 threads at both levels, and the detailed
route's result depends on the thread count, so a build at the defaults
is not the one recorded here.
