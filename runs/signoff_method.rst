Sign-off method
===============

Three parts of the method judged less than the specification asks: the
timing views dropped every check on ``scan_en``, ``make signoff`` ran none
of the project's own sign-off scripts, and the bench's throughput figure
could not fail.
This record gives the cause and the change for each, the runs that show
each new check failing on a bad input, and what has not been run since.

Checks on scan_en in the timing views
-------------------------------------

The tile's Liberty views were written from its functional constraints,
which hold ``scan_en`` at 0 by case analysis, and the top's hand-off view
from its functional constraints, which also hold ``test_mode``.
OpenSTA's ``write_timing_model`` writes no check on a pin that case
analysis holds.
A netlist of one ``SDFHx1_ASAP7_75t_R`` with D, SI and SE on ports shows
it: with SE held, the model has setup and hold arcs on D and SI and none on
SE, and without the case analysis SE gets both.

The top's sign-off reads the tile's views in both modes.
So neither mode judged ``scan_en`` from the block's port into any tile,
although it drives the scan enable of every tile flop and the test enable
of every clock gate.
The delivered database's whole sign-off run (record sch_top routed ECO,
section Whole sign-off run of the third round) was made on such views.

``flow/lib/views.tcl`` now frees the ports named in ``VIEW_FREE_PORTS`` of
their case analysis, and the tile's views free ``scan_en``, so one model of
a corner serves both of the top's modes; the top's functional constraints
hold ``scan_en`` at its own port.
After writing a model, the script reads it back and removes it unless every
port named in ``VIEW_TIMED_PORTS`` has a setup and a hold arc on each of
its pins, and the make rule takes the model only after the script's last
line.
The tile names all of its inputs but the clock.
The top's hand-off Liberty is now written for each mode, from that mode's
constraints, with the ports that the mode times.

The check was run on the placed tile at SS, once with the functional
constraints as they stand and once with ``scan_en`` freed:

.. code-block:: text

   Error: views.tcl, 225 views: the model has no setup on scan_en, hold on scan_en (2 missing)
   views: wrote .../tile_slow.lib with setup and hold on 9 timed ports

The freed model gives ``scan_en`` a setup of 732 ps and a hold of -48 ps
at SS on the placed database's ideal clock.

make signoff and the project's scripts
--------------------------------------

The specification asks ``make signoff`` to run the sign-off command and
the project's own scripts, and the design to be signed off only when both
pass.
The target ran the command alone.
Flat timing (``flow/flat_timing.mk``), the simulations on the final
netlists (``make sim-final``), the layout measurements and the latency run
were separate targets, and nothing called ``tests/latency.py``.

``make signoff`` now ends with ``make -k signoff-scripts``, which runs
``flat-timing-verdict``, ``sim-final``, ``measure-final`` and ``latency``,
and fails when any of them fails, also when the sign-off command's part
has failed before it.
The flat timing verdict fails on any violating endpoint and on a session
row that is missing or cannot be read.
The measurements end with a verdict on the SLVT share of each level, at
most 35% of cells, and on every gap between tiles, at most 12 um.
``make latency`` is also run by the test command.

On this machine no final database existed, and ``make -k
signoff-scripts`` ended with exit status 2 in 50 s:

.. code-block:: text

   flat timing: cannot read build/sch_top/results/asap7/sch_top/eco/6_final.v
   sim-final: missing database build/sch_top/results/asap7/sch_top/eco/6_final.odb
   Error: measure.tcl, 28 measure: no database build/sch_tile/results/asap7/sch_tile/eco/6_final.odb
   arrival_to_weight_bus: 6 to 37 cycles over 512 measurements, limit 40: pass
   candidate_to_grant: 4 to 4 cycles over 214 measurements, limit 4: pass
   make: Target 'signoff-scripts' not remade because of errors.

``make latency LATENCY_SHIFT=4`` failed both latencies (10 to 41 and 8
cycles).
The flat timing verdict was given the four session rows of the routed
ECO's third round, as that record prints them, in place of a summary:

.. code-block:: text

   flat timing: func at fast, 0 setup and 2 hold violations
   flat timing: shift at fast, 0 setup and 2 hold violations
   FLAT TIMING FAIL

With those hold counts set to 0 it passed, and with the last two rows
replaced by a row of four fields it reported the row as unread and 2 of 4
sessions.

Throughput figure
-----------------

``cycles_per_match`` came from the spacing of ``gnt_strobe``, which the
slot counter raises every 8 cycles whatever the engines and the selector
do.
It now divides the cycles of the measured window by the due grant words
that equal the model's word and grant at least one output.
A candidate that is lost, never produced, or judged and not committed
leaves the earlier match on the link, so a slot counts only where the
link carries the match that the model committed.
``new_matches_per_slot`` gives the share of those words that carry a match
other than the last.

.. list-table::
   :header-rows: 1

   * - Bench
     - ``cycles_per_match``
     - ``new_matches_per_slot``
   * - strobe spacing
     - 8.000
     -
   * - grant words carrying the committed match
     - 8.000 (437 of 437 slots)
     - 0.005 (2 of 437)

Mutants made in a scratch copy of the RTL were run with the workload case:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Result
   * - ``merge_valid`` held low at the selector
     - no word carries the match, BENCH FAIL
   * - the engines' start strobes held low
     - no word carries the match, BENCH FAIL
   * - tile 6's candidate valid held low at its pair
     - 430 of 437, ``cycles_per_match`` 8.130, BENCH FAIL on 48 mismatches
   * - tile 5's candidate valid held low at its pair
     - no word carries the match, BENCH FAIL
   * - candidates dropped at the merge register from cycle 600 on
     - 437 of 437, ``cycles_per_match`` 8.000, BENCH PASS

The last row is a weakness of the figure and of the bench.
The workload preloads the counters, so its match settles by cycle 580 and
changes only twice in the window; after that a selector that judges
nothing cannot be told apart at the ports.
The lock, design and bench checks of both levels pass with the new
figure, and coverage (99.2% of lines, 98.6% of branches) and the mutant
counts (27 of 30, 26 of 30 with the design's bench alone, 19 of 20 in
control) are as before.

make signoff from an empty build folder
---------------------------------------

The build folder of this machine was empty, so ``make tile-eco-final`` and
then ``make signoff`` were run on commit 711139b from nothing, at the
Makefile's 10 threads, beside the test command's dry runs.

The tile was built to its final database and GDS in 2 hours 40 minutes.
The base route ended with no violation after 80 minutes, and the routed ECO
went from -82.4 ps of setup on 523 endpoints to +3.5 ps, with hold at
+3.0 ps and 12.1% SLVT cells.
Each of the three Liberty views passed the timed-port check on all nine
inputs:

.. code-block:: text

   views: wrote build/sch_tile/views/sch_tile_slow.lib.tmp with setup and hold on 9 timed ports

.. list-table:: Checks on ``scan_en`` in the tile's final views, against the clock pin
   :header-rows: 1

   * - View
     - Setup
     - Hold
   * - SS
     - 833.5 and 877.4 ps
     - 143.7 and 159.0 ps
   * - FF
     - 594.7 and 661.0 ps
     - 97.8 and 103.0 ps

The tile's sign-off in that run passed 27 checks and failed ``record``,
since ``runs/signoff.csv`` had no row for the bench's new figure
``bench_new_matches_per_slot``.
A whole run of the tile's sign-off with ``--record`` on the same database
then ended SIGNOFF PASS with 27 checks passed:

.. code-block:: text

   figures: bench_cycles_per_match=8 bench_new_matches_per_slot=0.005 bench_load_start_ns=516 synth_cells=40465 die_area_um2=9889.2 core_area_um2=9532.3 cell_area_um2=5886.5 wire_length_um=3.8424e+05 power_mw=13.137 period_ns=1 setup_slack_ns=0.003504 hold_slack_ns=0.002971 timed_endpoints=27843 exceptions=1 excepted_endpoints=0
   SIGNOFF PASS sch_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

It added the new figure's row to ``runs/signoff.csv`` and left every other
row of the tile as the run of commit d7a1714 had written it.

The top was built through its clock tree, and its early sign-off on that
database passed its five checks.
Its global route then ended with overflow in 2 gcells, one on M4 and one
on M6, against none in trial M20, from which the delivered database was
built:

.. code-block:: text

   Total         10377094       1944553           18.74%             2 /  0 /  2
   overflow: 2 gcells (M4 1, M6 1); no detailed route from this global route

The congestion report names one gcell, (26.79, 120.84) to (27.36, 121.41)
um on M6, with no capacity and one wire of ``u_cand_west/net15384``, the
net from a candidate OR gate to its buffer.
The gcell straddles the west edge of ``u_tile1`` at x = 27.02 um, and the
tile's abstract closes M1 to M6 over the whole tile, which leaves the
gcell no M6 track.
The M4 gcell is not in the report and was not located.
Its estimated slacks, setup -111.9 ps and hold -6.9 ps after repair, and its
clock, 531.2 to 556.7 ps for the middle 80% of the loads, are close to
trial M20's.
The flow does not route in detail from such a global route, so the top's
build stopped there, the top's sign-off did not run, and the project's
scripts ran without the top's final database:

.. code-block:: text

   flat timing: cannot read build/sch_top/results/asap7/sch_top/eco/6_final.v
   sim-final: missing database build/sch_top/results/asap7/sch_top/eco/6_final.odb
   MEASURE PASS                                       (tile, 12.09% SLVT cells)
   Error: measure.tcl, 28 measure: no database build/sch_top/results/asap7/sch_top/eco/6_final.odb
   candidate_to_grant: 4 to 4 cycles over 214 measurements, limit 4: pass
   make: *** [Makefile:274: signoff] Error 1

``make signoff`` thus failed with exit status 2, as the scripts that could
not run require.

Extra iterations of the top's global route
------------------------------------------

The congestion report's one gcell lies on the route of a net that runs
about 110 um down the west channel and climbs to M7 over ``u_tile1`` from
an M6 wire that crosses the tile's edge.
Its log shows that the first route used all 20 of its extra iterations
with that gcell still overflowed, and that the incremental routes which
follow it (clock splits, clock balance, electrical repair) run no extra
iterations, so the M4 gcell came from the last of them and no later step
could clear it.

Two scratch runs of the first route alone, with 30 and 40 extra
iterations, were made on the same clock-tree database.
Both cleared the overflow in the 25th iteration and stopped there, with
the same result, so the limit is not what decides it.
``flow/sch_top/global_route.tcl`` now allows 40 extra iterations, and
routes the whole design again with them after electrical repair in place
of the incremental route (commit 2185e8d).
The stage then gave, on the same clock-tree database:

.. list-table::
   :header-rows: 1

   * - Step
     - 20 extra iterations, incremental route after repair
     - 40 extra iterations, whole route after repair
   * - first route, overflow
     - 1 gcell after 20 iterations
     - none after 25
   * - first route, wire length
     - 1,217,608 um
     - 1,181,531 um
   * - first route, setup / hold
     - -122.3 / -8.9 ps
     - -15.1 / -6.4 ps
   * - clock balance
     - 364 buffers, setup -112.6 ps
     - 324 buffers, setup -49.8 ps
   * - electrical repair
     - 427 buffers on 228 nets, 825 s
     - 280 buffers on 159 nets, 250 s
   * - route after repair, overflow
     - 2 gcells (M4 1, M6 1)
     - none after 13 iterations
   * - after repair, setup / hold / setup TNS
     - -111.9 / -6.9 / -19,605 ps
     - -20.7 / -7.7 / -52.7 ps
   * - clock loads, middle 80%
     - 531.2 to 556.7 ps
     - 494.2 to 518.2 ps

All slacks here are estimates on global-route parasitics.
The stage took 77 minutes on 10 threads.
``flow/sch_top/overflow.py`` passed the new route, and the flow's
detailed route started from it on 10 threads.
It had not ended when this record was last changed.
Its first two passes took 41 and 45 minutes, the third 16, and each later
one 4 to 11, with peak memory at 26.4 GB, and the violations after each
pass were:

.. code-block:: text

   27406 5635 4266 481 194 172 162 145 140

Trial M20's route had left 28,914, 5,578, 4,387 and 314 after its first
four passes.
The 140 left after the ninth pass are mostly on M6 and M7:

.. code-block:: text

   Viol/Layer          M2     M3     M4     M5     M6     V6     M7
   CutSpcTbl            0      0      0      0      0      1      0
   Metal Spacing        0      0      0      0      4      0     34
   Short                8      8     12     12     52      0      9

The router's report after the sixth pass (172 violations) was sorted by
place and net:

.. list-table::
   :header-rows: 1

   * - Violations
     - Where
   * - 62
     - shorts on M2 to M6 between nets of the west channel and the
       obstruction of ``u_tile0``, ``u_tile1`` or ``u_tile6``, within
       0.35 um of the tiles' west edge at x = 27.024 um
   * - 57
     - wires of the pair candidate buses (``pair_cand_data``), 33 of them
       M6 shorts or spacing against a tile's obstruction and its grid
       straps inside ``u_tile0``, ``u_tile2`` or ``u_tile6``, the rest M7
       spacing
   * - 21
     - M7 spacing and shorts between wires of the weight and seed buses and
       the grid's supply nets at y = 34.1 um, just below the south edges
       of ``u_tile0``, ``u_tile2`` and ``u_tile4``
   * - 32
     - others, spread over the die

Trial M20's last 10 were of the second kind (record sch_top routability).
The first kind lies in the gcell column that straddles the west column's
tiles' west edge at x = 27.024 um.
The new global route has 18 horizontal guides (8 on M2, 7 on M4, 3 on M6)
that reach from the channel through that column into the next gcell,
which lies wholly inside a tile, where the abstract leaves those layers no
track, while the route reported no overflow.
Whether the router's wires enter that gcell or the guides are only drawn
one gcell wider than the wires was not read.
Vertical guides through the column are all on M7, which the tiles leave
open.
A scratch first route on the same clock-tree database, with M2, M4 and M6
closed over each tile and 0.4 um beyond its west and east edges by
``set_global_routing_region_adjustment`` at 1.0, left no overflow after
20 extra iterations and read setup at -9.5 ps, but its guides reach into
the tiles as before (8, 7 and 2), so that adjustment is no fix.

Second build from an empty build folder
---------------------------------------

The build folder of a new machine was empty, and ``make signoff`` was run
from nothing on commit 1bc2f11 at the Makefile's 10 threads.
Commit e189328, which changes only the top's make rules, entered the
working tree while the tile was being built, so the top's part ran under
its rules; no file that the tile's stages read differs between the two
commits.

The tile reached its final database and GDS in 1 hour 33 minutes, its
detailed route in 44 minutes against 80 on the earlier machine.
Its sign-off ended SIGNOFF PASS with 28 checks passed and the figures of
the build of commit 711139b, setup +3.5 ps at SS and hold +3.0 ps at FF:

.. code-block:: text

   figures: bench_cycles_per_match=8 bench_new_matches_per_slot=0.005 bench_load_start_ns=516 synth_cells=40465 die_area_um2=9889.2 core_area_um2=9532.3 cell_area_um2=5886.5 wire_length_um=3.8424e+05 power_mw=13.137 period_ns=1 setup_slack_ns=0.003504 hold_slack_ns=0.002971 timed_endpoints=27843 exceptions=1 excepted_endpoints=0
   SIGNOFF PASS sch_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The top went from synthesis through its clock tree in 15 minutes, and its
early sign-off on that database passed its five checks.
Its global route took 47 minutes and repeated the route of the section
above to the last figure: no overflow, setup -20.69 ps, hold -7.65 ps and
setup TNS -52.70 ps.
At the same thread count the detailed route from it repeats the route
recorded above, so it was stopped after 18 minutes, before its first pass
ended, and the cores were given to the guarded route of the next section.
``make signoff`` therefore did not reach the top's GDS, and neither the
top's sign-off nor the project's scripts ran in this build.

Guard bands at the tiles' edges
-------------------------------

The router's gcells are 570 nm squares from the die's origin, and no
tile edge lies on a gcell boundary.
The gcell that straddles an edge keeps a sliver outside the tile, 90 nm
wide under the south tiles, 120 nm under ``u_tile6`` and 234 nm beside
the west column.
Across a tile's edge the router closes only the gcell edges that lie over
the tile, so the layers that cross the edge still reach the straddling
gcell from outside, and the router stacks its M6 to M7 transitions there.
The guides of the global route above were counted in the straddling gcells
along each tile's edges by a scratch script outside the flow, which counts
a transition for each net with guides on both M6 and M7 in one gcell.
Two of the groups of violations that the detailed route left after its
sixth pass lie at such edges, the west column's west edge and the row at
y = 34.1 um under the south tiles.
The third, the candidate buses' M6 shorts inside ``u_tile0``, ``u_tile2``
and ``u_tile6``, lies in tiles whose bottom edge takes such transitions,
but the positions of those violations were not compared with the edges.

``flow/sch_top/global_route.tcl`` now closes, for each whole route, the
layers that cross each edge without pins over its sliver and 1 nm into the
next gcell, so that the router's edge into the straddling gcell is closed
too: M3 and M5 under and over a tile, M2, M4 and M6 beside it.
The bands are removed after each whole route, so the detailed route does
not see them, and each whole route checks that the gcell is still 570 nm.
On the clock-tree database of the build above the transitions in the
slivers went from 570 to 23, while those at the edges with pins, where the
tiles' pins are reached, stayed about the same (1,955 and 2,058):

.. list-table:: M6 to M7 transitions in the straddling gcells of edges without pins
   :header-rows: 1

   * - Edge
     - Sliver
     - Without bands
     - With bands
   * - ``u_tile0`` bottom
     - 90 nm
     - 48
     - 1
   * - ``u_tile2`` bottom
     - 90 nm
     - 172
     - 3
   * - ``u_tile4`` bottom
     - 90 nm
     - 184
     - 5
   * - ``u_tile6`` bottom
     - 120 nm
     - 118
     - 2
   * - ``u_tile0``, ``u_tile1``, ``u_tile6`` west
     - 234 nm
     - 46
     - 7
   * - all other edges without pins
     - 
     - 2
     - 5

The stage then gave, against the route without bands:

.. list-table::
   :header-rows: 1

   * - Step
     - Without bands
     - With bands
   * - first route, overflow
     - none after 25 extra iterations
     - none after 30
   * - first route, wire length
     - 1,181,531 um
     - 1,184,750 um
   * - first route, setup / hold
     - -15.1 / -6.4 ps
     - -18.7 / -7.3 ps
   * - clock balance
     - 324 buffers, setup -49.8 ps
     - 332 buffers, setup -106.5 ps
   * - electrical repair
     - 280 buffers on 159 nets
     - 312 buffers on 174 nets
   * - route after repair, overflow
     - none after 13 extra iterations
     - none after 39
   * - after repair, setup / hold / setup TNS
     - -20.7 / -7.7 / -52.7 ps
     - -34.8 / +1.4 / -827.8 ps
   * - clock loads, middle 80%
     - 494.2 to 518.2 ps
     - 493.8 to 516.8 ps

All slacks are estimates on global-route parasitics.
The bands cost setup: the worst path loses 14 ps and the setup TNS grows
from -52.7 to -827.8 ps, which the routed ECO's threshold-voltage swaps
are to take back.
Made again by ``make`` on commit cd77194 over the same clock-tree
database, the stage wrote the same guides byte for byte, and only its own
key changed, so no earlier stage of the top ran again.
The flow's detailed route step was first run on the guarded route on 10
threads in a scratch folder, and stopped after 13 passes.
``make top-final`` on commit fc4bf0b then ran it from the keyed global
route, with the same violations after each of those passes, and it ended
after 54 passes with 8 violations, in 2 hours 9 minutes with a peak of
44.6 GB of the machine's 47 GB:

.. code-block:: text

   passes 1 to 13    29226 5677 4229 326 169 128 122 117 106 104 97 92 92
   passes 14 to 27   39 39 39 30 58 50 45 45 38 38 38 38 104 14
   passes 28 to 54   10 (24 passes), then 8 (3 passes)

The route without bands had left 102 violations after 16 passes.
The first two passes took 19 and 21 minutes, the third 9, the fourth
5.5 and each later one between 1 and 2.
The router's report after the sixth pass (128 violations) had none within
0.6 um of the west column's west edge and 2 within 0.6 um of a south
tile's bottom edge, against the 62 at that edge and the 21 under the
south tiles in the report of the route without bands.
Most of the rest lay on M6 and M7 over the tiles, away from their edges,
with the candidate buses (``pair_cand_data``) in 58 of the 128, and 40
outside the tiles.
The 8 that the route left are M6 shorts of four candidate bus nets
inside ``u_tile0`` (``pair_cand_data[755]`` and ``[765]``, against the
tile's obstruction and its VSS straps) and ``u_tile4`` (``[328]`` and
``[382]``), which the routed ECO routes again.

Routed ECO of the guarded route
-------------------------------

``make top-final`` went on from the base variant's final database through
the routed ECO chain of commit fc4bf0b, without a change.
The stage read the base database as the sign-off's slack and electrical
checks did: setup -66.3 ps at SS in ``func`` (183 of 17,892 endpoints,
-4,143 ps in all), hold +3.9 ps at FF, and data slew over its limit on 28
pins at SS (worst 0.658 ns at ``u_wbus.u_drop_east/wb_weight[259]``).
The round added 74 hold buffers and 85 data repeaters, and routed 2,265
nets again, with the four candidate bus nets of the base route's last
violations among them.
The incremental global route left no overflow.
The detailed route took 49 passes and 1 hour 4 minutes, with a peak of
35.8 GB, and left 10 violations on one net:

.. code-block:: text

   passes 1 to 17    11018 949 466 105 64 24 24 13 13 13 13 13 13 13 12 12 10
   passes 18 to 49   10
   violation type: Short
           srcs: inst:u_tile0 net:pair_cand_data\[765\]   (5, M6)
           srcs: net:pair_cand_data\[765\] net:VSS       (3, M6)
           srcs: net:VDD net:pair_cand_data\[765\]       (2, M6)

The pass over the round's last violations routed that net again on guides
widened by 80 boxes, and ended clean after five passes (143, 1, 1, 1, 0)
in 34 minutes.
The threshold-voltage swaps then took setup from -54.5 ps (TNS -3,599.3
ps) to +5.7 ps in four rounds that made 552 cells faster, with hold at
+8.3 ps, as read by the stage on the extraction of the rerouted database.

scan_en into the tiles on the top's clock tree
----------------------------------------------

As an estimate ahead of a routed top, an OpenROAD session read the top's
clock-tree database of that build, the kit's libraries of one corner, the
counter macros' model, the tile's new view of that corner and the shift
constraints, with placement parasitics and propagated clocks, and reported
the checks at the eight tiles' ``scan_en`` pins.
Hold at FF has +95.4 ps at ``u_tile0`` and at least +136.4 ps at the other
tiles, and setup at SS has +5,357.3 ps.
This is not a sign-off figure, and the session's script is not part of the
flow.

The top's models of each mode were written at SS from the same database,
with ``flow/handoff/liberty.tcl`` and the hand-off rule's timed ports, and
both passed the timed-port check (5 ports in ``func``, 6 in ``shift``).
The functional model has no check on ``scan_clk``, ``scan_en`` or
``test_mode``, and the shift model none on ``clk`` or ``test_mode``, while
its ``scan_en`` has setup and hold against ``scan_clk``.

The top's sign-off on the routed database
-----------------------------------------

The top's sign-off checks were run on the routed ECO's final database in
two partial runs (``--only``), one of the layout, logic and timing checks
but DRC, LVS and levels, and one of DRC, LVS and levels, with the tiles
timed through their views that carry the checks on ``scan_en``.
No whole run was made on this database.
The slack and electrical checks passed but for their pending rows, under
which nothing failed, and the rows were removed.
DRC passed on the 385 of 1,922 windows that the deck judged (in 63
minutes on 5 cores), and LVS and levels passed.
The figures against those of the earlier build's third round:

.. list-table::
   :header-rows: 1

   * - Check
     - Third round of the earlier build
     - Routed ECO of the guarded route
   * - setup at SS
     - +4.9 ps
     - +5.7 ps
   * - hold at FF
     - +0.5 ps in func, -0.04 ps in shift
     - +3.9 ps in func, +3.3 ps in shift
   * - data slew at SS
     - 0.372 ns on 4 pins
     - met, worst 0.314 ns
   * - clock slew at TT
     - 100.8 ps on 110 pins
     - 101.8 ps on 129 pins
   * - port register from the mean at SS
     - 105.6 ps
     - 88.2 ps
   * - static drop, VDD and VSS
     - 2.80% and 3.11%
     - 2.85% and 3.83%
   * - power on the workload
     - 218.3 mW
     - 218.5 mW
   * - routing, LVS
     - clean, pass
     - clean, pass

In the shift mode ``scan_en`` has its setup and hold checks at all eight
tiles, and meets them with wide margins: setup +4,917.2 ps at SS
(``u_tile3``), hold +330.5 ps at FF and +611.9 ps at SS (``u_tile0``).
In the functional mode the top's constraints hold ``scan_en`` at 0 at the
block's port, so its path into the tiles is not timed there.
The same checks on the base variant's final database before the ECO, run
through a copy of ``signoff/sch_top.toml`` outside the tree whose database
entries name that database, gave the same ``scan_en`` figures within 2 ps.

The worst hold paths at FF are input paths, ``arr_strobe`` into
``u_arr_rx.packet_valid`` (+3.3 ps in shift, +3.9 ps in func) and
``scan_in[35]`` into ``u_selector.rolling_carry[11]``.
The static drop now peaks at delay buffers of the global route's clock
balance at the west edge (``clkdelay_grt_17226268`` at x = 2.7 um on
VSS), where the earlier build peaked at the counter macros; the cause was
not looked into.
The goals check could not judge ``bench_cycles_per_match``, since the
bench was not part of the run.

Flat timing on the final netlists and SPEF of both levels
(``make -k signoff-scripts`` on commit fc4bf0b) meets setup and misses
hold at FF on three input paths, which the top's sign-off reads at +3.3
to +8.0 ps:

.. code-block:: text

   mode   corner setup_wns_ps setup_tns_ps  hold_wns_ps  hold_tns_ps setup_violations hold_violations
   func   slow            3.5          0.0         16.8          0.0                0               0
   func   fast          192.5          0.0         -6.4        -14.2                0               3
   shift  slow         4866.0          0.0         16.8          0.0                0               0
   shift  fast         5607.3          0.0         -7.0        -15.8                0               3

The three are ``arr_strobe`` into ``u_arr_rx.packet_valid`` and
``u_arr_rx.strobe_port``, and ``scan_in[35]`` into
``u_selector.rolling_carry[11]``.
The port budgets count from the mean clock arrival at the registers.
The top's sign-off reads the tiles as views, so its mean counts the top's
registers alone, while flat timing counts the tiles' registers too:

.. code-block:: text

   Port budgets count from the mean clock arrival of clk, 312.6 ps over all 48655 registers,
   where the top's registers alone have 324.1 ps over 7055.

The input budgets therefore start 11.5 ps earlier in flat timing, which
takes the same amount from the hold slack of every input path.
The misses at the scan inputs of ``u_tile5`` that flat timing found on the
earlier build are gone.

The rest of that run passed: ``make sim-final`` passed all five runs on
the final netlists (the four-state run of 407 cycles with no unknown
output, BIST clean and with a stuck bit in each of the ten macros, three
clearing runs, and scan shift through the top's 36 chains of 1,300 to
1,762 flops and the tile's four), ``make measure-final`` gave 16.35% of
the top's 48,482 cells SLVT and pair channels of 11.880 um, and ``make
latency`` passed.
``make -k signoff-scripts`` ended with exit status 2, on the flat timing
verdict alone.

``make handoff-views`` wrote the hand-off views of both levels from these
final databases, and the top's models of each mode at SS, TT and FF passed
the timed-port check, with setup and hold on 5 ports in ``func`` and 6 in
``shift``.

What was not run
----------------

No whole sign-off run of the top was made on the routed ECO of the guarded
route, so the top has no verdict on it, and its rows of
``runs/signoff.csv`` still come from the earlier build's third round.
``make signoff`` has not been run on a checkout with that database, and
has not been seen to fail on a failing script after a full top build.
The measurement verdict has been seen to fail only on the small databases
of its tests.
