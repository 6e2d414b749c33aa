Runs
====

Each row is one run of the flow or of the sign-off command that decided
something.
Slacks are at the slow corner for setup and the fast corner for hold, in ps;
area is the cell area without fill and taps.
The record of each run is in this folder under the title given.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - tile, first synthesis of the complete RTL
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 5,144 (40,465 cells)
     - tile size in the plan
   * - tile placement
     - detailed placement
     - +24.7
     - 0
     - +15.1
     - 
     - 
     - 5,565 (58.7% of the core, 8.4% SLVT)
     - 
   * - tile trial clock tree
     - clock tree
     - +4.9
     - 0
     - +5.4
     - 
     - 
     - 6,125 (64.6%, 7.7% SLVT)
     - 
   * - tile global route, after repair
     - global route
     - -57.4
     - -2,777
     - -6.3
     - 0
     - 
     - 47,799 cells
     - sch_tile from the clock tree to routing
   * - tile detailed route
     - detailed route, second pass
     - 
     - 
     - 
     - 
     - 35,227 after the first pass
     - 
     - sch_tile from the clock tree to routing
   * - top grid-only IR, plan's tile estimate
     - floorplan
     - 
     - 
     - 
     - 
     - 
     - 
     - sch_top grid-only IR before placement
   * - top grid-only IR, measured tile
     - floorplan
     - 
     - 
     - 
     - 
     - 
     - 
     - sch_top grid-only IR before placement
   * - top placement, routability-driven
     - global placement, stopped
     - 
     - 
     - 
     - 0.59 (placement)
     - 
     - 
     - sch_top placement at the slow corner
   * - top placement, timing-driven
     - detailed placement
     - -82.2
     - -109.5
     - 
     - 
     - 
     - 5,211 synthesised (32,827 cells)
     - sch_top placement at the slow corner
   * - top placement, scan ports at the chain ends, 11.88 um channels
     - detailed placement
     - -8.6
     - -33.4
     - 
     - 
     - 
     - 
     - sch_top placement at the slow corner
   * - top trial global route, 8.64 um channels
     - global route
     - 
     - 
     - 
     - 1,672,055 gcells
     - 
     - 
     - sch_top trial global route
   * - top trial global route, 11.88 um channels
     - global route
     - 
     - 
     - 
     - 1,339,347 gcells
     - 
     - 
     - sch_top trial global route
   * - tile final, base layout, sign-off run
     - GDS
     - -210.9
     - -125,700
     - -10.1
     - 0
     - 0
     - 6,319 (47,798 cells, 66.6%, 8.9% SLVT)
     - sch_tile final database
   * - top clock tree, hold repair at 40%
     - clock tree
     - -19.8
     - 
     - +15.0
     - 
     - 
     - 13,128 hold buffers
     - sch_top clock tree and routing
   * - top trial global route after the trunk restructure
     - global route
     - -3,849
     - 
     - -10.4
     - 207,348 gcells
     - 
     - 
     - sch_top clock tree and routing
   * - top routing
     - pin access, DRT-0073
     - 
     - 
     - 
     - 
     - 
     - 
     - sch_top clock tree and routing
   * - tile global route, root chain shortened by three delay buffers
     - global route
     - -149.3
     - -66,408
     - 
     - 
     - 
     - 1,253 failing endpoints
     - sch_tile final database
   * - tile second final, early step register, sign-off run
     - GDS
     - -147.6
     - -40,713
     - -8.1
     - 0
     - 0
     - 6,288 (47,323 cells, 66.3%, 7.8% SLVT)
     - sch_tile final database
   * - top clock tree against the second final tile's views
     - clock tree
     - -26.0
     - -124
     - -111.6
     - 
     - 
     - 431 hold buffers
     - sch_top clock tree and routing
   * - top trial global route, placement against the tile's clock-tree views
     - global route
     - -3,634
     - -1,165,147
     - -10.1
     - 218,156 gcells
     - 
     - 
     - sch_top clock tree and routing
   * - top pin access probes, tile abstract openings
     - pin access
     - 
     - 
     - 
     - 
     - 
     - 
     - sch_top pin access on the tiles
   * - tile pin clearance trial, one obstruction and the whole tile routed again
     - detailed route
     - -147.5
     - -41,159
     - -8.1
     - 
     - 0
     - 
     - sch_top pin access on the tiles
   * - top global route on the abstract with narrow caps
     - global route
     - -429.9
     - -104,568
     - -228.8
     - 227,113 gcells
     - 
     - 
     - sch_top clock tree and routing
   * - top global route with M7 kept over the tiles, after electrical repair
     - global route
     - -353.7
     - -41,416
     - -197.4
     - 18,004 gcells
     - 
     - 
     - sch_top routing over the tiles
   * - top detailed route, two passes
     - detailed route
     - 
     - 
     - 
     - 
     - 15,403 after the second pass
     - 
     - sch_top routing over the tiles
   * - top final, sign-off run
     - GDS
     - -409.8
     - 
     - -209.4
     - 
     - 15,123 rule violations, 555 shorts at LVS
     - 6,998 (51,488 cells, 14.9% SLVT)
     - sch_top routing over the tiles
   * - flat timing, top clock-tree netlist without parasitics
     - 
     - -204.4
     - -933,816
     - -59.7
     - 
     - 
     - 
     - sch_top flat timing
   * - flat timing, second final tile and the top's second clock tree
     - 
     - -147.6
     - -272,991
     - -69.9
     - 
     - 
     - 
     - sch_top flat timing
   * - flat timing, final netlists of both levels
     - 
     - -409.8
     - -348,562
     - -219.3
     - 
     - 
     - 
     - sch_top flat timing
   * - top clock tree with delay chains, after repair
     - clock tree
     - +0.6
     - 0
     - +15.0
     - 
     - 
     - 55,580 cells
     - sch_top clock balance
   * - top global route, resistance-aware, clock nets split and balanced
     - global route
     - -302.4
     - -76,019
     - -49.2
     - 24,476
     - 
     - 
     - sch_top clock balance
   * - top final with the clock balance, sign-off run
     - GDS
     - -334.3
     - 
     - -41.5
     - 
     - 29,446 rule violations, 864 shorts at LVS
     - 7,525 (56,343 cells, 13.6% SLVT)
     - sch_top clock balance
   * - flat timing, second final netlists of both levels
     - 
     - -334.3
     - -357,884
     - -41.5
     - 
     - 
     - 
     - sch_top flat timing
   * - top threshold-voltage ECO on the second build, sign-off timing checks only
     - GDS
     - -97.8
     - -8,202
     - -41.5
     - 
     - 
     - 7,525 (56,343 cells, 15.8% SLVT)
     - sch_top threshold-voltage ECO
   * - tile from a clean checkout, sign-off run
     - GDS
     - -175.1
     - -71,020
     - -16.8
     - 
     - 
     - 6,354
     - sch_tile final database
   * - top from a clean checkout, global route
     - global route
     - -256.9
     - 
     - -65.4
     - 23,620
     - 
     - 
     - sch_top from a clean checkout
   * - top from a clean checkout with the ECO, sign-off run
     - GDS
     - -140.5
     - -4,487
     - -61.6
     - 
     - 30,066 rule violations, 815 shorts at LVS
     - 7,617 (57,656 cells, 15.4% SLVT)
     - sch_top from a clean checkout
   * - flat timing, clean checkout
     - 
     - -175.1
     - -570,817
     - -61.6
     - 
     - 
     - 
     - sch_top flat timing
   * - top third build, global route
     - global route
     - -425.1
     - -87,194
     - -23.4
     - 38,492
     - 
     - 
     - sch_top third build
   * - top third build with the ECO, sign-off run
     - GDS
     - -230.4
     - -8,800
     - -17.4
     - 
     - 51,481 rule violations, 709 shorts at LVS
     - 7,913 (60,592 cells, 16.9% SLVT)
     - sch_top third build
   * - flat timing, third build
     - 
     - -196.6
     - -574,221
     - -22.0
     - 
     - 
     - 
     - sch_top third build
   * - top clock trunk, trial B, clock tree
     - clock tree
     - -0.4
     - -0.4
     - +13.7
     - 
     - 
     - 
     - sch_top clock trunk
   * - top clock trunk, trial B, global route
     - global route
     - -287.0
     - -50,193
     - -84.7
     - 19,148
     - 
     - 
     - sch_top clock trunk
   * - top from synthesis, changed grid, trial C, global route
     - global route
     - -312.5
     - 
     - -47.6
     - 26,781
     - 
     - 
     - sch_top clock trunk
   * - top from synthesis, grid without the dense straps, trial D, global route
     - global route
     - -196.2
     - 
     - -62.8
     - 27,486
     - 
     - 
     - sch_top clock trunk
   * - top from synthesis on the tile's new views, trial E, clock tree
     - clock tree
     - +1.4
     - 0.0
     - +15.0
     - 
     - 
     - 
     - sch_top clock trunk
   * - top from synthesis on the tile's new views, trial E, global route
     - global route
     - -285.9
     - 
     - -130.7
     - 22,345
     - 
     - 
     - sch_top clock trunk
   * - tile clock tree gated at the leaves, global route
     - global route
     - -14.8
     - 
     - -1.5
     - 
     - 
     - 5,885.0
     - sch_tile clock tree
   * - tile on the leaf-gated tree, sign-off run
     - GDS
     - -82.4
     - -8,269
     - +3.2
     - 
     - 1 routing rule
     - 5,885
     - sch_tile clock tree
   * - tile routed ECO on the leaf-gated tile, sign-off run
     - GDS
     - +0.1
     - 0
     - met
     - 
     - routing, DRC and LVS items
     - 5,885
     - sch_tile routed ECO
   * - top global route with M7 kept over the tiles, trial F
     - global route
     - -143.7
     - -28,972
     - -16.6
     - 2,251
     - 
     - 
     - sch_top routability
   * - top with the grant history in the west column and the selector in the east strip, trial G
     - global route, first
     - 
     - 
     - 
     - 22,663
     - 
     - 
     - sch_top routability
   * - top with the grant history in the west column, trial H
     - global route
     - -128.8
     - -9,413
     - -15.8
     - 1,926
     - 
     - 
     - sch_top routability
   * - top with the grant history in the west column and the selector in the launch rows, trial I
     - global route
     - 
     - 
     - 
     - 50,125
     - 
     - 
     - sch_top routability
   * - tile, routed ECO variant in the chain, make signoff-tile
     - sign-off
     - +0.1
     - 0
     - +3.0
     - 
     - pass
     - 5,885
     - sch_tile routed ECO
   * - tile with fitted layer RC in the estimates
     - routed ECO
     - -107.9
     - -11,010
     - +4.8
     - 
     - 
     - 6,029
     - sch_tile routed ECO
   * - top chain build, commit 359de04
     - global route, stopped by the overflow check
     - -128.8
     - -9,413
     - -15.8
     - 1,926
     - 
     - 
     - sch_top routability
   * - top with 50 router iterations, trial J
     - global route, first
     - -1,295.8
     - -456,551
     - -48.3
     - 9
     - 
     - 
     - sch_top routability
   * - top at placement density 0.45, trial K5
     - global route, first
     - -215.3
     - -29,734
     - -30.3
     - 1,691
     - 
     - 
     - sch_top routability
   * - top with the chains ordered by clock leaf, trial L
     - global route
     - -186.4
     - -27,703
     - -5.4
     - 566
     - 
     - 
     - sch_top routability
   * - top, trial L with SI at the shift period, trial L2
     - global route
     - -166.0
     - -24,608
     - -14.2
     - 617
     - 
     - 
     - sch_top routability
   * - top, trial L2 with the grant history in the trunk, trial M
     - global route
     - -77.5
     - -10,882
     - -5.0
     - 34
     - 
     - 
     - sch_top routability
   * - top, trial M with 10 router iterations, trial M10
     - global route
     - -105.0
     - -16,746
     - -16.1
     - 3
     - 
     - 
     - sch_top routability
   * - top, trial M with 20 router iterations, trial M20
     - global route
     - -125.8
     - -7,316
     - -12.0
     - 0
     - 
     - 
     - sch_top routability
   * - top, detailed route of trial M20
     - detailed route, 59 passes
     - 
     - 
     - 
     - 0
     - 10 router violations
     - 
     - sch_top routability
   * - top, trial M20 after the threshold-voltage swaps, partial sign-off run
     - sign-off without DRC, LVS, IR and function checks
     - -3.4
     - -6.3
     - -7.9
     - 0
     - 10 router violations
     - 6,795.4
     - sch_top routed ECO
   * - top, routed ECO first round with clock splits, partial sign-off run
     - sign-off without DRC and function checks
     - -29.5
     - -257.7
     - -97.8
     - 
     - 2 router violations, 1 LVS short
     - 6,841.2
     - sch_top routed ECO
   * - tile routed ECO with a repeater round, whole sign-off run
     - sign-off, SIGNOFF PASS
     - +3.5
     - 0
     - +3.0
     - 
     - 0
     - 5,886.5
     - sch_tile routed ECO
   * - top, routed ECO second round (committed chain of commit 8b07abd), whole sign-off run
     - sign-off, SIGNOFF OPEN
     - -9.6
     - -18.6
     - -18.7
     - 
     - 2 router violations, 1 LVS short, DRC clean on the judged windows
     - 6,833.2
     - sch_top routed ECO
   * - top, routed ECO third round (commit 160605b)
     - detailed route, stopped in its 26th pass by DRT-1231
     - 
     - 
     - 
     - 0
     - 7 router violations after the 21st pass
     - 
     - sch_top routed ECO
   * - top, routed ECO third round run again, with net18040 routed again
     - detailed route, 57 passes
     - 
     - 
     - 
     - 0
     - 1 router violation
     - 
     - sch_top routed ECO
   * - top, pass over the third round's last violation on wider guides, then threshold-voltage swaps
     - GDS
     - +4.9
     - 0
     - +6.0
     - 
     - 0 router violations
     - 
     - sch_top routed ECO
   * - top, routed ECO third round (commit 7c5f7f2), whole sign-off run
     - sign-off, SIGNOFF OPEN
     - +4.9
     - 0
     - -0.04
     - 
     - routing and LVS clean, DRC clean on the judged windows
     - 6,833.7
     - sch_top routed ECO
   * - tile from an empty build folder (commit 711139b), whole sign-off run
     - sign-off, SIGNOFF PASS
     - +3.5
     - 0
     - +3.0
     - 
     - routing and DRC clean
     - 5,886.5 (12.1% SLVT)
     - sign-off method
   * - top from an empty build folder (commit 711139b)
     - global route, stopped on overflow
     - -111.9
     - -19,605
     - -6.9
     - 2 gcells
     - 
     - 
     - sign-off method
   * - top, same clock-tree database, global route with 40 extra iterations and a whole route after repair (commit 2185e8d)
     - global route
     - -20.7
     - -52.7
     - -7.7
     - none
     - 
     - 
     - sign-off method
   * - tile, second build from an empty build folder (commit 1bc2f11), sign-off
     - sign-off, SIGNOFF PASS
     - +3.5
     - 0
     - +3.0
     - 
     - routing and DRC clean
     - 5,886.5 (12.1% SLVT)
     - sign-off method
   * - top, second build from an empty build folder (commits 1bc2f11 and e189328)
     - global route; detailed route stopped in its first pass
     - -20.7
     - -52.7
     - -7.7
     - none
     - 
     - 
     - sign-off method
   * - top, same clock-tree database, global route with guard bands at the tiles' edges (commit cd77194)
     - detailed route in a scratch folder, stopped after 13 passes
     - -34.8
     - -827.8
     - +1.4
     - none
     - 92 router violations
     - 
     - sign-off method
   * - top, ``make top-final`` on commit fc4bf0b, detailed route of the guarded global route
     - base final database, partial sign-off run
     - -66.3
     - -4,143
     - +3.9
     - none
     - 8 router violations after 54 passes
     - 
     - sign-off method
   * - top, routed ECO of that route (74 hold buffers, 85 repeaters, a pass over 10 violations, 552 swaps)
     - final database and GDS, two partial sign-off runs
     - +5.7
     - 0.0
     - +3.3
     - none
     - no router violation, LVS pass
     - 6,880.5
     - sign-off method

The grid-only IR runs gave 1.78% on VDD and 2.14% on VSS with M7 straps at a
10.8 um pitch, and 1.57% and 1.48% at 5.4 um on the measured tile with 11.88 um
channels, against the top's 2.0%.

The bench's figures come from the sign-off command's bench, coverage and
mutants checks on the RTL:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - bench, twelve runs
     - all pass, ``cycles_per_match`` 8.000 over the 437 grant words of the
       workload's window, ``new_matches_per_slot`` 0.005
   * - coverage
     - 99.2% of lines, 98.6% of branches
   * - mutants
     - 26 of 30 over all modules, 19 of 20 in control logic
   * - latency, arrival to the weight bus at every tile
     - 6 to 37 cycles over 512 measurements, limit 40
   * - latency, candidate beat 0 to the grant strobe
     - 4 cycles over 214 commits, limit 4
