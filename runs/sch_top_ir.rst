sch_top static IR drop at the counter macros
============================================

The sign-off run of the third build (record: sch_top third build) found the
top's static drop over its share on both rails, at the counter macros of the
west column:

.. code-block:: text

   OPEN  ir           0 of 2 items passed
           fail drop/VDD: 3.7367 % (at most 2), 26.2 mV at u_voq_ctr.u_ram9.u_macro (4.12, 295.056)
           fail drop/VSS: 4.1364 % (at most 2), 29 mV at u_voq_ctr.u_ram0.u_macro (4.12, 9.936)

Sign-off judges the drop at the power that it measures with the sustained
workload, 235.09 mW.
The specification's limit is 3% per rail at 1.25 times peak power.
Since the drop of a resistive grid grows in proportion to its current, that
is 2.4% at the workload's power, shared as 2.0% for the top and 0.4% for the
tile, which are 2.5% and 0.5% at 1.25 times peak power.
At 1.25 times peak power the sign-off figures are 4.67% on VDD and 5.17% on
VSS.
The grid-only run before placement had found 1.57% and 1.48% (record: sch_top
grid-only IR before placement), with estimated currents scaled by 1.25 and
judged against 2.0%.

Where the current goes
----------------------

The sign-off's per-instance power table (``power/instances.tsv``) was summed
by region of the floorplan document and by cell class, each instance placed
where its supply pin lies in the sign-off's voltage table.
``flow/sch_top/grid_ir.tcl`` now prints this table from those two files.
Clock covers the tree's buffers, delay buffers and clock gates, and repair
covers the buffers of placement, timing and port repair.

.. list-table:: Power with the sustained workload, mW
   :header-rows: 1

   * - Region
     - Clock
     - Hold
     - Repair
     - Registers
     - Logic
     - Macros
     - Tiles
     - Total
   * - west column
     - 3.44
     - 2.47
     - 1.47
     - 2.58
     - 2.92
     - 75.40
     -
     - 88.28
   * - trunk
     - 8.96
     - 1.40
     - 7.36
     - 6.09
     - 7.23
     -
     -
     - 31.03
   * - channels
     - 2.30
     - 0.03
     - 0.79
     - 0.45
     - 0.67
     -
     -
     - 4.24
   * - column and row gaps
     - 0.09
     -
     - 0.24
     -
     -
     -
     -
     - 0.34
   * - east strip
     -
     -
     - 0.08
     -
     -
     -
     -
     - 0.09
   * - north region
     -
     -
     - 0.01
     -
     -
     -
     -
     - 0.01
   * - tiles
     -
     -
     -
     -
     -
     -
     - 111.10
     - 111.10
   * - total
     - 14.79
     - 3.90
     - 9.95
     - 9.12
     - 10.82
     - 75.40
     - 111.10
     - 235.09

Each tile draws the 13.89 mW of its own sign-off run.
Each counter macro draws 7.54 mW: the kit's Liberty gives 5.38 mW on its two
clock pins (1.345 pJ an edge at 1 GHz), 0.13 mW of leakage and a little
switching, and sign-off adds the 2.0 mW of the limits file's
``macro_mw.fakeregfile_32x46`` to that.
The macros thus draw 3.8 times the specification's 2 mW.
The top's own cells draw 48.6 mW, 64% of it in the trunk and 27% in the west
column.
The north region and the east strip draw 0.1 mW together, since placement
put the selector's cells in the trunk beside them.
The west column draws 88.3 mW, 38% of the block's power, on 6% of its area.
The grid-only estimate had taken 2.0 mW a macro and 11.4 mW for the top's
own cells.

Where the drop builds
---------------------

``make top-ir`` now draws the measured power: the tiles and macros as above,
and each region's own power spread evenly over load cells placed every 2.7 um
along its rows, all scaled by 1.25.
Its runs below started from the third build's synthesis and tile views and
read the third build's sign-off tables.
On the third build's grid it reads 34.70 mV (4.96%) on VDD at ``u_ram9`` and
36.01 mV (5.14%) on VSS at ``u_ram0``, against 32.7 mV and 36.2 mV that the
sign-off figures give at 1.25 times.
An earlier version that gave the own power to the tap cells and endcaps
dropped up to 19 mV at endcaps on the east ends of the trunk's rails, where
sign-off finds 1.6 mV at 1.25 times, since such an endcap lies beyond the
last via of its rail.

To see each layer, the grid-only network of the VDD rail was written with
``write_pg_spice`` and solved in ngspice, outside the flow.
The writer stopped (``map::at``) after the row loads' currents, so the
macros' and tiles' currents and the pads' supply were added to its netlist
by hand, and the solution then gave the same voltage as
``analyze_power_grid`` at every macro and tile to 0.01 mV.
The table gives the mean drop of the VDD nodes of each layer over the worst
macro, and that of the M8 and M9 mesh beside the first bump column, at
x = 27.5 to 32.5 um over the macro's rows.

.. list-table:: VDD drop at 1.25 times the measured power, mV
   :header-rows: 1

   * - Place
     - Third build's grid, ``u_ram9``
     - Changed grid, ``u_ram5``
   * - M8 and M9 at the bump column, x = 30 um
     - 14.69
     - 10.05
   * - M8 and M9 over the macro
     - 24.40
     - 20.04
   * - M7 over the macro
     - 24.55
     - 20.07
   * - M6 over the macro
     - 27.20
     - 20.33
   * - M5 over the macro
     - 29.91
     - 20.64
   * - M4 supply pins
     - 31.75
     - 22.16
   * - the macro's supply node
     - 34.70
     - 24.11

On the third build's grid the drop built in two parts.
The M8 and M9 mesh, which carries the west column's 158 mA at 1.25 times
from the first two bump columns, dropped 24.4 mV at ``u_ram9``, 14.7 mV of
it by the bump column, since the end macros of the evenly spread column
stood in the corners, 72 um from the nearest bump of one net.
The 10.3 mV from M8 down to the macro came in steps of 1.8 to 3.0 mV
through V6, V5, V4 and the M4 pins, since only three of the top's M6 straps
of each net crossed a macro.
Sign-off and the grid-only run take a macro's current at one node joined to
the middle of each of its eleven M4 supply pins of 0.096 um, so the last
step is the pins from the nearest V4 arrays to their middles.
With the changes below the stack from M8 to the macro drops 4.1 mV, and the
mesh still drops 20.0 mV at the worst macro, half of it by the bump column.

The changes
-----------

``flow/sch_top/macros.tcl`` places the macros in pairs about the five
midpoints between the six rows of the bump column nearest to the west edge,
still 1.08 um from the west edge in MY orientation, so that no macro lies
more than 34 um in y from a bump of either net.
The pairs are centred on y = 52.55, 102.55, 152.55, 202.55 and 252.55 um,
with about 1.06 um between the two macros of a pair.

``flow/sch_top/pdn.tcl`` changes three things:

- The macros' grid places its M5 straps so that a VSS and a VDD strap stand
  0.096 um either side of the middle of the pins, and adds M6 straps of
  0.288 um at a pitch of 1.08 um, five times the top's, joined to the top's
  M7 with V6 arrays at the cut pitch of 0.078 um.
- A second set of M7 straps lies halfway between the first over the west
  column, four of each net.
- The M8 and M9 straps are 1.5 um wide in place of 1.6 um.
  The sign-off deck asks 1.0 um between edges over 1 um long (M8.S.8,
  M9.S.8), and the third build's 0.9 um gaps gave 121 M8.S.8 and 238 M9.S.8
  items on the windows that sign-off judged.
  Each pad still covers three straps of its own net.

``flow/sch_top/bumps.tcl`` is unchanged.

.. list-table:: Grid-only static drop at 1.25 times the measured power
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
     - Worst place
   * - third build
     - 34.70 mV, 4.96%
     - 36.01 mV, 5.14%
     - ``u_ram9``, ``u_ram0``
   * - macros in pairs
     - 28.40 mV, 4.06%
     - 30.51 mV, 4.36%
     - ``u_ram5``, ``u_ram7``
   * - and the macros' M5 and M6
     - 23.61 mV, 3.37%
     - 25.53 mV, 3.65%
     - ``u_ram5``, ``u_ram3``
   * - and M8, M9 of 1.5 um
     - 25.81 mV, 3.69%
     - 29.09 mV, 4.16%
     - ``u_ram5``, ``u_ram4``
   * - and the west column's M7 (committed)
     - 24.11 mV, 3.44%
     - 26.77 mV, 3.82%
     - ``u_ram5``, ``u_ram4``

With the committed grid the worst tile is ``u_tile5`` at 12.23 mV on VDD and
``u_tile1`` at 11.80 mV on VSS, and the worst row load lies at the west edge
next to ``u_ram5`` (19.02 mV) and ``u_ram4`` (21.03 mV).
The top's share of 2.5% at 1.25 times is 17.5 mV, so the grid-only run still
fails on both rails.

Two further runs were made on copies of the scripts, to show what the grid
cannot reach alone.
With the column at the east side of the west column (x = 19.84 um) in R0, so
that the pins face west towards ``voq_ctr``, and the committed grid, the run
gives 17.50 mV (2.50%) on VDD and 18.00 mV (2.57%) on VSS, both at the
macros.
That needs ``MACRO_ORIENTATIONS`` of the top's flow settings and the
floorplan document to change, and was not committed.
With the committed grid and each macro at the specification's 2.0 mW, the
run gives 12.23 mV (1.75%) on VDD at ``u_tile5`` and 11.60 mV (1.66%) on VSS at
``u_tile3``, with the worst macro at 7.79 mV and 9.26 mV.

Maps
----

``flow/lib/ir_map.py`` draws the drop of one rail from a voltage table of
``analyze_power_grid``, scaled to 1.25 times, as the largest drop in each
pixel, with the tiles and macros as framed squares at their supply nodes.
The top's sign-off maps were drawn from the tables of its whole sign-off
run on the routed ECO's third round (record sch_top routed ECO), and the
tile's from its final database's:

.. code-block:: text

   IR_VOLTAGES=build/signoff/sch_top/ir/VDD.voltage.csv IR_NET=VDD IR_SCALE=1.25 IR_SHARE=2.5 \
     IR_PNG=runs/sch_top_ir_vdd.png IR_TITLE="..." klayout -zz -r flow/lib/ir_map.py

and for the tile with ``IR_SHARE=0.5 IR_PIXEL=0.25``.
``make top-ir`` draws the grid-only maps into the top's build folder, also
when the run misses its budget.
With a sign-off folder that does not exist, the grid-only run stopped at
``couldn't open ".../ir/VDD.voltage.csv"``, the map step found no table, and
``make top-ir`` failed.

.. list-table::
   :header-rows: 1

   * - Picture
     - Run
     - Worst drop at 1.25 times peak power
   * - ``sch_top_ir_vdd.png``
     - sign-off of the routed ECO's third round
     - 3.50%
   * - ``sch_top_ir_vss.png``
     - sign-off of the routed ECO's third round
     - 3.89%
   * - ``sch_tile_ir_vdd.png``
     - sign-off of the tile's final database
     - 0.21%
   * - ``sch_tile_ir_vss.png``
     - sign-off of the tile's final database
     - 0.23%
   * - ``sch_top_grid_ir_vdd.png``
     - grid-only run of the committed grid
     - 3.44%
   * - ``sch_top_grid_ir_vss.png``
     - grid-only run of the committed grid
     - 3.82%

.. list-table:: Worst static drop at 1.25 times peak power, final databases
   :header-rows: 1

   * - Rail
     - Top
     - Tile
     - Sum
     - Limit
   * - VDD
     - 3.50%
     - 0.21%
     - 3.71%
     - 3%
   * - VSS
     - 3.89%
     - 0.23%
     - 4.12%
     - 3%

The sum takes each level's worst node.
The top's worst lies at the macros, away from the tiles, and at a tile's
supply node the top drops at most 1.66% on VDD (``u_tile5``) and 1.56% on
VSS (``u_tile3``), so a tile's cells see at most 1.87% and 1.79%.

Sign-off on the changed grid
----------------------------

Trial M20 was built on the changed grid from its floorplan on, and the
whole sign-off run on its routed ECO's second round measured 218.9 mW on
the workload and a drop of 2.80% on VDD at ``u_ram5`` and 3.11% on VSS at
``u_ram4``, which is 3.50% and 3.89% at 1.25 times.
The grid-only run had given 3.44% and 3.82% for the same grid, so the
grid-only method holds to within 0.07 points here.
The worst nodes are still at the counter macros on the west edge, and the
top's share is still missed.
The whole sign-off run on the third round measured 218.3 mW and the same
drops, and the maps in this folder are drawn from its tables.

What was not run before trial M20
---------------------------------

The routing cost of the denser M6 over the macros, which the arrival pins
on M6 cross between y = 115.1 and 190.1 um, and of the second M7 set over
the west column, was not judged, nor whether the new straps and arrays pass
the sign-off deck.
The grid-only run spreads the top's own power evenly over each region, so it
does not see a strong cell at the end of a rail: sign-off's worst cell away
from the macros, ``clksplit_136679`` beside ``u_ram8``, dropped 19.2 mV at
the workload's power.
Nor was it judged what the moved macros, now between y = 35.38 and
270.10 um in place of 2.16 and 303.31 um, do to the counter unit's timing
and routing.
The macros' current rests on the kit's typical-only model, and current
density was not judged.

Routing cost of the straps
--------------------------

The changed grid was then taken through placement, the clock tree and the
global route from synthesis (record sch_top clock trunk, trials C and D).
Without the M6 straps over the macros and the second set of M7 straps over
the west column, the first route overflowed on 21,891 gcells against
22,769 with them, and after repair on 27,486 against 26,781.
The grid-only run of that grid read 4.51% on VDD and 4.68% on VSS at 1.25
times the measured power, so the straps stay.

