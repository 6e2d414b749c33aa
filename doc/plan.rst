Gomeisa-SCH implementation plan
===============================

Gomeisa-SCH is the crossbar-plane scheduler of a 32-port switch fabric element.
The element stripes 32 ports of 512 Gb/s over four crossbar planes, and this
block schedules one plane.
It commits one 32x32 match per 128-byte cell slot of 8 ns, which is 8 cycles of
the 1.0 GHz core clock.
It is built in ASAP7 as two levels: ``sch_tile``, a hardened matching-engine
partition placed eight times, and ``sch_top``, which holds the counter unit,
the selector, configuration, the BIST and the buses between them.
What is seen at the ports is specified in the interface document; this plan
gives the units, their timing, the floorplan, the clocks and the power grid.

Data flow
---------

Arrival words enter on the west edge and are written into an event history.
The counter unit reads one counter row per cycle in rotation, applies the
history's events and broadcasts the row as 32 ten-bit weights on the weight bus.
Each tile runs one matching engine.
Engine k starts its windows at slots s with s mod 8 = k, is seeded with the
committed match and refines it over 64 cycles, two passes over the 32 rows.
At the end of its window the engine sends its candidate to the selector, which
commits it when it is heavier than the committed match's rolling weight.
The committed match goes out on the grant link on the east edge every slot, to
the counter unit in parallel over the grant history bus, and to the tiles on
the seed bus.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Level
     - Function
   * - ``arr_rx``
     - top
     - registers the arrival link, applies the spacing rule, splits arrival
       words from configuration packets
   * - ``voq_ctr``
     - top
     - event history, 1,024 counters in ten ``fakeregfile_32x46`` macros, row
       rotation, clearing pass, weight launch, pending counter write
   * - ``mbist``
     - top
     - march test of the ten macros through their wrappers
   * - ``cfg``
     - top
     - packet decode, registers, response queue
   * - ``wbus``
     - top
     - trunk registers of the weight bus, seed bus and grant history bus,
       with register B in one ``trunk_drop`` copy for each pair column
   * - ``cand_merge``
     - top
     - OR of two candidate buses, one for each tile pair and one at each
       column's junction with the trunk
   * - ``slot_seq``
     - top
     - slot counter, grant strobe timing, engine start strobes
   * - ``selector``
     - top
     - candidate merge register, rolling weight, pair-weight table, commit,
       grant register, seed stream, output register of the grant link
   * - ``sch_tile``
     - tile
     - row buffer, four argmax units, resolution, engine state, seed buffer,
       candidate register
   * - ``ram_2p_32x46``
     - top
     - wrapper of one counter macro
   * - ``clk_gate``
     - both
     - wrapper of the ASAP7 integrated clock gate, with ``scan_en`` on its test
       enable
   * - ``clk_mux``
     - top
     - wrapper of the test clock multiplexer

Cycle plan
----------

Cycles are numbered as in the interface document, from the end of reset.
The reset pipeline is ``rst_n`` at the port, a port register, a root register,
and one local register in every unit and tile, so all logic leaves reset at
cycle 0.

.. list-table:: Counter path for the update of cycle u
   :header-rows: 1

   * - Cycle
     - Register or step
   * - u - 2
     - fields of row u mod 32 selected and matched against the history as it
       will stand in cycle u - 1, including a word that enters in u - 1
   * - u - 1
     - read address of row u mod 32 at the macros; one clamp per event slot
       of the history entries that entered in cycles u - 32 to u - 1
   * - u
     - macro read data; base selection, composed clamp, new count, weight
   * - u + 1
     - weight launch register in ``voq_ctr`` (``wb_*``); write-back to the
       macros
   * - u + 2
     - trunk register A in ``wbus``
   * - u + 3
     - trunk register B, the ``trunk_drop`` copy of the tile's pair column,
       at the tile's ``wb_*`` pins (the east copy also feeds the selector)
   * - u + 4
     - tile input register; selector row register

The events of one VOQ since its last update compose into one clamp
``min(hi, max(lo, count + net))``, so the update stays one cycle however many
events there are.
The macros are read only when the stored count is used, not during a clearing
pass or a BIST hold.

.. list-table:: Engine window that starts at U
   :header-rows: 1

   * - Cycle
     - Event
   * - U + 3
     - ``eng_start`` at the tile pins, with the window's first row
   * - U + 4 + 4j to U + 7 + 4j
     - rows of step j in the tile input register
   * - U + 7 + 4j
     - step j enters the loop (gains and one compare level)
   * - U + 8 + 4j, U + 9 + 4j
     - two compare levels each
   * - U + 10 + 4j
     - net-gain test, resolution, state write at the end of the cycle
   * - U + 6
     - end of cycle: state loads the seed; the previous window's final state
       moves to the candidate register
   * - U + 71
     - candidate register; total weight
   * - U + 72 to U + 74
     - candidate beats 0, 1 and 2 at the tile's ``cand_*`` pins
   * - U + 73
     - selector merge register with beat 0; compare
   * - U + 74
     - compare register; end of cycle: commit, T inputs 0 to 15
   * - U + 75
     - committed match; end of cycle: T inputs 16 to 31, grant register
   * - U + 76
     - ``gnt_strobe`` at the port

The recurrence of subtract, 32-way argmax, resolution and state write gets R = 4
cycles, built as four register stages in the loop: the state register and
three pipeline registers.
R is fixed at 4, the only accepted value that divides the 64-cycle window.
With R = 5 a window needs 13 steps, and the last one, which takes the four rows
left over, can enter the loop only 65 cycles after the first, so its state write
lands after the next window has loaded its seed and the candidate misses it.
R = 6 misses by two cycles in the same way.

.. list-table:: Seed and grant history after the grant word in cycle G
   :header-rows: 1

   * - Cycle
     - Event
   * - G - 1
     - committed match M; end of cycle: grant register, grant history register
       and seed beat 0 load
   * - G + b
     - seed beat b in the selector's seed register, b = 0 to 7
   * - G + 1 + b
     - seed trunk register in ``wbus``
   * - G + 2 + b
     - seed beat b at every tile's ``seed_*`` pins
   * - G + 3 + b
     - tile seed input register; beat 7 is there in cycle G + 10 = U + 6
   * - G
     - grant history register in the selector
   * - G + 1
     - grant history trunk register in ``wbus``, at ``voq_ctr``
   * - G + 2
     - grant entry in the event history

Arrivals take the same two cycles from the port to the history (port register,
then history entry), so an arrival and a grant that cross their ports in one
cycle also enter the history in one cycle, and the grant is applied first.

Tile ports
----------

All tile pins are on the south long edge.
Inputs are registered at the tile boundary and outputs come from registers.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Timing
   * - ``clk``
     - in
     - 1
     - core clock, or ``scan_clk`` through the top's ``clk_mux``
   * - ``rst_n``
     - in
     - 1
     - the top's root reset register
   * - ``scan_en``
     - in
     - 1
     - scan enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - four chains
   * - ``wb_valid``, ``wb_row``, ``wb_weight``
     - in
     - 1, 5, 320
     - row of update u in cycle u + 3; weight of output o at bits 10o+9 to 10o
   * - ``eng_start``
     - in
     - 1
     - one cycle, U + 3
   * - ``seed_valid``, ``seed_data``
     - in
     - 1, 64
     - beat b in cycle G + 2 + b; input 4b+j at bits 16j+15 to 16j as valid,
       output (5 bits), weight (10 bits)
   * - ``cand_valid``, ``cand_data``
     - out
     - 1, 208
     - beats in cycles U + 72 to U + 74, zero otherwise

.. list-table:: Candidate beats
   :header-rows: 1

   * - Beat
     - Bits
     - Contents
   * - 0
     - 191:0
     - input i at bits 6i+5 to 6i: valid, output (5 bits)
   * - 0
     - 206:192
     - total weight, at most 32 x 1,023 = 32,736
   * - 0
     - 207
     - 0
   * - 1
     - 159:0
     - pair weights of inputs 0 to 15, input i at bits 10i+9 to 10i
   * - 2
     - 159:0
     - pair weights of inputs 16 to 31, input 16+i at bits 10i+9 to 10i

That is 612 signal pins.
``cand_valid`` is 1 on each of the three beats, and beat 0 is the first of them.
Candidate bits of all eight tiles are ORed on their way to the selector, so a
tile drives zeros outside its three beats, and from cycle 0 after reset.
The selector's merge register has no logic in front of it and so no reset; the
selector ignores it in cycle 0.

Seed beats follow each other without a gap once seeding has begun, so
``seed_valid`` only marks that start after reset.
A tile finds beat 0 by its timing: beat 7 of the seed that a window loads is
in the tile's seed input register in cycle U + 6.

Grant link output
-----------------

The grant register is the output register of the grant link.
At the end of a cycle with ``strobe_next`` = 1 it loads the grant word of M.
In any other cycle in which the response queue is not empty, ``resp_take`` is
1 and the register loads the oldest response, which is on ``gnt_data`` in the
next cycle.
Otherwise it loads zeros.
The rolling weight is 0 in cycle 0.

Tile size and budgets
---------------------

The tile holds 5,197 flops and, in its RTL, 28 clock gates.
Each gate serves one field of all 32 output slices, so its registers are
spread over the whole tile, and the clock tree is gated at its leaves.
The clock tree stage splits each gate's registers into groups of at most 24
registers within 24 um, and drives each group from a copy of its gate at the
group's centre.
The free registers are grouped in the same way, each group behind a BUFx4.
One balanced tree of BUFx16f runs from ``clk`` to these leaves, and nothing is
built below them, so no leaf is delayed to meet another and no register is
clocked apart on purpose.
On the placed tile this gives 473 gates and 46 buffers as leaves.
The first synthesis of the complete RTL mapped it to 5,100 um2 of cells.
Scan flops add 379 um2 and tap cells 50 um2, and at the specification's 58%
utilisation that needs a core of 9,532 um2.
Keeping the plan's aspect ratio of about 3.6 gives a die of 185.922 x 53.19 um
with a core of 184.842 x 51.57 um, against the plan's first estimate of
133 x 37 um, which held only about 2,850 um2 of cells.

The tile is mapped and repaired in LVT, with SLVT for repair; RVT cells drew
the argmax stages to -81 ps in a trial placement, so the tile is mapped in
LVT.
The clock-gate wrapper names the RVT ICGx1, and the clock tree stage replaces
it, and each copy of it, with the LVT ICGx5, which drives a group of 24
registers within the clock slew limit.

Every tile input has 550 ps outside the tile and a minimum of 20 ps, and every
output 600 ps, both counted from the mean clock arrival.
An input comes from trunk register B across up to about 450 um of the top,
and an output goes through the candidate OR chain of about 500 um to the
selector's merge register, which leaves the tile 420 ps and 370 ps to its
boundary registers after the 30 ps uncertainty.
In shift mode the scan ports and ``scan_en`` have 4.0 ns outside.

Counter macros
--------------

The 32 counters of one row are 448 bits, held in ten ``fakeregfile_32x46``
macros of one row per input.
Macro m holds bits 46m+45 to 46m of the row word, in which the count of output
o sits at bits 14o+13 to 14o; the top 12 bits of macro 9 are unused and written
with zeros.
The kit's behavioural model ORs new data into a word, so the wrapper comes with
its own model of the macro.

RTL freeze
----------

The RTL is frozen at commit 458e5fb, which built the candidate bus from one
merge for each pair and junction and trunk register B from one copy for each
pair column.
The first full pass of both levels to GDS ran on that RTL, and the misses
that it left are given in the run records.
The outlines that follow are measured from the layouts.

.. list-table::
   :header-rows: 1

   * - Level
     - Outline (um)
     - Die area (um2)
     - Basis
   * - ``sch_tile``
     - 185.922 x 53.19
     - 9,889.19
     - 58.3% utilisation of the core with the scan netlist at the floorplan
   * - ``sch_top``
     - 610.2 x 305.1, north-east quarter notched
     - 139,629.02
     - the floorplan document's width sum on this tile

After the freeze an RTL change needs a reason from a report, a review or a
failing test.
