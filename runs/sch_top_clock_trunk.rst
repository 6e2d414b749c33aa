sch_top clock trunk
===================

The third build clocked the top's registers 1,143 to 1,161 ps after the
``clk`` pin at SS, and its clock-tree repair added 17,127 hold buffers on
6,006 endpoints (record: sch_top third build).
This record finds where that latency came from, replaces the tree builder's
tree above the registers and tiles with a trunk built from the floorplan
(``flow/sch_top/clock_trunk.tcl``), and follows two trials of it through
the clock tree and global route stages.
Every trial starts from the third build's placed database and the tile's
views of that build, on 6 threads; arrivals are at SS on placement
parasitics unless a global route is named.
Trial B ran the scripts of commit 234b0a2 but for the clamp that keeps a
column's tap in the trunk (design review, K5), which would have moved one
tap by 1.2 um on this placement; trial A ran an earlier state of the same
scripts, with a chain at each tap and no shared one, which was not
committed.

Cause
-----

A probe on the third build's clock-tree database read the clock path to
``u_tile3`` and to the ``u_wbus`` history registers.
Placement had left the clock mux ``u_clk_mux.u_select`` beside the ``clk``
pin, at (214.0, 0.8) um, but in the clock-tree database it stood at
(296.2, 97.2) um, in the middle pair's channel, and its input came through
two buffers that repair had put on the long wire from the pin.
From the mux the tree builder drove the tiles and the clock gates on one
macro tree and the free registers on a register tree behind a chain of 19
delay buffers (``delaybuf_71`` to ``delaybuf_89``), which it added to meet
the tiles' insertion.
The balance step then put chains of up to ten more stages in front of the
tiles' pins and the leaf nets, since the clock gates' registers passed two
trees, one to the gates and one below them, and the free registers' tree
was balanced only coarsely against them.

.. list-table:: Third build's clock-tree database, at SS
   :header-rows: 1

   * - Sinks
     - Arrival (ps)
   * - tiles' clock pins
     - 772.0 to 784.1
   * - tiles' flops, pin plus the view's 372.0 ps
     - 1,144.0 to 1,156.1
   * - top registers, middle 80%
     - 1,145.4 to 1,163.0
   * - clock cells (tree, delay and balance buffers)
     - 1,891

Fix
---

The trunk is placed from the pins and regions found in the placed database,
as the floorplan document's section Clock distribution describes.
The mux is held beside the ``clk`` pin.
A root buffer above the pin drives a spine for the tiles, with a stop under
each pair column and a drop into each south pair's channel, the north-west
pair fed from the west drop through a repeater in the row gap, and a
registers' root that drives a second spine.
Each of its stops drives a tap for the registers near it in the trunk and a
feed for the clock gates there; the west column has a tap and a feed of its
own.
Repeaters stand at most 120 um apart, and the trunk is BUFx16f in SLVT.
The tree builder is given the taps' and the clock gates' nets by name and
builds only below them (``CTS_ARGS`` with ``-clk_nets``), so it adds no
macro tree and no delay buffers.
Two traps were met on the way.
The tree builder skipped every tap driven by a buffer that ``insert_buffer`` had made
(``CTS-0105 Net ... already has clock buffer``), which left 1,043 registers
on one net behind 337 ps of wire; the trunk's cells are therefore marked as
netlist cells.
``insert_buffer`` appends a number to the names that it is given, so the
trunk keeps the instances it gets back rather than looking them up by name.

After the tree, ``clock_balance.tcl`` brings every branch to the latest
tile's flops.
In trial A each tap and feed got its whole chain at its input.
Trial B puts the stages that every register branch needs in one chain in
front of the registers' root, where it is common to both ends of every path
between registers, after a reading of the changed plan found that about
600 ps of unshared tree costs about 60 ps of derate between taps (design
review, Top clock distribution, K3).
A feed's chain is sized to the latest of its gates, since an early gate is
delayed on its own afterwards and a late one cannot be hurried; sized to
the feed's median, the ``u_wbus`` history registers, whose gate serves the
whole trunk, were left 190 ps late and hold repair met -138.5 ps on their
scan inputs.

Results
-------

.. list-table:: Clock tree stage
   :header-rows: 1

   * - Figure
     - Third build
     - Trial A
     - Trial B
   * - registers after the tree builder, middle 80% (ps)
     - 999.9 to 1,148.3
     - 365.8 to 473.6
     - 385.7 to 496.8
   * - tiles' flops after balance (ps)
     - 1,144.0 to 1,156.1
     - 670.0 to 688.2
     - 664.8 to 677.2
   * - registers after balance, all (ps)
     - 1,138.2 to 1,197.6
     - 661.4 to 720.2
     - 656.3 to 715.0
   * - registers after balance, middle 80% (ps)
     - 1,145.4 to 1,163.0
     - 673.1 to 690.4
     - 664.9 to 683.3
   * - chain buffers at taps and feeds
     - 
     - 95
     - 53, 5 of them shared
   * - clock cells
     - 1,891
     - 1,307
     - 1,266
   * - setup after the stage's repair (ps)
     - -57.8
     - -1.5
     - -0.4
   * - hold endpoints under the 15 ps margin
     - 6,006
     - 4,554
     - 4,330
   * - hold buffers
     - 17,127
     - 11,704
     - 10,928

The worst setup endpoint after the stage's repair in both trials is
``u_tile7/scan_in[0]``.
The hold buffers were counted by the pin that each one's chain ends on and
by the region it stands in:

.. list-table:: Hold buffers after the clock tree stage
   :header-rows: 1

   * - Class or region
     - Third build
     - Trial B
   * - scan inputs (SI)
     - 9,793
     - 5,547
   * - logic ahead of a register
     - 3,270
     - 2,381
   * - register data (D)
     - 2,690
     - 1,659
   * - counter macro inputs
     - 1,317
     - 1,335
   * - scan enables
     - 7
     - 6
   * - west column
     - 9,212
     - 6,674
   * - trunk
     - 7,565
     - 3,994
   * - channels and the row gap
     - 300
     - 260

The third build's column counts the 17,077 of its 17,127 hold buffers that
still carry the repair's names.
The scan inputs still take half of the buffers: a chain's neighbours mostly
share a leaf net, and the 15 ps margin and 8 ps of uncertainty at FF exceed
the clock-to-output of a scan flop on most hops.
The counter macros' data inputs take as many as before, since their 50 ps
hold requirement does not depend on the tree.

Global route
------------

.. list-table:: Global route stage (``flow/sch_top/global_route.tcl``)
   :header-rows: 1

   * - Figure
     - Third build
     - Trial A
     - Trial B
   * - first route, setup / hold (ps)
     - -314.3 / -41.4
     - -298.2 / -118.6
     - -283.3 / -127.0
   * - first route, overflow (gcells)
     - 24,989
     - 18,368
     - 18,088
   * - after splits and balance, setup / hold (ps)
     - 
     - -297.7 / -44.2
     - -294.9 / -84.7
   * - after electrical repair, setup / hold (ps)
     - -425.1 / -23.4
     - -222.8 / -43.6
     - -287.0 / -84.7
   * - after electrical repair, overflow (gcells)
     - 38,492
     - 19,101
     - 19,148
   * - registers after repair, middle 80% (ps)
     - 
     - 704.3 to 737.5
     - 708.9 to 732.1

The overflow fell by a quarter at the first route and by half after repair,
with about 6,000 fewer nets, but the route still overflows.
On the routes, some leaf nets of the tree builder below the west trunk's tap
carried up to 171 ps of wire delay, and the stage split eight of them; the
latest registers of trial B then sat at 861 ps, though the middle 80% stayed
within 24 ps.
Trial B's shared chain gave no gain on the global route over trial A's
chains at each tap, where hold read -84.7 ps against -43.6 ps; both figures
are before the detailed route and its extraction.
Of trial A's first-route overflow, 10,383 is vertical over the tiles, most
over ``u_tile0`` and ``u_tile1`` between x = 50 and 200 um, where M7 carries
the wires of both west pairs, and 2,434 horizontal in the trunk.
The map below, drawn by ``flow/sch_top/picture.py`` from the congestion
report that trial B's global route left, marks each overflowed gcell in
purple over the floorplan: vertical runs over ``u_tile0``, and two clusters
in the trunk where the buses turn north, one at the column gap east of the
west pair and one under the east pair.

.. image:: sch_top_congestion_trunk.png

Setup on the global route is 220 to 300 ps short although the clock-tree
stage ended within 2 ps.
A reroute of trial A's database found the worst path from
``u_selector.reset_n`` into the enables of the selector's clock gates,
through buffers of fanout 40 to 58 whose slews reach 112 to 128 ps and whose
stages take 80 to 190 ps on the routed wires, against a placement estimate
that had met it.

Trials on a new placement
-------------------------

Three more trials ran from synthesis, so that placement, the tree and the
global route follow the current scripts, on 2 to 8 threads.
Trial C took commit 30f26f8 as it stands, with the counter macros in pairs
between the bump rows and the denser straps over them (record sch_top
static IR drop at the counter macros), on the third build's tile views.
Trial D took the same with the dense M6 straps over the macros and the
second set of M7 straps over the west column left out, since the arrival
link's M6 wires cross the macros and the west column's vertical overflow
grew in trial C; its placement and tree are those of trial C.
Trial E took commit 30f26f8 on the views of the tile routed on its
leaf-gated tree (record sch_tile clock tree), whose clock tree path is
222.3 ps at SS against 372.0 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial C
     - Trial E
   * - registers after balance, middle 80% (ps)
     - 681.0 to 696.9
     - 532.5 to 550.2
   * - setup after the stage's repair (ps)
     - -17.5
     - +1.4
   * - hold endpoints under the 15 ps margin
     - 4,682
     - 4,356
   * - hold buffers
     - 11,383
     - 11,399

Trial E reaches the latency that the floorplan's budget expects once the
tile's tree is shortened.

.. list-table:: Global route of the trials from synthesis
   :header-rows: 1

   * - Figure
     - Trial C
     - Trial D
     - Trial E
   * - first route, setup / hold (ps)
     - -166.4 / -82.5
     - -201.1 / -62.8
     - -280.1 / -72.7
   * - first route, overflow (gcells)
     - 22,769
     - 21,891
     - 19,461
   * - after electrical repair, setup / hold (ps)
     - -312.5 / -47.6
     - -196.2 / -62.8
     - -285.9 / -130.7
   * - after electrical repair, overflow (gcells)
     - 26,781
     - 27,486
     - 22,345

The dense straps over the macros and the west column cost under 900 gcells
of the first route's overflow (trial D against C) and nothing after repair,
while a grid-only run of trial D's grid read 4.51% on VDD and 4.68% on VSS
at 1.25 times the measured power, against 3.44% and 3.82% with them, so the
committed grid keeps them.
Between placements the overflow moved by more than the grid did: the same
grid gave 22,769 gcells on trial C's placement and 19,461 on trial E's.

What is open
------------

The trunk and the balance were judged only at the clock tree and global
route stages; no trial was routed in detail or signed off, since both
routes overflow.
The clock latency of about 680 ps at SS is set by the east pair's pins,
about 300 ps from the ``clk`` pin, and the tile's own tree of 372.0 ps; the
tile's new tree (record sch_tile clock tree) is about 120 ps shorter, which
the top will see once the tile's views are rebuilt from it.
The hold buffers on scan inputs and the setup lost between placement and
the global route remain, and so does the overflow over the west column's
tiles.
