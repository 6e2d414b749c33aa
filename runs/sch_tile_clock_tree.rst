sch_tile clock tree
===================

The tile's last whole run (record: sch_tile final database, section Build
from a clean checkout) left its clocks check open.
Clock slew reached 184.3 ps at TT against the specification's 60 ps, the port
registers sat up to 85.1 ps from the mean register arrival at SS against
50 ps, and the tile's slow view gave the top an insertion delay of 372.0 ps.
This record traces all three to the way the tree meets the 28 clock gates,
and follows the clock tree and global route stages that replace the earlier
ones.

Figures come from an OpenROAD session for each corner that reads the
database with ``constraints/sch_tile_func.sdc`` and its derates, as the
sign-off timing does.
At the clock tree stage it uses placement parasitics.
For the global route stage it routes the database again with the flow's
settings and reads the route's parasitics.
On the final database of the clean-checkout build, with its extracted
parasitics, the same session gave the sign-off figures (184.3 ps on 9 pins,
85.1 ps on 197 of 601 port registers, setup -175.1 ps).

Cause
-----

Every clock gate serves one field of all 32 output slices, so its registers
are spread over the whole width of the tile.
The tree builder took the gates for macros.
It built a macro tree from ``clk`` to the 28 gates, a tree below each gate
across the tile, and a register tree for the 440 free registers, and then
delayed the free registers to meet the gated ones:

.. code-block:: text

   [INFO CTS-0011]  Clock net "clk" for macros has 28 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 440 sinks.
   [INFO CTS-0010]  Clock net "u_state.state_clk" has 832 sinks.
   [INFO CTS-0010]  Clock net "u_candidate.candidate_clk" has 512 sinks.
   [INFO CTS-0033] Balancing latency for clock clk
   [INFO CTS-0036]  inserted 24 delay buffers
   [INFO RSZ-0032] Inserted 3586 hold buffers.

The clock tree database of that build, at SS:

.. list-table::
   :header-rows: 1

   * - Clock gate
     - Registers
     - Register x (um)
     - Arrival at the gate (ps)
     - Arrival at its registers (ps)
   * - ``u_state.u_gate``
     - 832
     - 1.3 to 184.6
     - 137.8
     - 319.6 to 338.8
   * - ``u_candidate.u_candidate_gate``
     - 512
     - 1.4 to 184.6
     - 137.8
     - 301.3 to 344.4
   * - ``u_row_buffer.slot[0..2].u_gate``
     - 326 each
     - 1.5 to 184.5
     - 169.6 to 175.2
     - 318.0 to 355.8
   * - ``row[0..3].u_argmax.u_stage1_gate``
     - 214 each
     - 4.3 to 184.6
     - 169.6 to 195.5
     - 316.3 to 362.8
   * - ``u_total.u_total_gate``
     - 15
     - 132.1 to 183.0
     - 246.4
     - 339.2 to 342.5

Each gated branch thus held the macro tree, the RVT ICGx1 and a tree of
two to four levels across the tile, and 93 to 207 ps of it lay below the
gate.
That set the insertion delay, 326.7 ps on average and 362.8 ps at the
latest register.
Six of the delay buffers sat at the register tree's root, and the flow took
three of them out again after the tree (record: sch_tile final database),
so the free registers came out early.
They include every input register, so the earliest port register
(``in_row_valid``) arrived at 263.5 ps against a mean of 326.7 ps already at
this stage, and 85.1 ps from the mean once routed.

The slew came from the leaf nets of the trees below the gates.
The builder clustered a gate's sparse registers up to 50 um apart, so a
leaf net could span most of the tile.
In the routed tile the worst one drives 11 registers across 117.4 x
23.2 um:

.. code-block:: text

   184.3 u_candidate.candidate_pair_weight[271]$_DFF_P_/CLK
         net clknet_leaf_25_u_candidate.candidate_clk, BUFx24, 11 loads,
         pins over 117.4 x 23.2 um, slew at the driver 21.3 ps
    96.8 in_stage4$_SDFF_PN0_/CLK
         net clknet_0_clk_regs, BUFx24, pins over 113.9 x 19.4 um

Placement parasitics, which estimate clock wires on M5, gave that pin
75.9 ps.
The second line is the step register, which the flow hung on the register
tree's root net to clock it early.

Fix
---

The tree is now gated at its leaves (``flow/sch_tile/cts_pre.tcl``, run
before the tree builder).
Each gate's registers are halved across their longer side until every
group holds at most 24 registers within 24 um.
Each group gets a copy of its gate at the group's centre, and each group of
free registers a BUFx4.
The gates become the LVT ICGx5, which drives such a group with 36.9 ps of
slew at TT on placement parasitics and 47.8 ps on the global route, and the
BUFx4 is within 5 ps of its delay.
The tree builder then builds one tree of BUFx16f from ``clk`` to the 519
leaves and nothing below them, and has no latencies left to balance:

.. code-block:: text

   cts: 28 clock gates drive 473 register groups, 46 groups have no gate
   [INFO CTS-0010]  Clock net "clk" has 519 sinks.
   [INFO CTS-0100]  Leaf buffers 69
   [INFO CTS-0102]  Path depth 3 - 4
   [INFO RSZ-0032] Inserted 935 hold buffers.

``flow/sch_tile/cts.tcl`` no longer removes delay buffers or moves
``in_stage4``, so no register is clocked apart on purpose.
A trial with ``in_stage4`` on a leaf of its own, fed two levels up (75 ps
before the mean at SS), found 506 setup endpoints at -79.6 ps ahead of
repair at the global route, against 367 at -84.7 ps without it, and both met
setup after repair, so it was dropped.

A gate's enable now reaches up to 64 copies across the tile.
The first repair after the tree found the state gate's enable 775 ps late,
and met setup with 25 resized cells and 7 buffers:

.. code-block:: text

      Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |   StTNS    |   EnTNS    |  Viol  |  Worst
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -775.455 |    -5603.5 |  -146438.0 |    895 | u_state.u_gate.u_icg/ENA
       final |       1 |      25 |        7 |      1 |     3 |    +0.0% |    4.569 |        0.0 |        0.0 |      0 | row\[0\].u_argmax.stage1_present_weight\[6\]$_SDFF_PN0_/D

Trials
------

Each trial ran the grouping and the tree builder on the placed database,
without timing repair.

.. list-table::
   :header-rows: 1

   * - Gate, buffer, tree
     - Group size, span (um)
     - Gate copies
     - Clock slew at TT (ps)
     - Mean arrival at SS (ps)
   * - ICGx3, BUFx4, BUFx24 (stage with repair)
     - 24, 40
     - 346
     - 80.5
     - 229.7
   * - ICGx5, BUFx6f, BUFx24
     - 24, 40
     - 346
     - 60.0
     - 226.1
   * - ICGx5, BUFx6f, BUFx24
     - 24, 30
     - 404
     - 49.9
     - 218.9
   * - ICGx5, BUFx4, BUFx24
     - 20, 30
     - 419
     - 49.9
     - 219.8
   * - ICGx5, BUFx4, BUFx24
     - 24, 24
     - 473
     - 36.9
     - 223.6
   * - ICGx5, BUFx4, BUFx12
     - 24, 24
     - 473
     - 36.8
     - 223.0
   * - ICGx5, BUFx4, BUFx16f
     - 24, 24
     - 473
     - 36.9
     - 210.9

Results
-------

``make tile-cts`` and ``make tile-grt`` ran on the placed database of the
clean-checkout build, which they did not rebuild.
The clock tree stage took 69 s and 78 s in two runs, against 142 s, and
gave the same database both times.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before, clock tree
     - After, clock tree
     - Before, global route
     - After, global route
   * - mean and latest register arrival at SS (ps)
     - 326.7, 362.8
     - 209.0, 225.0
     - 355.9, 408.9
     - 227.8, 243.6
   * - mean register arrival at TT, FF (ps)
     - 241.6, 194.7
     - 153.1, 122.2
     - 267.8, 218.9
     - 169.4, 137.1
   * - port registers, furthest from the mean at SS (ps)
     - 63.2, 59 of 601 over
     - 15.9, none over
     - 82.5, 195 over
     - 14.9, none over
   * - clock slew at TT, worst pin (ps)
     - 75.9, 4 pins over
     - 36.9
     - 173.6, 6 pins over
     - 47.8
   * - delay buffers, tree buffers and dummy loads, group buffers, clock gates
     - 21, 735, 0, 28
     - 0, 138, 46, 473
     - 21, 735, 0, 28
     - 0, 138, 46, 473
   * - hold buffers added by the stage
     - 3,586
     - 935
     - 412
     - 259
   * - setup at SS (ps)
     - +8.5
     - +4.6
     - -74.3, 76 endpoints
     - -14.8, 13 endpoints
   * - hold at FF (ps)
     - +5.8
     - +5.9
     - -29.0, 393 endpoints
     - -1.5, 8 endpoints
   * - cell area (um2)
     - 6,074.1
     - 5,816.6
     - 6,353.8
     - 5,885.0

The stage's own repair at the global route read, on its incremental route:

.. code-block:: text

   [INFO RSZ-0094] Found 943 endpoints with setup violations.
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -83.922 |    -1082.2 |   -22880.1 |    943 | u_state.held_weight\[281\]$_SDFF_PN0_/D
       final |       1 |     134 |       49 |      0 |    12 |    +0.1% |    0.667 |        0.0 |        0.0 |      0 | row\[2\].u_argmax.stage1_present_weight\[3\]$_SDFF_PN0_/D
   [INFO RSZ-0046] Found 256 endpoints with hold violations.
       final |       0 |     259 |            0 |    +0.3% |   6.018 |   0.000 | in_row_weight[234]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 259 hold buffers.

against -84.289 ps on 323 endpoints, +0.016 ps, and hold left at -15.6 ps
after 412 buffers in the clean-checkout build.
Ahead of repair more endpoints fail than before, which was not traced
further.

The tree stage's report (``reports/cts.rpt``) gives a setup skew of
110.5 ps at SS.
Its target is the clock pin of a gate copy, which is clocked one leaf ahead
of its registers, so the figure is that of the clock-gating checks, which
are timed and met.
The tree also runs ungated down to the 473 gate copies, so more of it
switches in every cycle.

Routed and signed off
---------------------

The tree stage was run again by ``make tile-final tile-gds`` on the same
placed database, with the scripts of commit d898583, and the detailed route,
final stage and GDS followed on 10 threads.
The detailed route ended with no violations after 43 minutes.
``make tile-views`` wrote the tile's views from the final database, and a
whole ``signoff run signoff/sch_tile.toml`` was made in a checkout of commit
93474f8, whose tile flow is that of d898583.
It ended SIGNOFF FAIL with 22 checks passed:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 32 pins over; worst wire8573/A 0.3563 ns (at most 0.32)
   OPEN  slack        29 of 30 items passed
           fail setup/func/SS: -0.082434 ns (at least 0), in_row_index[1]$_DFF_P_/QN to
                row[3].u_argmax.stage1_present_weight[5]$_SDFF_PN0_/D; 523 of 10873 endpoints miss
   FAIL  clocks       10 of 11 items passed
           fail pending/*: nothing fails under the pending row sch_tile:clocks: remove the row
   FAIL  routing      5 of 6 items passed
           fail rules/Corner_Spacing/M4: 1 ... _04495_ and net7431 at 84.516 2.148 um
   PASS  equiv        5 of 5 items passed
   PASS  gatesim      24 of 24 items passed
   FAIL  record       10 of 16 items passed

The clocks check passes every item: clock slew and the port registers'
skew are met, and its only failure is the pending row of the last build,
which has since been removed.
Hold is met in both modes at every corner, where the last build missed by
16.8 ps.
The equivalence and gate-level simulation checks pass with the 473 gate
copies.
The record check fails because every figure moved.

.. list-table::
   :header-rows: 1

   * - Figure
     - Last whole build
     - Leaf-gated tree
   * - setup at SS (ps)
     - -175.1, 1,287 endpoints
     - -82.4, 523 endpoints
   * - hold (ps)
     - -16.8 at FF
     - +3.2
   * - clocks check
     - open, 184.3 ps slew, ports 85.1 ps from the mean
     - met
   * - data slew at SS
     - 0.453 ns on 95 pins
     - 0.356 ns on 32 pins
   * - routing rule violations
     - 0
     - 1 (M4 corner spacing)
   * - cell area (um2)
     - 6,353.8
     - 5,885
   * - wire length (um)
     - 395,060
     - 384,000
   * - power (mW)
     - 13.888
     - 13.077

Not run
-------

The top has not yet been built on this tile's views, and the tile's
threshold-voltage ECO (record sch_tile routed ECO) was not part of this
sign-off run.
Clock power was not separated from the rest in the power figure.
