sch_top third build
===================

``make signoff`` was run again in a fresh clone with an empty ``build/``,
to take four changes to the top's flow through a whole build.
It was started on commit a70b07d, and the clone was brought to commit
0d9c705, which changed only the top's flow files, while the tile was
routed and before the top began.
The top's own scan ports now get a buffer beside their pins when the
chains are stitched, as the tile's do, since the last build's sign-off
found ``scan_out[32]`` to ``scan_out[35]`` meeting logic with no buffer.
The flow's SDC now gives ``scan_en`` input delays counted from the mean
register arrival, with its setup held to the ten-cycle shift period, so
that hold repair after the clock tree reaches the shift paths through the
SE pins; before, ``scan_en`` was untimed in the flow, and sign-off found
hold in shift missed by 119.4 ps at ``u_reset_pipe.rst_n_port``.
Electrical repair keeps a margin of 20% on slew and capacitance, as in the
tile, and the detailed route runs three passes in place of two, on 10
threads in place of 8.

Tile
----

The tile's inputs were unchanged, and its build came out as in the last
one: 35,741 violations after the first detailed-route pass and none after
the tenth, in 90 minutes (80.6 before, with a trial build of the top
beside it on four other cores).
Its sign-off run ended SIGNOFF OPEN with 23 checks passed, the record
check among them, at the recorded figures (setup -175.1 ps, hold -16.8 ps).

Placement and clock tree
------------------------

The chains were stitched as four of 1,761 to 1,762 flops, and a trial
placement with the same stitching script showed each of the eight ports on its own
BUFx2.
Placement repair with the margin inserted 447 buffers on 206 nets.

A probe on a trial clock-tree database of the same flow, with placement
parasitics, found the ``scan_en`` paths timed, hold met with 19 ps at the
worst SE pins, and one-cycle setup met by only 9.45 ps at
``u_voq_ctr.u_arrival_gate.u_icg/SE``, which led to the ten-cycle setup.

.. list-table::
   :header-rows: 1

   * - Step
     - Last build
     - This build
   * - loads after the tree builder, middle 80%
     - 836.4 to 960.0 ps
     - 999.9 to 1,148.3 ps
   * - loads after the chains, middle 80%
     - 954.0 to 971.9 ps
     - 1,143.0 to 1,160.5 ps
   * - repair after the tree, setup
     - -44.7 ps (3 endpoints)
     - -57.8 ps (3 endpoints, into ``u_tile7/scan_in[0]``)
   * - hold buffers after the tree
     - 15,277 on 5,534 endpoints
     - 17,127 on 6,006 endpoints
   * - global route, first route
     - -381.8 ps, hold -53.5 ps
     - -314.3 ps, hold -41.4 ps
   * - global route, after splits, chains and electrical repair
     - -256.9 ps, hold -65.4 ps
     - -425.1 ps, hold -23.4 ps
   * - global route overflow
     - 23,620 gcells
     - 38,492 gcells (24,989 after the first route)

The clock tree came out about 190 ps longer than in the last build.
The register tree hangs under a root chain of 19 delay buffers, which the
tree builder added to meet the tiles' insertion, for example at
``u_voq_ctr.writeback_data[5]`` at SS on placement parasitics:

.. code-block:: text

     68.86  183.84 ^ u_clk_mux.u_select/Y (AO22x2_ASAP7_75t_SL)
     50.86  234.70 ^ delaybuf_71_clk/Y (BUFx24_ASAP7_75t_L)
   ...
     25.62  697.08 ^ delaybuf_89_clk/Y (BUFx24_ASAP7_75t_L)
     25.47  722.54 ^ clkbuf_regs_0_clk/Y (BUFx24_ASAP7_75t_L)
   ...
    115.05 2010.73 ^ clkbuf_leaf_215_clk_core_regs/Y (BUFx24_ASAP7_75t_L)

Why the tree builder's target rose against the same tile views was not
traced; the last build's database was not at hand to compare.
The 1,850 more hold buffers follow from the shift paths that are now timed
and from the longer tree.
After the global route's load balancing (705 buffers) and electrical repair
(605 buffers on 516 nets) the incremental route overflowed on half as many
gcells again as the first route, and setup fell by 111 ps.

Detailed route
--------------

The detailed route ran its three passes on 10 threads in 76 minutes.
It started from a global route with 63% more overflow than the last
build's, and every pass left about twice as many violations:

.. list-table::
   :header-rows: 1

   * - Pass
     - Last build, 8 threads
     - This build, 10 threads
   * - first
     - 92,084
     - 146,159
   * - second
     - 30,373
     - 72,357
   * - third
     - not run
     - 66,796

The third pass took 18 minutes and removed only 8% of what the second
left, so more passes are no answer on this global route.
After the third pass the violations are led by end-of-line keep-outs
(10,121 on M4) and shorts (5,267 on M3, 4,248 on M2, 3,895 on M4), and
via cut spacing on V3 to V6 (5,407 in all).

Final stage, ECO and sign-off
-----------------------------

The threshold-voltage ECO started from a worse routed database than the
last build's and reached a better hold figure, on the flow's SDC, in
which ``scan_en`` is now timed:

.. code-block:: text

   eco_vt: start setup -574.5 ps tns -145561.5 ps, hold -24.8 ps
   eco_vt: setup round 5, 121 cells faster, setup -240.8 ps tns -9044.3 ps, hold -24.8 ps
   eco_vt: hold round 1, 240 cells slower, setup -240.8 ps tns -9117.2 ps, hold -17.4 ps
   [INFO FLW-0940] eco_vt: 7707 swaps for setup, 270 for hold.
   eco_vt: end setup -240.8 ps tns -9128.7 ps, hold -17.4 ps

The last build's ECO had gone from -333.9 to -140.5 ps in setup and from
-70.4 to -61.6 ps in hold.

The top's early run on its clock-tree database passed its four checks, and
its whole run followed the GDS within the same ``make signoff``, which ran
through without a stop for the first time.
It took 32 minutes on 12 cores, passed 20 checks, and ended SIGNOFF FAIL on
the record check alone, since setup, hold, cell area and wire length had
moved from the recorded figures:

.. code-block:: text

   OPEN  slack        30 of 36 items passed
           fail setup/func/SS: -0.23039 ns (at least 0), arr_data[9] to u_arr_rx.arrival_data[9]$_DFF_P_/D; 155 of 17892 endpoints miss, by 8.8 ns in all
           fail hold/func/FF: -0.017357 ns (at least 0), u_voq_ctr.writeback_data[138]$_SDFF_PP0_/QN to u_voq_ctr.u_ram3.u_macro/wdata_in[0]; 42 of 17892 endpoints miss, by 0.1393 ns in all
           fail hold/shift/FF: -0.017358 ns (at least 0), u_voq_ctr.writeback_data[138]$_SDFF_PP0_/QN to u_voq_ctr.u_ram3.u_macro/wdata_in[0]; 44 of 24983 endpoints miss, by 0.1442 ns in all
   OPEN  clocks       8 of 10 items passed
           fail slew/func/TT: 114.6 ps (at most 60), u_wbus.hist_data[143]$_DFF_P_/CLK; 47 of 7045 pins over
   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 225 pins over; worst _50058_/A 0.5606 ns (at most 0.32), _50100_/A 0.5605 ns (at most 0.32)
   OPEN  ir           0 of 2 items passed
           fail drop/VDD: 3.7367 % (at most 2), 26.2 mV at u_voq_ctr.u_ram9.u_macro (4.12, 295.056)
           fail drop/VSS: 4.1364 % (at most 2), 29 mV at u_voq_ctr.u_ram0.u_macro (4.12, 9.936)
   OPEN  lvs          6 of 7 items passed
           fail shorts: 709 shorts: VDD to VSS to _00008_ to _00033_, _04999_ to arr_data[65] to arr_data[74], ...
   OPEN  routing      4 of 42 items passed
   OPEN  drc          3 of 22 items passed

The two changes that were aimed at sign-off items did what they were for.
Hold in shift at SS, missed by 119.4 ps at ``u_reset_pipe.rst_n_port`` in
the last build, now passes, and hold in both modes misses by 17.4 ps
against 61.6 ps.
The port buffer item passes, with the four ``scan_out`` ports of the top's
chains behind their buffers.
One port register had been 59.8 ps from the mean arrival at FF; the port
skew items now pass.

The rest came out worse, and follows from the route.
Setup at SS is -230.4 ps against -140.5 ps, now on an arrival input,
``arr_data[9]`` into ``u_arr_rx``, on 155 endpoints against 88.
Data slew misses on 225 pins against 483, but by up to 0.561 ns.
The routing check lists 51,481 violations against 30,066, the deck finds
2,878 of M4.S.2, 1,294 of M5.S.2, 986 of M4.AUX.3 and 786 of M4.S.1 among
others on its 385 windows, and LVS traces 709 shorts against 815.
Static drop is 3.74% on VDD and 4.14% on VSS, at the counter macros on the
west edge, as before.

.. list-table::
   :header-rows: 1

   * - Figure
     - Last build
     - This build
   * - setup at SS
     - -140.5 ps, 88 endpoints
     - -230.4 ps, 155 endpoints
   * - hold at FF, func
     - -61.6 ps, 64 endpoints
     - -17.4 ps, 42 endpoints
   * - hold at SS, shift
     - -119.4 ps, 48 endpoints
     - met
   * - clock slew at TT
     - 94.4 ps on 41 pins
     - 114.6 ps on 47 pins
   * - port registers from the mean arrival
     - 59.8 ps at FF, 1 register
     - met
   * - data slew at SS
     - 0.531 ns on 483 pins
     - 0.561 ns on 225 pins
   * - port buffers
     - 4 scan outputs without
     - met
   * - routing rule violations
     - 30,066
     - 51,481
   * - LVS shorts
     - 815
     - 709
   * - static IR, VDD and VSS
     - 3.73% and 4.44%
     - 3.74% and 4.14%
   * - power
     - 233.35 mW
     - 235.09 mW
   * - cell area, cells, SLVT share
     - 7,617.3 um2, 57,656, 15.4%
     - 7,913.1 um2, 60,592, 16.9%

A run of the slack, size, power and parasitics checks with ``--record``
then renewed the top's setup, hold and power figures in
``runs/signoff.csv``; the cell area and wire length recorded there are
still the earlier ones, so the next whole run's record check will fail on
them until a whole run is recorded.

Final simulations and measurements
----------------------------------

``make sim-final`` passed all four runs on this build's final netlists:
the four-state run (407 cycles, no unknown control output), BIST with a
clean pass and the injected stuck bit in macro 6 found, and scan shift
through the top's 36 chains and the tile's four.
``make measure-final`` gave 60,592 cells at the top, 16.88% of them SLVT,
and the same pair channels of 11.880 um.
The layout picture ``runs/sch_top_final.png`` was drawn from this build's
GDS.

Flat timing
-----------

``make flat-timing`` ran on this build's final netlists and SPEF of both
levels, two sessions at a time on two cores:

.. code-block:: text

   mode   corner setup_wns_ps setup_tns_ps  hold_wns_ps  hold_tns_ps setup_violations hold_violations
   func   slow         -196.6    -574220.9         -1.8         -1.8            10435               1
   func   fast           88.0          0.0        -19.9       -975.5                0             198
   shift  slow         4972.5          0.0         -1.8         -1.8                0               1
   shift  fast         5724.6          0.0        -22.0      -1116.4                0             214

The worst setup path is the top's own, from ``arr_data[9]``, and reads
33.8 ps better than in the top's sign-off; the difference was not traced.
Hold at SS, -165.8 ps in shift in the last build, is now -1.8 ps on one
endpoint in each mode; hold at FF is -19.9 ps in func and -22.0 ps in
shift, against -61.6 and -134.5 ps.

What was not run
----------------

The cause of the longer clock tree was not traced, and no change to the
global route's overflow was tried; the overflow, not the number of passes,
decides the routing, DRC and LVS items, and the next build has to answer
it before the route.
The slew and capacitance margin may have added to the overflow through its
1,052 buffers at placement and global route, and the scan enable's hold
paths through their share of the 17,127 hold buffers; neither was judged
alone.
The tile was not changed, and its open items stand as in its record.
