sch_top threshold-voltage ECO
=============================

The top's second build (record: sch_top clock balance) missed setup at SS
by 334.3 ps on 1,112 endpoints, after a route on which timing is not
repaired.
This record follows the ECO stage that now runs on the routed top, and the
trials on the second build's final database that led to it.
Slacks are from OpenROAD on the flow's extracted SPEF at both corners,
except where a sign-off run is named.

Cause
-----

The worst setup path, ``u_voq_ctr.select_hot[26]`` into
``u_voq_ctr.slot_hits[1][29]``, spends 1.18 ns in its data path, of which
about 0.45 ns is wire and buffering across the counter unit
(``place12997``, ``wire33487``, ``place12995``).
Its launch clock passes the split net ``clksplit_232958`` and reaches the
register at 1,022 ps with the late derate, while the capture register sees
845 ps with the early derate.
The registers' clock arrivals at SS lie between 943 and 1,025 ps without
derates, so about 80 ps of that difference is skew and the rest is the 5%
derate on the 0.5 ns of clock path that the two registers do not share.
Neither can be changed without new cells and wires.

Fix
---

ASAP7 draws the three threshold-voltage flavours of each cell with the
same outline, pins and metal, and differ only in their implant layers, so
a cell can change flavour on the routed database without any new route.
``flow/sch_top/eco_vt.tcl`` reads the base variant's final database and
SPEF and, for up to five rounds, moves every cell on a failing setup path
one flavour faster (RVT to LVT, LVT to SLVT), unless the cell's output has
less than 15 ps of hold slack.
The capturing register is left out, since its flavour moves both its setup
and its hold time.
Cells on failing hold paths then move one flavour slower where their
setup slack is at least 40 ps.
The result is the routed database of the flow variant ``eco``, whose final
report and GDS the flow builds as for the base variant (``make top-final``).
Sign-off, flat timing and the final simulations take that variant.

Trials on the second build
--------------------------

The stage ran on the final database of the second build, on 4 threads in
about 10 minutes:

.. code-block:: text

   eco_vt: start setup -334.3 ps tns -108595.1 ps, hold -41.5 ps
   eco_vt: setup round 1, 3089 cells faster, setup -185.8 ps tns -25247.2 ps, hold -41.5 ps
   eco_vt: setup round 2, 704 cells faster, setup -132.8 ps tns -11926.1 ps, hold -41.5 ps
   eco_vt: setup round 3, 102 cells faster, setup -112.7 ps tns -9476.0 ps, hold -41.5 ps
   eco_vt: setup round 4, 93 cells faster, setup -98.9 ps tns -8489.4 ps, hold -41.5 ps
   eco_vt: setup round 5, 58 cells faster, setup -97.8 ps tns -7868.6 ps, hold -41.5 ps
   eco_vt: hold round 1, 271 cells slower, setup -97.8 ps tns -7887.8 ps, hold -41.5 ps
   eco_vt: hold round 2, 11 cells slower, setup -97.8 ps tns -7887.8 ps, hold -41.5 ps
   eco_vt: hold round 3, 0 cells slower, setup -97.8 ps tns -7887.8 ps, hold -41.5 ps

An earlier trial that also swapped the capturing registers reached
-111.8 ps in three rounds but left hold at -43.6 ps after its hold rounds,
which is why those registers are now left out.

``signoff run signoff/sch_top.toml --only slack,clocks,electrical`` on the
ECO's final database gave the same slacks as the stage:

.. list-table::
   :header-rows: 1

   * - Item
     - Second build
     - After the ECO
   * - setup, func at SS
     - -334.3 ps, 1,112 endpoints
     - -97.8 ps, 217 endpoints
   * - hold, func at FF
     - -41.5 ps, 240 endpoints
     - -41.5 ps, 101 endpoints
   * - hold, shift at SS
     - -100.9 ps, 65 endpoints
     - -100.9 ps, 55 endpoints
   * - clock slew at TT
     - 132.9 ps on 36 pins
     - 132.9 ps on 36 pins
   * - data slew at SS
     - 0.510 ns on 658 pins
     - 0.510 ns on 649 pins
   * - SLVT share of cells (``make measure-final``)
     - 13.56%
     - 15.77%

The worst setup path is still ``u_voq_ctr.select_hot[26]``, into
``u_voq_ctr.slot_hits[1][12]``, whose cells, the capturing register aside,
are now all SLVT.
The worst hold path in func, ``u_voq_ctr.select_hot[23]`` into the scan
input of ``u_wbus.u_drop_west/seed_data[49]``, is captured behind
``clksplit_232958`` 136 ps after its launch at FF; its hold buffer is
already RVT and its launch register drives setup-critical paths.
In shift, ``scan_en`` reaches the hist gate's registers through one RVT
buffer while their clock arrives 134 ps after the mean, on the deepest
branch of the tree.
Neither miss can be met by flavour alone.

A step that moved every clock buffer whose loads arrive more than 20 ps
from the median one flavour towards it was also tried.
It narrowed the registers' arrivals from 943.4 to 1,024.7 ps to 952.7 to
1,017.1 ps with 125 swaps, but left setup or hold worse, so it was taken
back in the run and then dropped from the script.

What is left
------------

The setup misses left, the hold misses behind the late branches, the
clock slew on the hist gate's tree and the data slew all need new cells
and an incremental route, which this stage does not do.
Leakage rises with the SLVT cells; the power figure is taken from the
whole sign-off run of the build that carries this stage.
