sch_tile final database
=======================

The tile was taken to its final database twice: first with the stock clock
tree, then with the tree's root chain shortened and the step register
clocked early.
Both runs started from the same placement.

First final database
--------------------

The tile's detailed route converged on 8 threads in 87 minutes, from 35,227
violations after the first pass to none after the eighth, and antenna repair
found nothing to do:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 8787.
   [INFO DRT-0199]   Number of violations = 480.
   [INFO DRT-0199]   Number of violations = 49.
   [INFO DRT-0199]   Number of violations = 9.
   [INFO DRT-0199]   Number of violations = 9.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

Final timing of the first database
----------------------------------

On the extracted parasitics of both corners the final database missed setup
by far more than the global route had estimated:

.. code-block:: text

   setup_slow_wns_ps -210.9
   setup_slow_tns_ps -125675.7
   setup_slow_failing_endpoints 1404
   hold_fast_wns_ps -10.1

Every one of the worst paths starts at ``in_stage4``, and the cause is the
clock, not the logic.
The tree builder treats the clock gates as macro sinks and balanced the free
registers against them with six BUFx24 delay buffers at the register tree's
root (``delaybuf_19_clk`` to ``delaybuf_24_clk``), and the gated branches
came out shorter than it had allowed for.
``in_stage4`` is launched at 420.6 ps and its endpoint behind the candidate
clock gate is captured at 284.9 ps:

.. code-block:: text

     1    3.2   11.7   25.7  231.4 ^ clkbuf_regs_0_clk/Y (BUFx24_ASAP7_75t_L)
    22   17.8   27.6  109.7  419.2 ^ clkbuf_leaf_2_clk_regs/Y (BUFx24_ASAP7_75t_L)
                28.1    1.4  420.6 ^ in_stage4$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
   ...
    23   18.1   22.3   43.0 1283.3 ^ clkbuf_leaf_16_u_candidate.candidate_clk/Y (BUFx24_ASAP7_75t_L)
                22.9    1.7 1284.9 ^ u_candidate.candidate_pair[118]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                            -210.9   slack (VIOLATED)

The clock latency over all registers spans 115.6 to 433.2 ps over both corners.

Bypassing delay buffers
-----------------------

The final database was timed with some of the root chain's buffers taken
out, their loads joined to their inputs, on the same extracted parasitics:

.. list-table::
   :header-rows: 1

   * - Buffers taken out
     - Setup WNS at SS
     - Setup TNS
     - Hold WNS (worst corner)
     - Hold TNS
   * - none
     - -210.9 ps
     - -125.7 ns
     - -10.1 ps
     - -0.04 ns
   * - two
     - -158.6 ps
     - -59.9 ns
     - -32.2 ps
     - -3.4 ns
   * - three
     - -133.0 ps
     - -31.9 ns
     - -55.0 ps
     - -13.0 ns
   * - five
     - -128.6 ps
     - -27.0 ns
     - -100.7 ps
     - -49.8 ns

Beyond three, setup gains little while hold loses fast, since the gated
registers themselves spread from 285 to 403 ps.
The routed ECO stage (``make tile-eco-route``) takes out three
(``delaybuf_22_clk`` to ``delaybuf_24_clk``), clocks ``in_stage4`` from the
input of its leaf buffer, and repairs on the extracted parasitics.
It did not complete, so the change was moved into the clock tree stage
(section Second final database).

Sign-off run of the first database
----------------------------------

``make signoff-tile`` on the base layout, recorded in ``runs/signoff.csv``,
passed 23 checks and failed three, all listed as pending:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 273 pins over; worst place6608/A 0.5674 ns (at most 0.32)
   FAIL  slack        27 of 30 items passed
           fail setup/func/SS: -0.21089 ns (at least 0), in_stage4$_SDFF_PN0_/QN to u_candidate.candidate_pair[118]$_DFF_P_/D; 1404 of 10428 endpoints miss, by 125.7 ns in all
           fail hold/func/FF: -0.010066 ns (at least 0), row[3].u_argmax.result_valid$_DFF_P_/QN to row[0].u_argmax.stage1_pair[5]$_DFF_P_/SI; 45 of 10428 endpoints miss
   FAIL  clocks       8 of 10 items passed
           fail slew/func/TT: 127.17 ps (at most 60), u_seed_buffer.collected_held_weight[180]$_DFF_P_/CLK; 9 of 5200 pins over

Equivalence, LVS, DRC on the sampled windows, routing, IR, power, gate-level
simulation, bench, coverage and mutants passed; the kit has no antenna rules
for the command to judge.

Second final database
---------------------

Two changes went into the clock tree stage (``flow/sch_tile/cts.tcl``),
ahead of timing repair, and repair before routing aims 20% below the slew
and capacitance limits.
The three delay buffers nearest the register tree's root are taken out, as
in the bypass table above, and ``in_stage4`` is clocked two tree levels
above its leaf.
The second change followed from the first global route with only the
bypass, where 1,231 of the 1,253 failing endpoints started at ``in_stage4``,
which gates the whole resolution network through a buffer tree of its own:

.. code-block:: text

   grt_starts: 1253 endpoints
   grt_starts: 1231 in_stage4$_SDFF_PN0_/QN
   grt_starts: 10 u_row_buffer.slot[2].index[0]$_DFF_P_/QN

.. list-table::
   :header-rows: 1

   * - Clock tree stage
     - Hold buffers after the tree
     - Setup WNS at global route
     - Setup TNS at global route
     - Failing endpoints at global route
   * - bypass of three delay buffers
     - 3,528
     - -149.3 ps
     - -66.4 ns
     - 1,253
   * - bypass and early ``in_stage4``
     - 3,476
     - -99.8 ps
     - -5.6 ns
     - 345

The detailed route converged on 10 threads in 74.5 minutes, beside other
runs, from 35,747 violations after the first pass to none after the
ninth.
On the extracted parasitics the final database reads:

.. list-table::
   :header-rows: 1

   * - Figure
     - First final database
     - Second final database
   * - cells
     - 47,798
     - 47,323
   * - utilisation of the core
     - 66.6%
     - 66.3%
   * - SLVT share of cells
     - 8.9%
     - 7.8%
   * - setup WNS at SS
     - -210.9 ps
     - -147.6 ps
   * - setup TNS at SS
     - -125.7 ns
     - -40.7 ns
   * - failing setup endpoints
     - 1,404
     - 1,102
   * - hold WNS at FF
     - -10.1 ps
     - -8.1 ps
   * - failing hold endpoints
     - 45
     - 26

The worst paths now start at the row buffer's slot index and at
``in_stage4``, and run through high-fanout nets whose buffers the global
route repair left weak for the routed wires:

.. code-block:: text

   -147.6  18 u_row_buffer.slot[1].index[0]$_DFF_P_/QN row[1].u_argmax.stage1_present_weight[5]$_SDFF_PN0_/D
   -124.7  24 in_stage4$_SDFF_PN0_/QN u_state.held_weight[131]$_SDFF_PN0_/D

Sign-off run of the second database
-----------------------------------

``make signoff-tile`` passed 23 checks; slack, clocks and electrical are
open, and record failed until ``runs/signoff.csv`` was written again from a
run with ``--record``:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 62 pins over; worst _46715_/A1 0.5024 ns (at most 0.32)
   OPEN  slack        27 of 30 items passed
           fail setup/func/SS: -0.14764 ns (at least 0), u_row_buffer.slot[1].index[0]$_DFF_P_/QN to row[1].u_argmax.stage1_present_weight[5]$_SDFF_PN0_/D; 1102 of 10428 endpoints miss, by 40.71 ns in all
           fail hold/func/FF: -0.008135 ns (at least 0), u_seed_buffer.collected_held_weight[156]$_DFF_P_/QN to u_row_buffer.slot[0].valid$_DFF_P_/SI; 26 of 10428 endpoints miss
   OPEN  clocks       5 of 10 items passed
           fail port_skew/func/SS/clk: 0.079681 ns (at most 0.05), in_seed_data[17]$_DFF_P_/CLK at 0.262, mean 0.3417; 194 of 601 port registers over
           fail slew/func/TT: 92.727 ps (at most 60), in_stage4$_SDFF_PN0_/CLK; 5 of 5200 pins over

Data slew fell from 273 pins over the limit to 62.
Two clock items are new and come from the changes: the early ``in_stage4``
hangs on a root net and sees its slow edge, and the free registers, the
port registers among them, now arrive up to 80 ps ahead of the mean over
all registers at SS.
The layout picture is ``runs/sch_tile_final.png`` (``make tile-picture``).

Not run
-------

No ECO was run on the second database.
The remaining setup misses need the row buffer's index fan-out and the
``in_stage4`` fan-out rebuffered for the routed wires, or the step register
duplicated in the RTL; neither was tried.

Build from a clean checkout
---------------------------

``make signoff`` was run in a fresh clone with an empty ``build/``.
Its tile part rebuilt the tile from synthesis to GDS with the same scripts
and settings as the second database above.
The detailed route converged on 10 threads in 80.6 minutes, from 35,741
violations after the first pass to none after the tenth, against 35,747
and nine passes before; the global route's wire length was 468,972 um
against 468,375, so the two builds are not identical.

The tile's sign-off run in ``make signoff`` ended SIGNOFF FAIL on the
record check alone, since its setup slack moved by more than 20 ps from
the recorded figure.
A second run with ``--record`` on the same database then ended SIGNOFF
OPEN with 22 checks passed, and its figures are now in
``runs/signoff.csv``:

.. code-block:: text

   OPEN  slack        25 of 30 items passed
           fail setup/func/SS: -0.17513 ns (at least 0), row[1].u_argmax.result_valid$_DFF_P_/QN to u_state.pair_weight[159]$_SDFF_PN0_/D; 1287 of 10428 endpoints miss, by 71.02 ns in all
           fail hold/func/FF: -0.01683 ns (at least 0), wb_row[1] to in_row_index[1]$_DFF_P_/D; 141 of 10428 endpoints miss, by 0.6447 ns in all
   OPEN  clocks       5 of 10 items passed
           fail port_skew/func/SS/clk: 0.085126 ns (at most 0.05), in_row_valid$_SDFF_PN0_/CLK at 0.2596, mean 0.3447; 197 of 601 port registers over
           fail slew/func/TT: 184.31 ps (at most 60), u_candidate.candidate_pair_weight[271]$_DFF_P_/CLK; 9 of 5200 pins over
   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 95 pins over; worst _69882_/B 0.4528 ns (at most 0.32), place6275/A 0.4527 ns (at most 0.32)

.. list-table::
   :header-rows: 1

   * - Figure
     - Second database
     - Clean checkout
   * - setup at SS
     - -147.6 ps, 1,102 endpoints
     - -175.1 ps, 1,287 endpoints
   * - hold at FF
     - -8.1 ps, 26 endpoints
     - -16.8 ps, 141 endpoints
   * - clock slew at TT
     - 92.7 ps on 5 pins
     - 184.3 ps on 9 pins
   * - port register skew at SS
     - 79.7 ps, 194 of 601
     - 85.1 ps, 197 of 601
   * - data slew at SS
     - 0.502 ns on 62 pins
     - 0.453 ns on 95 pins
   * - cell area
     - 6,287.55 um2
     - 6,353.83 um2
   * - power
     - 13.92 mW
     - 13.89 mW

The worst setup path has moved from the row buffer's index fan-out to the
argmax result into ``u_state``, and the worst clock slew to a register of
``u_candidate``; neither path was traced further.
The top of the same ``make signoff`` run is built against this tile's
views (record: sch_top from a clean checkout).
