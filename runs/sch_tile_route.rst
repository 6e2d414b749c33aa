sch_tile from the clock tree to routing
=======================================

The tile was taken on from the clock tree of the current RTL (45,345 cells,
6,125 um2 of cells in a core of 9,532 um2, 64.6% utilization).
The flow gained a global route stage with repair on global-route
parasitics, a detailed route stage with antenna repair, in which fill and
decap cells are placed ahead of the router, a final stage that reads the
extracted SPEF once for each corner, and the GDS.
All stages ran on 6 threads.
The clock tree stage ran again because its key now ends at the global
route settings, and inserted the same 4,202 hold buffers as before.

Global route
------------

Global routing had no overflow, with M2 the fullest layer:

.. code-block:: text

   M2              240164        184277           76.73%             0 /  0 /  0
   M4              248436        161457           64.99%             0 /  0 /  0
   Total          1172963        660629           56.32%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 471153 um

On global-route parasitics the slow corner fell from the tree's +4.9 ps to
-160 ps, with 1,358 failing endpoints, and the fast corner's hold from
+5.4 ps to -49.8 ps on 1,273 endpoints, most of them scan inputs.
The placement estimate uses one averaged wire resistance, while the global
route puts half of the wire on M2 and M3, whose resistance is 1.4 and 1.1
times that average, and adds the detours.
Repair took the setup slack to -57.4 ps and the hold slack to -6.3 ps:

.. code-block:: text

       final |      14 |    1095 |      158 |     12 |   120 |    +0.3% |  -57.376 |     -124.2 |    -2777.1 |    202 | u_candidate.candidate_pair_weight\[229\]$_DFF_P_/D
   [WARNING RSZ-0062] Unable to repair all setup violations.
       final |       0 |      10 |            0 |    +2.7% |  -6.266 | -14.234 | row[0].u_argmax.stage1_pair[5]$_DFF_P_/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Hold repair added about 2,400 buffers (2.7% of area; the tool's buffer
column wraps and prints 10), so the tile grew to 47,798 cells (6,319 um2, 66.6% utilization, 8.9% of
the cells SLVT).
Setup repair alone took 25 minutes of the stage's 33, working on every
failing endpoint (TNS_END_PERCENT of 100).

The worst path
--------------

The worst endpoints at global route are candidate registers
(``u_candidate.candidate_pair_weight[223]`` before repair, ``[229]`` after),
as at the tree stage, where the worst paths ran from ``in_stage4``, the step
write enable, through the resolution logic to the state and candidate
registers, and from the row buffer's index to the first argmax stage.
With placement parasitics on the same database every path meets timing,
the worst at +32.8 ps from ``u_row_buffer.slot[0].index[0]``, whose
output reaches the first argmax stage through a hold buffer and a chain of
three buffers with fan-outs of 5, 26 and 28.
The global route costs these paths about 90 ps.
``in_stage4`` itself is no longer a wide net, since placement repair has
buffered its fan-out into a tree.
Its cost is in the clock: the free registers hang below a chain of six
BUFx24 delay buffers that the tree builder added to match the clock gates'
branches, so ``in_stage4`` is clocked at 380 ps (late, SS), while the state
registers behind their clock gate are captured at 308 ps (early).
Of that 72 ps, about 35 ps is the 5% derate on the two branches, which share
only the clock port.
With placement parasitics on the global-routed database:

.. code-block:: text

     22   17.4   23.7   68.8  379.3 ^ clkbuf_leaf_2_clk_regs/Y (BUFx24_ASAP7_75t_L)
                23.7    0.5  379.8 ^ in_stage4$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
   ...
     15   13.4   19.7   48.7 1307.4 ^ clkbuf_leaf_32_u_state.state_clk/Y (BUFx24_ASAP7_75t_L)
                19.8    0.7 1308.1 ^ u_state.held_weight[307]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)

Clocking ``in_stage4`` from the input of its leaf buffer
(``clknet_1_1_0_clk_regs``) took the worst slack of its paths from +34.4 to
+59.6 ps at SS, and its hold from +27.4 to +10.3 ps at FF.
The routed ECO stage (``make tile-eco-route``) makes that move, repairs
setup and hold on the extracted parasitics of both corners, and reroutes
only the nets that it changed.
A trial of the same script on the global-routed database, with placement
parasitics, moved the clock pin, found no setup failure, added 102 hold
buffers for the 6 ps margin at FF and legalized them with a largest move of
5.1 um, in 76 s on one thread.

Detailed route
--------------

Fill and decap cells were placed before the router.
The first pass left 35,227 violations, half of them on M2, led by
end-of-line keep-outs and shorts:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   Short                0   3617    123   1044     18   1608     34    109      8     99
   eolKeepOut           0   8769      0   1674      0   2465      0    213      0      9
   [INFO DRT-0267] cpu time = 02:00:27, elapsed time = 00:20:40, memory = 14237.53 (MB), peak = 15302.28 (MB)

The second pass took 28 minutes and left 10,411, still led by M2's
end-of-line keep-outs (2,535) and M3's spacing (1,956).
A higher global-route capacity adjustment on M2 and M3 was meant to move
wire to M4 and M5, where the global route had left M5 at 26% usage.
It was tried from the tree's database with 0.45 on M2, 0.35 on M3 and the
stock 0.25 above, set in a PRE_GLOBAL_ROUTE_TCL hook, while the stock
global route's database was routed again in detail on 8 threads.
M2 then offered 170,865 tracks against the 184,277 that the stock route had
used, and the router did not remove the overflow: after three rounds of 30
extra iterations, in which it took the non-default rule off clock nets
(GRT-0273), it was stopped after 40 minutes.
Horizontal demand on M2, M4 and M6 is 67% of their stock capacity, so M2
cannot give up a third of its tracks; the hook is kept out of the flow.
The stock route was taken on, and repeated the first run exactly, with
35,227 violations after the first pass, 10,411 after the second and 8,787
after the third.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS
     - Setup TNS at SS
     - Hold WNS at FF
     - Overflow
     - Router violations
     - Cells
     - Time
   * - clock tree, placement parasitics
     - +4.9 ps
     - 0
     - +5.4 ps
     - 
     - 
     - 45,345
     - 2 min 38 s
   * - global route, before repair
     - -160.2 ps
     - -77.7 ns
     - -49.8 ps
     - 0
     - 
     - 
     - 
   * - global route, after repair
     - -57.4 ps
     - -2.78 ns
     - -6.3 ps
     - 0
     - 
     - 47,798
     - 32 min 37 s
   * - detailed route, second pass
     - 
     - 
     - 
     - 
     - 10,411
     - 
     - 51 min to that pass

Unchecked
---------

The routed database, the extracted timing, the views from the final
database and the full sign-off run were not reached.
The routed ECO stage has not run on a routed database, so its incremental
routing is untried and the clock move above is measured on placement
parasitics only.
