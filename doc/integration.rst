Gomeisa-SCH integration notes
=============================

Gomeisa-SCH is the crossbar-plane scheduler of a 32-port switch fabric
element, built in ASAP7 at 1.0 GHz.
It is delivered as one hard block, ``sch_top``, which holds eight hardened
``sch_tile`` partitions, ten ``fakeregfile_32x46`` counter macros and the
top's own logic.
These notes give what a chip integration team needs to place, supply, clock,
time and test the block.
The ports, the link protocols and the registers are specified in the
interface specification (Gomeisa-SCH interface), and the pin positions in
the pin order document (Pin order, section Top).

The block is not signed off.
The open items are listed at the end with their figures.

Outline
-------

The outline is a rectangle of 610.2 x 305.1 um with its north-east quarter
notched out, x > 305.1 um and y > 152.55 um, for the neighbouring plane's
link-layer block.
The die is the L-shaped polygon of 139,629.02 um2 inside a bounding box of
186,172.02 um2, which the top's whole sign-off run on the routed ECO's third
round reports as its die area.
The notch has no rows and no straps, and the global router gives it no
capacity.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - origin
     - south-west corner of the outline, at (0, 0)
   * - outline corners (um)
     - (0, 0), (610.2, 0), (610.2, 152.55), (305.1, 152.55), (305.1, 305.1),
       (0, 305.1)
   * - signal routing
     - M2 to M7
   * - power routing
     - rails on M1 and M2, straps on M5 to M9, with M8 and M9 over the
       whole outline
   * - signal pins
     - 465, on the west (arrival link), east (grant link, below the notch)
       and south (clock, reset and test) edges, on M5 and M6
   * - supply pins
     - M9

The block uses every routing layer over its outline, M2 to M7 for its
signals and M8 and M9 for its straps, so chip-level wires are routed around
it.
The pin order document lists every signal pin with its edge, layer and
span, from the floorplan database, and the floorplan check holds the placed
pins to it.

Power
-----

The block has one supply, VDD and VSS, with no power switch and no second
domain.
Supply enters from bumps on a 50 um lattice over the outline, VDD and VSS
alternating in both directions.
Bump centres lie at x = 30.1 + 50i and y = 27.55 + 50j um, and each bump
has a 16 um pad.
The lattice is aligned so that no pad straddles the notch's edges, and the
lattice points over the notch belong to the neighbouring block.
That leaves 54 bumps for this block, 27 VDD and 27 VSS.

.. list-table:: Bump map, north row first
   :header-rows: 1
   :stub-columns: 1

   * - y (um)
     - x = 30.1
     - 80.1
     - 130.1
     - 180.1
     - 230.1
     - 280.1
     - 330.1
     - 380.1
     - 430.1
     - 480.1
     - 530.1
     - 580.1
   * - 277.55
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - notch
     - notch
     - notch
     - notch
     - notch
     - notch
   * - 227.55
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - notch
     - notch
     - notch
     - notch
     - notch
     - notch
   * - 177.55
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - notch
     - notch
     - notch
     - notch
     - notch
     - notch
   * - 127.55
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 77.55
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - 27.55
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS

The block's supply pins are the lengths of its M9 straps that lie under the
pads, three straps of the pad's own net under each pad and 81 pins for each
net.
The M9 straps of each net lie on a 5.0 um pitch, VDD offset 1.25 um west
of the bump columns and VSS 1.25 um east, so every pad covers three straps
of its own net at the same offsets, and a net is fed only where its own pads
are.

The specification limits static drop to 3% per rail at 1.25 times peak
power.
Sign-off judges the drop at the power that it measures with the sustained
workload, where the same limit is 2.4%, shared as 2.0% for the top, from
the bumps to the tile pins and the top's cells, and 0.4% inside the tile.
Peak power is that of the sustained run with every port at full uniform
load and every engine busy, with each counter macro taken as 2 mW.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - power at the workload's activity
     - 218.5 mW
   * - static drop of the top at that power
     - 2.85% on VDD and 3.83% on VSS, at delay buffers of the clock
       balance at the west edge, against 2.0%
   * - the same, scaled to 1.25 times peak power
     - 3.56% on VDD and 4.79% on VSS, against 2.5%

These figures come from the top's partial sign-off run on the routed ECO
of the guarded route (record sign-off method, section The top's sign-off
on the routed database).

Corners
-------

The block is timed at the kit's three corners in both modes.
The specification sets setup at SS and hold at SS and FF.

.. list-table::
   :header-rows: 1

   * - Corner
     - Supply
     - Temperature
     - Use
   * - SS
     - 0.63 V
     - 100 C
     - setup and hold
   * - TT
     - 0.70 V
     - 25 C
     - clock slew, power, and the supply of the static drop figures
   * - FF
     - 0.77 V
     - 0 C
     - hold

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Mode
     - Period
     - Uncertainty, setup and hold
   * - ``clk``
     - ``clk``, south edge
     - functional
     - 1.000 ns
     - 30 ps and 8 ps
   * - ``scan_clk``
     - ``scan_clk``, south edge
     - scan shift
     - 10.000 ns
     - 30 ps and 8 ps

``scan_clk`` is asynchronous to ``clk``.
One clock multiplexer at the root (``clk_mux``) selects ``scan_clk`` for
every register of the top and the tiles when ``test_mode`` is 1, and ``clk``
when it is 0.
The tiles take the selected clock on their own ``clk`` pins.
Clock gates with their test enable on ``scan_en`` gate the tiles' state
registers and the top's pipeline groups.
The constraints derate cells and nets by 5% early and late, and the counter
macros by 10%, since the kit gives them only a typical view.

Port budgets are counted from the mean clock arrival at the block's
registers, so chip-level timing of the links must include that arrival,
which is the block's insertion delay.
The sign-off times each budget against the register whose arrival is
nearest the mean.

.. list-table:: Arrival of ``clk`` at the registers
   :header-rows: 1

   * - Corner
     - Registers
     - Arrival
   * - SS
     - mean over the 48,655 registers of the top and its tiles
     - 475.0 ps
   * - SS
     - mean over the top's own 7,055 registers
     - 492.5 ps
   * - TT
     - mean over the top's own registers
     - 383.8 ps
   * - FF
     - mean over the top's own registers
     - 324.0 ps

The means over the top's own registers are those from which the sign-off
counts the budgets, and the mean over all registers comes from flat
timing, both on the final netlists and SPEF of the routed ECO of the
guarded route (record sign-off method, section The top's sign-off on the
routed database).

Reset
-----

``rst_n`` is active low and synchronous to ``clk``, and enters on the south
edge.
It is registered at the port and distributed through a root register and
one local register in every unit and every tile, so it acts three cycles
late.
There is one functional clock domain, so a reset resets the whole block.

Cycles after a reset are numbered from cycle 0, the third cycle after the
first cycle in which ``rst_n`` is sampled high again.
Arrival words and configuration packets from the first cycle in which
``rst_n`` is sampled low are lost, while grant words and responses of the
three cycles after it leave normally.
No port accepts a transfer during reset or in cycles -3 to -1.
``gnt_strobe``, ``gnt_flag`` and ``gnt_data`` are 0 from the fourth cycle
after ``rst_n`` is first sampled low through cycle 0.
Arrival words and configuration packets are accepted from cycle 0 on, and
the first grant word leaves in cycle 4.

A reset empties the committed match, the engines, the event history, the
pending counter write, the configuration response queue and the
configuration registers.
The counter macros are not written during reset.
The counter updates of cycles 1 to 32 form a clearing pass that takes every
stored count as 0, so arrivals accepted after reset still count and no
count from before reset reaches a weight.
The interface specification (section Reset) gives the complete rules.

Links
-----

The arrival link enters on the west edge and the grant link leaves on the
east edge below the notch, each as a strobe, a flag and 192 data bits on
M6.
A grant word leaves every 8 cycles.
Arrival words are expected once per 8-cycle slot, at any fixed phase, and a
word that comes sooner is dropped and counted in the ``DROPS`` register.
A flagged word carries a configuration packet in, or a response out, only in
a cycle without the link's strobe.

.. list-table:: Port budgets outside the block
   :header-rows: 1

   * - Ports
     - Mode
     - Input delay, min and max
     - Output delay, min and max
   * - ``arr_strobe``, ``arr_flag``, ``arr_data``
     - functional
     - 0 and 450 ps
     -
   * - ``gnt_strobe``, ``gnt_flag``, ``gnt_data``
     - functional
     -
     - 0 and 500 ps
   * - ``rst_n``, ``scan_in``
     - functional
     - 0 and 450 ps
     -
   * - ``scan_out``
     - functional
     -
     - 0 and 500 ps
   * - every input but ``test_mode``
     - scan shift
     - 0 and 3.0 ns
     -
   * - every output
     - scan shift
     -
     - 0 and 3.0 ns

Every input is driven by a ``BUFx2_ASAP7_75t_R`` and every output loaded
with 5 fF.
``test_mode`` is held at 0 in functional mode and at 1 in scan shift mode,
and ``scan_en`` at 0 in functional mode, by case analysis.

In the top's partial sign-off run on the routed ECO of the guarded route,
every path meets setup at SS with a worst slack of +5.7 ps, and every path
in functional mode meets hold with a worst slack of +3.9 ps at FF, so both
links meet their budgets (record sign-off method, section The top's
sign-off on the routed database).
The slack of the link ports alone was not reported.

Tile port budgets
-----------------

The tiles are hard macros inside the block and have no chip-level ports.
Their port budgets are the block's own, counted from the mean clock arrival
at the tile's registers, and the tile is signed off against them.
The top is timed against the tile's Liberty views, which model the tile's
paths from its pins to its boundary registers with the tile's clock tree
built.
The budgets therefore bind the tile alone, and the top's own timing checks
the other side of each boundary.

.. list-table::
   :header-rows: 1

   * - Tile ports
     - In the top
     - Outside the tile, min and max
     - Left to the tile
   * - ``wb_valid``, ``wb_row``, ``wb_weight``, ``eng_start``,
       ``seed_valid``, ``seed_data``, ``rst_n``
     - from trunk register B (``trunk_drop`` of the pair column) across up
       to about 450 um of M7 and the channel drop, and ``rst_n`` from the
       top's root reset register
     - 20 and 550 ps
     - 420 ps to the input register
   * - ``cand_valid``, ``cand_data``
     - through the OR gates in the channel and at the trunk junction, about
       500 um, to the selector's merge register
     - 0 and 600 ps
     - 370 ps from the output register
   * - ``scan_en``, ``scan_in``
     - from the block's ``scan_en`` and ``scan_in[4k+c]`` ports
     - 20 and 550 ps in functional mode, 20 ps and 4.0 ns in scan shift
     -
   * - ``scan_out``
     - to the block's ``scan_out[4k+c]`` ports
     - 0 and 600 ps in functional mode, 0 and 4.0 ns in scan shift
     -

Flat timing of the top with its tiles checks both sides of every boundary
at once, and its misses on the final netlists are listed under Open items.

Test
----

The block has full scan in 36 chains.
Chain c of tile k is at ``scan_in[4k+c]`` and ``scan_out[4k+c]``, and the
top's own four chains are at bits 32 to 35.
Every flop is a scan flop, and the kit's scan flop has only an inverting
output, so a chain may invert its data.
The length and inversion of each chain are fixed by the final netlist.
The scan shift simulation of ``make sim-final`` on the final netlists of the
tile's routed ECO and the top's routed ECO of the guarded route shifted a
pattern through all 36 chains intact, 1,300 to 1,762 flops a chain and
48,645 scan flops in all (record sign-off method, section The top's
sign-off on the routed database).

In functional use ``test_mode`` and ``scan_en`` are 0 and ``scan_in`` is
ignored.
For scan, ``test_mode`` is 1, which puts every register on ``scan_clk``.
``scan_en`` = 1 shifts the chains, and with ``scan_en`` = 0 the registers
capture on ``scan_clk``.
``scan_en`` is a timed input in scan shift mode, with 3.0 ns outside the
block, and reaches every clock gate's test enable.
Chain contents are not specified.

Built-in self-test
------------------

A march C- test of the ten counter macros is started by a configuration
packet that writes 1 to bit 0 of the ``CONTROL`` register.
The packet is carried on ``arr_data`` in a cycle n with ``arr_flag`` = 1 and
``arr_strobe`` = 0, and is executed in cycle e = n + 2.
Its response leaves on ``gnt_data`` with ``gnt_flag`` = 1 from cycle n + 4
on, in the first cycle without ``gnt_strobe`` and without an older response.

.. list-table:: Packet that starts the test
   :header-rows: 1

   * - Bits of ``arr_data``
     - Value
   * - 1:0
     - 1, register write
   * - 9:2
     - tag, returned in the response
   * - 15:10
     - 0, ``CONTROL``
   * - 47:16
     - 1, bit 0 of ``CONTROL``

The response carries the operation and tag, and status 0 (done) in bits
11:10, or 1 (busy) when the test is already running or a counter write is
pending, in which case the packet has no effect.
A read of ``STATUS`` (operation 0, address 1) returns the test's state in
bits 47:16 of its response.

.. list-table:: ``STATUS``
   :header-rows: 1

   * - Bit
     - Meaning
   * - 0
     - test running, from cycle e + 1 to e + 385
   * - 1
     - test done, from cycle e + 386
   * - 2
     - test failed
   * - 6:3
     - first failing macro
   * - 11:7
     - first failing address

From cycle e + 2 to e + 353 the counter rotation is held and no weights are
sent, and arrival words that would enter the history in those cycles are
dropped and counted in ``DROPS``.
The engines keep running on empty steps, and the grant link keeps its
8-cycle slots.
The test ends with a clearing pass from cycle e + 354 to e + 385, after
which every counter restarts from 0 with the events still in the history.
The interface specification (sections Configuration packets, Registers and
Test) gives the complete rules.
``make sim-final`` ran the test on the same final netlists with clean
macros, which passed, and with one stuck bit in each of the ten macros in
turn, each reported with its macro and address.

Views
-----

``make handoff`` builds the views of each level into
``build/handoff/sch_tile/`` and ``build/handoff/sch_top/`` from the final
databases.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
     - Corners or modes
   * - GDS
     - the layout, the top's with the tile's inside
     - one
   * - LEF
     - abstract for placement and routing
     - one
   * - Liberty, tile
     - timing model of the tile for both modes
     - SS, TT, FF
   * - Liberty, top
     - timing model of the top in one mode
     - ``func`` and ``shift`` at SS, TT and FF
   * - netlist
     - the final gate-level netlist with the scan chains stitched
     - one
   * - SPEF
     - extracted parasitics of the final database
     - SS, TT, FF
   * - SDC
     - the constraints of each mode
     - ``func``, ``shift``

A timing model has no check on a port that its constraints hold constant.
The tile's model is written from its functional constraints with
``scan_en`` left free, so it carries the setup and hold of ``scan_en``
and of every other input, and one model of a corner serves both of the
top's modes.
The top's functional constraints hold ``scan_en`` at the block's port,
and its shift constraints time it into every tile.
The top has a model for each mode, ``sch_top_func_<corner>.lib`` and
``sch_top_shift_<corner>.lib``, written from that mode's constraints.
The functional model times its inputs against ``clk`` and has no check on
``scan_clk``, ``test_mode`` or ``scan_en``.
The shift model times them against ``scan_clk``, with ``scan_en`` among
them, and has no check on ``clk`` or ``test_mode``.

The kit has no layout for ``fakeregfile_32x46``, so the ten counter macros
are empty in the top's GDS, and their timing rests on the kit's typical-only
model with a 10% derate.
The kit has one set of extraction rules, so the SPEF of each level stands
for all three corners.
The committed constraints name their reference register for the budgets
through the sign-off command's own SDC procedure (``at_mean_arrival``).

Open items
----------

Each item below stands in the pending list of the sign-off.
The top's figures come from its partial sign-off runs on the routed ECO of
the guarded route (record sign-off method, section The top's sign-off on
the routed database); no whole run has been made on that database.
The tile is signed off (record sch_tile routed ECO).

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - top clock slew and port skew
     - 101.8 ps at TT against 60 ps on 129 pins, and
       ``u_wbus.hist_data[57]`` 88.2 ps from the mean at SS against 50 ps
   * - top static drop
     - 2.85% on VDD and 3.83% on VSS against 2.0%, at delay buffers of the
       clock balance at the west edge, at the workload's 218.5 mW
   * - flat timing
     - hold -6.4 ps at FF in func and -7.0 ps in shift on 3 input paths
       from ``arr_strobe`` and ``scan_in[35]``, whose budgets flat timing
       counts from a mean clock arrival 11.5 ps earlier than the sign-off's;
       setup is met

Setup and hold, data slew, routing and LVS pass, and ``scan_en`` meets
setup and hold into every tile in the shift mode.

Four mutants that survive the bench are also kept in the pending list, each
with the reason why no port test found catches it.
