sch_top flat timing
===================

``make flat-timing`` times the top with the eight tiles linked to the
tile's final netlist, each with the tile's extracted SPEF, in one OpenSTA
session per mode and corner.
The top has no routed database yet, so the top's netlist was written from
its clock-tree database (``make top-cts-netlist``) and timed without
parasitics (``FLAT_TOP_SPEF=none``).
The first run used the first final tile and the top's first clock tree.

.. code-block:: text

   mode   corner setup_wns_ps setup_tns_ps  hold_wns_ps  hold_tns_ps setup_violations hold_violations
   func   slow         -204.4    -933815.8        -80.8      -9308.0            11138             326
   func   fast          120.6          0.0        -59.7     -25429.5                0            2068
   shift  slow         4145.7          0.0        -80.8      -9692.8                0             339
   shift  fast         5492.1          0.0        -59.7     -25623.5                0            2081

The worst setup path at SS starts at ``u_tile0/in_stage4$_SDFF_PN0_``, the
tile's own worst path, whose launch clock sits under the register tree's
delay chain (record: sch_tile final database).
The tiles' misses repeat in all eight instances, which gives the 11,138
endpoints.
The worst hold path at FF runs from ``u_wbus.hist_data[69]$_DFF_P_`` to
``u_selector.rolling_carry[6]$_SDFF_PN0_`` at -59.7 ps.
The top's own hold repair met hold against the tile views of the tile's
clock-tree database.
The misses here are taken to come from the tile's final clock latencies,
which differ from those views, but the paths were not compared one by one.

Without top parasitics the top's setup figures are optimistic and its hold
figures pessimistic; the run is to be repeated with the top's SPEF once the
top is routed.

Second run
----------

The second run used the second final tile and the top's clock tree built
against its views, again without top parasitics:

.. code-block:: text

   mode   corner setup_wns_ps setup_tns_ps  hold_wns_ps  hold_tns_ps setup_violations hold_violations
   func   slow         -147.6    -272991.1       -101.4     -11955.7             8192             375
   func   fast          249.8          0.0        -69.9     -19870.4                0            1201
   shift  slow         4275.5          0.0       -101.4     -13446.6                0             421
   shift  fast         5565.8          0.0        -69.9     -20371.8                0            1246

Setup at SS is the tile's own worst path,
``u_row_buffer.slot[1].index[0]`` into ``row[1].u_argmax``, at the same
-147.6 ps in every instance, as in the tile alone.
The worst hold paths at both corners are the top's, from
``u_wbus.hist_data[182]$_DFF_P_`` to ``u_selector.hist_data[132]$_SDFF_PN0_``,
at -101.4 ps at SS and -69.9 ps at FF; the top's hold repair after its
clock tree stopped at -111.6 ps on placement parasitics (record: sch_top
clock tree and routing).

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS, func at SS
     - Setup failing endpoints
     - Hold WNS, func at FF
     - Hold failing endpoints at FF
   * - first
     - -204.4 ps
     - 11,138
     - -59.7 ps
     - 2,068
   * - second
     - -147.6 ps
     - 8,192
     - -69.9 ps
     - 1,201

Final netlists
--------------

The third run (``make flat-timing`` with its defaults) took the top's final
netlist and SPEF with the tile's final netlist and SPEF, two sessions at a
time on one thread each, in about two minutes a session:

.. code-block:: text

   mode   corner setup_wns_ps setup_tns_ps  hold_wns_ps  hold_tns_ps setup_violations hold_violations
   func   slow         -409.8    -348561.5       -202.1     -18097.9             9205             283
   func   fast            6.8          0.0       -219.3     -44811.9                0            1454
   shift  slow         3220.2          0.0       -234.2     -34515.1                0             431
   shift  fast         4488.2          0.0       -218.5     -62537.1                0            1675

Setup at SS is now the top's own worst path,
``u_voq_ctr.select_hot[26]`` into ``u_voq_ctr.slot_hits[1][11]``, at the
-409.8 ps that the sign-off run gives, ahead of the tile's -147.6 ps.
The worst hold paths in func are ``rst_n`` into
``u_reset_pipe.rst_n_port`` at FF and ``u_voq_ctr.grant_entry[1][22]`` into
``u_wbus.wb_weight_a[89]`` at SS, and in shift the scan enable into the
weight bus drops, all at the top, where the register tree's branches lie
hundreds of picoseconds apart (record: sch_top routing over the tiles).

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS, func at SS
     - Setup failing endpoints
     - Hold WNS, func at FF
     - Hold failing endpoints at FF
   * - second
     - -147.6 ps
     - 8,192
     - -69.9 ps
     - 1,201
   * - third, final netlists
     - -409.8 ps
     - 9,205
     - -219.3 ps
     - 1,454

Second final netlists
---------------------

The fourth run took the final netlist and SPEF of the top's second build
(record: sch_top clock balance), before its threshold-voltage ECO, with
the tile's final netlist and SPEF, two sessions at a time on one thread
each:

.. code-block:: text

   mode   corner setup_wns_ps setup_tns_ps  hold_wns_ps  hold_tns_ps setup_violations hold_violations
   func   slow         -334.3    -357883.7        -16.7        -91.3             8967              12
   func   fast           97.8          0.0        -41.5      -2850.6                0             423
   shift  slow         3074.2          0.0       -132.0      -4502.4                0             97
   shift  fast         4399.4          0.0        -79.6      -5175.4                0             514

Setup at SS and hold at FF in func are the top's own worst paths, at the
figures that the top's sign-off run gives: ``u_voq_ctr.select_hot[26]``
into ``u_voq_ctr.slot_hits[1][29]`` and ``u_voq_ctr.select_hot[23]`` into
the scan input of ``u_wbus.u_drop_west/seed_data[49]``.
The setup count includes the tile's own misses in all eight instances.
In shift the worst hold path is ``scan_en`` into the hist gate's registers
(``u_wbus.hist_data[159]``) at -132.0 ps, against -100.9 ps in the top's
sign-off run, which reads parasitics of its own extraction; the difference
was not traced.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS, func at SS
     - Setup failing endpoints
     - Hold WNS, func at FF
     - Hold failing endpoints at FF
   * - third, first final netlists
     - -409.8 ps
     - 9,205
     - -219.3 ps
     - 1,454
   * - fourth, second final netlists
     - -334.3 ps
     - 8,967
     - -41.5 ps
     - 423

Build from a clean checkout
---------------------------

The fifth run took the final netlists and SPEF of both levels from the
build of ``make signoff`` in a fresh clone (record: sch_top from a clean
checkout), the top's after its threshold-voltage ECO, one session at a
time on one thread:

.. code-block:: text

   mode   corner setup_wns_ps setup_tns_ps  hold_wns_ps  hold_tns_ps setup_violations hold_violations
   func   slow         -175.1    -570817.2          2.1          0.0            10358               0
   func   fast           96.9          0.0        -61.6      -1673.0                0             204
   shift  slow         2892.5          0.0       -165.8      -5710.6                0              90
   shift  fast         4332.5          0.0       -134.5      -4738.4                0             286

Setup at SS is now the tile's own worst path,
``row[1].u_argmax.result_valid`` into ``u_state.pair_weight[159]``, at the
-175.1 ps of the tile's sign-off run, ahead of the top's -140.5 ps; the
count holds the tile's misses in all eight instances.
Hold at FF in func is the top's ``u_cfg.g_queue[0].entry[14]`` into the
scan input of ``u_cfg.g_queue[1].entry[14]``, at the -61.6 ps of the top's
sign-off run.
In shift the worst hold path is ``scan_en`` into ``u_reset_pipe.rst_n_port``
at -165.8 ps at SS, against -119.4 ps in the top's sign-off run; as in the
fourth run, the difference was not traced.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS, func at SS
     - Setup failing endpoints
     - Hold WNS, func at FF
     - Hold failing endpoints at FF
   * - fourth, second final netlists
     - -334.3 ps
     - 8,967
     - -41.5 ps
     - 423
   * - fifth, clean checkout with the ECO
     - -175.1 ps
     - 10,358
     - -61.6 ps
     - 204
