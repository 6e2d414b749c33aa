sch_top flat timing
===================

``make flat-timing`` times the top with the eight tiles linked to the
tile's final netlist, each with the tile's extracted SPEF, in one OpenSTA
session per mode and corner.
The top has no routed database yet, so the top's netlist was written from
its clock-tree database (``make top-cts-netlist``) and timed without
parasitics (``FLAT_TOP_SPEF=none``).
The tile is the base layout, without the bypass ECO.

.. code-block:: text

   mode   corner setup_wns_ps setup_tns_ps  hold_wns_ps  hold_tns_ps setup_violations hold_violations
   func   slow         -204.4    -933815.8        -80.8      -9308.0            11138             326
   func   fast          120.6          0.0        -59.7     -25429.5                0            2068
   shift  slow         4145.7          0.0        -80.8      -9692.8                0             339
   shift  fast         5492.1          0.0        -59.7     -25623.5                0            2081

The worst setup path at SS starts at ``u_tile0/in_stage4$_SDFF_PN0_``, the
tile's own worst path, whose launch clock sits under the register tree's
delay chain (record: sch_tile final database and routed ECO).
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
