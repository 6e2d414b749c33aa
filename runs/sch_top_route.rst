sch_top clock tree and routing
==============================

The anchored placement (record: sch_top trunk structure and placement) was
taken through the clock tree, routing and the final stage on 4 threads,
against the tile's views from its clock tree database (insertion 186.2 to
265.0 ps at SS).

Clock tree
----------

The counter macros' 20 clock pins left the clock net for the tree and were
joined to the nearest register leaf after it, for example
``u_voq_ctr.u_ram9.u_macro/wclk from clk_core to clknet_leaf_88_clk_core_regs``.
The tree builder put the tiles and the 46 clock gates on one macro tree of
54 sinks and the 3,845 free registers on a register tree, and balanced the
two with 60 delay buffers.
The register tree is ten BUFx24 levels deep under a root chain of seven
delay buffers, so register latency at SS spans 394.2 to 909.2 ps:

.. code-block:: text

      98.2  205.4 ^ u_clk_mux.u_select/Y (AO22x2_ASAP7_75t_R)
      49.2  254.6 ^ delaybuf_53_clk/Y (BUFx24_ASAP7_75t_L)
   ...
      26.1  408.6 ^ delaybuf_59_clk/Y (BUFx24_ASAP7_75t_L)
   ...
      79.6 1782.6 ^ clkbuf_leaf_34_clk_core_regs/Y (BUFx24_ASAP7_75t_L)
       0.8 1783.3 ^ u_voq_ctr.writeback_data[138]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)

Setup after the tree was nearly met (-19.8 ps, at ``u_tile7/scan_in[0]``),
but 4,604 endpoints missed hold, by up to 181.9 ps, most of them arrival
inputs, whose budget counts from the mean register arrival, and scan paths
between far branches.
Hold repair stopped at the stock limit of new buffers in its first run:

.. code-block:: text

       final |       1 |    9969 |            0 |    +0.8% | -106.698 | -13713.465 | u_mbist.fail_macro[1]$_SDFFE_PP0P_/SI
   [ERROR RSZ-0060] Max buffer count reached.

With the limit raised to 40% of the design's cells it met hold with its
15 ps margin:

.. code-block:: text

       final |       1 |   13128 |            0 |    +1.1% |  15.001 |   0.000 | u_voq_ctr.arrival_entry[0][20]$_DFF_P_/SI
   [INFO RSZ-0032] Inserted 13128 hold buffers.

The 13,128 hold buffers are the cost of the tree's 515 ps spread.
A shallower register tree, built without the macro tree's balancing and
with the tiles' insertion met by a single delay at the root, is the next
step for the top's clock and was not tried.

Routing
-------

Global routing stopped in pin access, before any net was routed:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_tile0/cand_data[0] (sch_tile).
   [ERROR DRT-0073] No access point for u_tile1/cand_data[0] (sch_tile).
   [ERROR DRT-0073] No access point for u_tile6/cand_data[0] (sch_tile).
   [ERROR DRT-0073] No access point for u_tile7/cand_data[0] (sch_tile).

The router groups instances by master, orientation and track offset and
names one of each group, so the message says that the groups of the four
west column tiles find no access at all, while those of u_tile2 to u_tile5
do.
The tile's pins are 24 nm wide on M5, on the M5 track, with the abstract's
obstruction 48 nm to each side and above, so only planar access on M5 out
of the tile edge is left.
The following probes ran pin access alone on the clock-tree database, each
in about half a minute:

.. list-table::
   :header-rows: 1

   * - Change before pin access
     - West column
   * - none
     - fails
   * - top M6 to M9 shapes and vias near u_tile0 removed
     - fails
   * - standard cells near u_tile0 unplaced
     - fails
   * - u_tile0 moved by -96, -48, +48 or +96 nm
     - fails
   * - west column moved by +144 nm, onto the middle columns' track offsets
     - fails
   * - west column moved by -2,736 nm
     - fails
   * - u_tile0 and u_tile2 swapped
     - u_tile0 fails in the middle column, u_tile2 passes in the west

The tiles share one master and none has a halo, a non-default rule on its
nets or a different placement status, and the nets of ``cand_data[0]`` have
the same form at every tile, one OR2 input of the pair's merge.
The cause is not found.
The trial global route on the placed database, which skips pin access,
finished in 31.7 minutes with 207,348 gcells of overflow, 115,331 of them on
M3, against 1,339,347 before the trunk restructure; its estimated worst
setup slack is -3,849 ps from the detours.

The top therefore has no routed, final or GDS database.
The probes that followed are in the record sch_top pin access on the
tiles.
Its sign-off run judges only the early checks on the clock-tree database
(``make signoff-top-early``), which passed 5 of 5, SDC 21 of 21 items, with
43,335 timed endpoints.
The detailed route of the top, its fill and its GDS were not run, and its
scan shift, four-state and BIST simulations were not run on a final
netlist.

Build against the routed tile's views
-------------------------------------

The top was built again from synthesis to the clock tree on 4 threads,
against the views of the second final tile (record: sch_tile final
database), whose tree is shorter by the three delay buffers taken out at its
root.
The tree builder added 85 delay buffers for latency balancing, and repair
after the tree left:

.. code-block:: text

       final |      26 |     172 |       20 |      0 |     4 |    +0.0% |  -25.960 |      -30.9 |      -45.0 |      3 | u_tile7/scan_in[0]
       final |       1 |     431 |            0 |    +0.9% | -111.583 | -19424.572 | u_mbist.mismatch[3]$_SDFF_PN0_/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 431 hold buffers.

Unlike the first build, hold repair stopped after 431 buffers with
-111.6 ps left, and did not reach its buffer limit.
Grouped by start and end, the largest groups of hold misses at FF on
placement parasitics are the arrival inputs and the counter macros' write
data:

.. code-block:: text

   holdgroup: 141 arr_data[*] -> u_arr_rx.arrival_data[*]$_DFF_P_
   holdgroup: 50 u_voq_ctr.writeback_data[*]$_SDFF_PP0_/QN -> wdata_in[*]
   holdgroup: 35 u_selector.gnt_data[*]$_SDFF_PN0_/QN -> u_selector.row_weights[*]$_DFF_P_

The register tree runs ten levels under a root chain of seven delay
buffers, and its leaves spread over about 150 ps at FF, so ports and macro
pins at the late leaves miss hold against budgets counted from the mean.
The shallower register tree named above is still the next step.

.. list-table::
   :header-rows: 1

   * - Top clock tree
     - Tile views
     - Hold buffers
     - Setup WNS at SS
     - Hold WNS at FF
   * - first build
     - tile clock tree database
     - 13,128
     - -19.8 ps
     - +15.0 ps
   * - this build
     - second final tile
     - 431
     - -26.0 ps
     - -111.6 ps

Pin access on this clock tree database, with the tile's new abstract, still
stops on ``cand_data[104]`` of the four west column tiles (record: sch_top
pin access on the tiles).

Trial global route
------------------

The trial global route (``make top-grt``) of the placement that preceded
this build, against the tile's clock-tree views, finished in 39.3 minutes:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1594801        768585           48.19%            11 /  2 / 36113
   M3             2058197        811069           39.41%             2 / 17 / 120580
   M4             1569925        723273           46.07%            10 /  2 / 13720
   M5             1518959        402904           26.53%             2 /  8 / 25983
   M6              967283        426778           44.12%             7 /  2 / 6236
   M7              869844        113370           13.03%             2 /  8 / 15524
   Total          8579009       3245979           37.84%            34 / 39 / 218156
   worst slack max -3633.70

The congestion picture (``runs/sch_top_congestion.png``) shows most of the
overflowed gcells over the west tiles, at the foot of the west column where
the arrival and counter nets come in, and in the trunk under the east
column around the selector.
The tiles close M1 to M6, so over a tile the top has only M7, which runs
vertically: every horizontal top route must find room in the channels and
the trunk.
No congestion change was tried in this build.

Route on the abstract with narrow caps
--------------------------------------

The top was built again from synthesis to the clock tree on 8 threads
against the tile abstract of the record sch_top pin access on the tiles.
The clock tree and its repair came out as in the build above (setup
-25.96 ps, hold -111.583 ps after 431 buffers), and pin access gave every
tile pin an access point:

.. code-block:: text

   #macroValidPlanarAp    = 8720
   #macroNoAp             = 0

The flow's global route stage did not serve an overflowed route, for two
reasons.
With overflow left after its extra iterations, the router took the
double-spacing rule off three clock trunk nets at a time and repeated all
its iterations for each three
(``[WARNING GRT-0273] Disabled NDR (to reduce congestion) for net:
clknet_0_u_selector.match_clk``); with 112 such nets that would have taken
many hours, and the run was stopped in its third round.
With the rules taken off ahead of it, the route ran through, but the
stage's incremental route after its power recovery has no
``-allow_congestion`` and stopped on the overflow:

.. code-block:: text

   global_route -end_incremental -congestion_report_file .../congestion_post_recover_power.rpt
   [ERROR GRT-0116] Global routing finished with congestion.

Global routing is therefore a stage of the project's own
(``flow/sch_top/global_route.tcl``): the trunk rules are taken off, the
route is kept with its overflow after five extra iterations, its timing is
estimated and its guides written before antenna repair (after
``repair_antennas`` the estimate stopped with EST-0005, no routes), and the
flow's repair after global routing is not run.
The route took 3 minutes 15 seconds:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1594389        529915           33.24%             6 /  1 / 4354
   M3             2058197        622854           30.26%             2 /  6 / 184697
   M4             1569925        486134           30.97%             6 /  1 / 3063
   M5             1518959        285836           18.82%             1 /  4 / 28537
   M6              967283        262100           27.10%             4 /  1 / 804
   M7              869844         71416            8.21%             0 /  3 / 5658
   Total          8578597       2258255           26.32%            19 / 16 / 227113
   worst slack max -429.90
   worst slack min -228.76
   tns max -104567.86

The overflow is as large as in the trial (227,113 against 218,156 gcells),
and it has moved to M3, the lowest vertical layer, where it is counted over
the tiles.
The estimated setup slack is far better than the trial's -3,634 ps, since
the router's detours are shorter with fewer iterations, but it still
includes them.

Detailed route
--------------

The detailed route was started on 8 threads with its end after three
passes.
Its first pass took 37.8 minutes and left 811,367 violations, spread over
every layer from M2 to M7 and led by shorts and end-of-line keep-outs:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 811367.
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Metal Spacing      202      0   1057      0   3213      0   1837      0  13317      0   3533      0  27773
   Short                0      1   9577   1637  33172   1779  66180   4719  61715   4606  84564   6510   6757
   eolKeepOut           0      0   7415      0   6858      0  67252      0  59454      0  71379      0  83793

The two passes after it, the final stage, the GDS and the sign-off run did
not fit in the time left, and the run was ended in the second pass.
The top has no routed database, final netlist or GDS yet, and none of its
sign-off checks after the early ones have run.
With this many violations the detailed route will not converge on this
floorplan, and the overflow has to be answered first.
The record sch_top routing over the tiles finds its cause in the global
router, which had given M7 no capacity over the tiles.
