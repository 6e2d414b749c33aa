Gomeisa-SCH interface
=====================

Gomeisa-SCH schedules one crossbar plane of a 32-port switch fabric element.
It takes one arrival word per cell slot of 8 cycles, keeps 1,024 virtual output
queue (VOQ) counters, and puts one committed 32x32 match on the grant link in
every slot.
This document states what is seen at the ports of ``sch_top`` and at its
configuration registers, cycle by cycle, so that the block can be verified from
it.
The reference model in ``model/`` follows it exactly.

Conventions
-----------

Every port is sampled or driven on the rising edge of ``clk``.
"An input in cycle n" is the value sampled at the edge that ends cycle n.
"An output in cycle n" is the value driven by a register loaded at the edge
that starts cycle n.
Input ``i`` is an ingress port and output ``o`` an egress port of the switch,
both 0 to 31.
A VOQ (i, o) holds the cells at input i that wait for output o.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - core clock, 1.0 GHz
   * - ``scan_clk``
     - in
     - 1
     - scan shift clock, 100 MHz, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - reset, active low, synchronous to ``clk``
   * - ``test_mode``
     - in
     - 1
     - 1 selects ``scan_clk`` for every register; 0 in functional use
   * - ``scan_en``
     - in
     - 1
     - scan shift enable; 0 in functional use
   * - ``scan_in``
     - in
     - 36
     - scan chain inputs; tile k chain c at bit 4k+c, top chains at 32 to 35
   * - ``scan_out``
     - out
     - 36
     - scan chain outputs, numbered as ``scan_in``
   * - ``arr_strobe``
     - in
     - 1
     - an arrival word is on ``arr_data``
   * - ``arr_flag``
     - in
     - 1
     - a configuration packet is on ``arr_data`` (only without ``arr_strobe``)
   * - ``arr_data``
     - in
     - 192
     - arrival word or configuration packet
   * - ``gnt_strobe``
     - out
     - 1
     - a grant word is on ``gnt_data``
   * - ``gnt_flag``
     - out
     - 1
     - a configuration response is on ``gnt_data`` (never with ``gnt_strobe``)
   * - ``gnt_data``
     - out
     - 192
     - grant word or configuration response

In functional use ``test_mode`` and ``scan_en`` are 0 and ``scan_in`` is
ignored.
The scan ports are described under Test.

Reset
-----

There is one functional clock domain, so a reset resets the whole block.
Reset acts three cycles late: the block runs normally for three cycles after
``rst_n`` is first sampled low, and every register then takes its reset value.
The cycles are numbered from the end of reset.
Cycle 0 is the third cycle after the first cycle in which ``rst_n`` is sampled
high again, so ``rst_n`` is high in cycles -3, -2 and -1.
Every cycle in which ``rst_n`` is sampled low starts a reset that acts three
cycles later, and cycle 0 is counted from the last of them.

Arrival words and configuration packets from the cycle in which ``rst_n`` is
first sampled low on are lost with the reset.
Grant words and responses of the three cycles after that cycle leave
normally.
During reset, and in cycles -3 to -1, no port accepts a transfer.
Arrival words and configuration packets in those cycles are ignored and are not
counted.
From cycle 0 on, both are accepted, so an arrival or a packet in cycle 0 is
taken like any later one.
``gnt_strobe``, ``gnt_flag`` and ``gnt_data`` are 0 from the fourth cycle after
``rst_n`` is first sampled low through cycle 0.

A reset empties the committed match, the engines, the event history, the
pending counter write, the response queue and the configuration registers.
The counter macros are not written during reset.
Instead, the counter updates of cycles 1 to 32 form a clearing pass that
takes every stored count as 0, so no count from before the reset, and no
unknown macro content, ever reaches a weight.

Slot timing
-----------

``gnt_strobe`` is 1 in every cycle c with c = 4 (mod 8) and c >= 4, so the
first grant word follows reset in cycle 4 and one follows every 8 cycles.
The counters are updated in rotation: in every cycle u >= 1 the row of input
r = u mod 32 is updated, unless the built-in self-test (BIST) holds the
rotation.

Arrival link
------------

An arrival word is carried in a cycle with ``arr_strobe`` = 1.
Bits 6i+5 to 6i describe input i: bit 6i+5 is a valid bit, and bits 6i+4 to 6i
give the output index o.
A valid field adds one cell to VOQ (i, o).

Arrival words are expected once per slot, at any fixed phase.
A word that comes less than 8 cycles after the last word that was not itself
dropped for spacing is dropped and counted.
A word dropped for the BIST counts as a last word for this rule.
A word that is too close is a spacing drop, also while the BIST drops words,
so it is no last word.
An accepted word enters the event history two cycles after its strobe
(at cycle a + 2 for a strobe in cycle a).
Words that would enter the history while the BIST holds the rotation are
dropped and counted, as given under Test.
In a cycle with ``arr_strobe`` = 1, ``arr_flag`` is ignored.

Grant link
----------

The grant word in cycle G carries the committed match as it stood in cycle
G - 1.
Bits 6o+5 to 6o describe output o: bit 6o+5 is a valid bit, and bits 6o+4 to
6o give the input index i that is granted output o.
The field of an output without a grant is 0.
Every valid field is one grant, which removes one cell from VOQ (i, o).
A grant is issued whether or not the VOQ holds a cell, and the counter then
stays at 0.
The grants of the word in cycle G enter the event history at cycle G + 2.
In a cycle with neither ``gnt_strobe`` nor ``gnt_flag``, ``gnt_data`` is 0.

Counters and weights
--------------------

Each VOQ has a 14-bit count, from 0 to 16,383.
The update of row r in cycle u computes, for each output o, a new count from a
base value and the events of the history:

1. The base is the value of a pending counter write for (r, o) that was executed
   in cycle u - 2 or earlier; else 0 during a clearing pass; else the count
   stored by the previous update of row r.
2. The events are every history entry that entered in cycles u - 32 to u - 1,
   taken in the order they entered.
   A grant entry and an arrival entry that entered in the same cycle are taken
   grant first.
3. A grant of (r, o) subtracts one, with a floor at 0.
   An arrival for (r, o) adds one, with a ceiling at 16,383.
   The floor and ceiling apply after every single event.

Netting the events first and clamping once would lose cells: a drained VOQ
granted twice and then sent one arrival must read 1, not 0.

The weight of a VOQ is ``min(1023, ceil(count / 16))``, so a VOQ that holds a
cell never has weight 0.
The weights of row r computed in cycle u reach the engines and the selector as
row r of the weight bus.

Since every row is updated once in 32 cycles, an arrival in cycle a reaches the
weight bus at the engines' inputs no later than cycle a + 38.

Matching
--------

Eight matching engines work on staggered windows of 64 cycles.
Engine k has windows that start at U = 8 + 8k + 64m, m >= 0.
A window covers the 64 counter updates of cycles U to U + 63, taken in 16 steps
of four rows; step j takes the rows of updates U + 4j to U + 4j + 3.
A row that the BIST held back is not delivered, and a step then has fewer rows.

The engine keeps, for each output o, its holder h(o) (an input, or none) and
held weight hw(o), and for each input i its pair p(i) (an output, or none).
h and p are always inverse.
At the start of a window they are loaded from the seed, which is the committed
match of the grant word in cycle U - 4, with the selector's pair weights
(see Selector).

A step reads the state left by the previous step.
For each of its rows i, in row order:

1. The gain of output o is ``w[i][o] - hw(o)``, with hw(o) = 0 when o has no
   holder.
   The best output t has the largest gain, the lowest index on a tie.
2. The present pair weight is ``w[i][p(i)]``, or 0 when i has no pair.
   Row i proposes to take t when the gain of t is larger than that.
3. The proposal is dropped when an earlier accepted proposal of the same step
   changed t, changed the output p(i), or changed the holder h(t), or when an
   earlier row of the step raised hw(t) with its refresh.
   An output is changed when it was the target of an accepted proposal or the
   previous pair of its proposer; an input is changed when it proposed and was
   accepted, or held the target of an accepted proposal.
4. An accepted proposal sets h(t) = i, hw(t) = w[i][t] and p(i) = t.
   The previous holder of t loses its pair, and the previous pair of i loses
   its holder and gets hw = 0.
5. A row whose proposal is not accepted refreshes hw(p(i)) = w[i][p(i)], when
   i still holds p(i) after the step's earlier accepted proposals.
   A later row of the step may still take p(i), and its take then overwrites
   the refresh.

All gains of a step are computed from the state at the start of the step, so
rule 3 keeps every accepted move valid: each one raises the weight of the
engine's match, counted with the row's own pair weight.
A refresh that keeps or lowers hw(t) can only raise the true gain of a later
take of t, so such a take stands.

An input never proposes its own pair.
The gain of p(i) is ``w[i][p(i)] - hw(p(i))``, which is never larger than the
present pair weight ``w[i][p(i)]``, since hw is never negative.
When p(i) has the largest gain, or shares it with a lower index, no other
output's gain is larger, so no proposal is made whether p(i) takes part in the
argmax or not.
The engine therefore keeps p(i) in the argmax, with the same result as leaving
it out.

At the end of the window the state is the engine's candidate: for each input i
its pair and the pair weight hw(p(i)), and the total, which is the sum of the
pair weights.
An unmatched input has its valid bit, output index and pair weight at 0.

Selector
--------

The selector keeps the committed match M, with a pair-weight table T of one
entry per input, and the rolling weight, which in cycle n is the sum of T as it
stood in cycle n - 1.
After reset M is empty and T is 0.

The candidate of engine k's window that starts at U is judged in cycle U + 73.
It is committed when its total is larger than the rolling weight in that cycle.
M takes it in cycle U + 75, so the grant word in cycle U + 76 carries it.
A committed candidate writes its pair weights into T: inputs 0 to 15 at the end
of cycle U + 74 and inputs 16 to 31 at the end of cycle U + 75.

Every weight-bus row also refreshes T.
Row r of the update in cycle u sets T[r] to ``w[r][p]``, where p is r's pair in
M in cycle u + 4, or to 0 when r has no pair.
The write happens at the end of cycle u + 4.
Where a row and a committed candidate write the same entry at the same edge,
the row wins at the end of cycle U + 75 (it comes after the commit) and the
candidate wins at the end of cycle U + 74.

The seed sent after the grant word in cycle G is read from M and T one input
group at a time: inputs 4b to 4b + 3 are taken as they stand in cycle G + b - 1,
for b = 0 to 7.
Since M changes only in cycles U + 75, which never fall in G to G + 6, the seed
always holds the granted match.

Configuration packets
---------------------

A configuration packet is carried in a cycle n with ``arr_flag`` = 1 and
``arr_strobe`` = 0.
It is executed in cycle n + 2, and its response is queued.
Responses leave in order, each in the first cycle from n + 4 on that has no
``gnt_strobe`` and no older response waiting, with ``gnt_flag`` = 1.
The queue holds four responses.
A packet is discarded without effect or response when four responses are
queued in its execute cycle n + 2, counting one that leaves in cycle n + 3.
This never happens while the sender leaves at least one cycle in eight free of
packets, as the arrival strobe does.

Packets may follow each other in consecutive cycles.
A packet sees the effect of every earlier packet.

.. list-table:: Packet fields (``arr_data``)
   :header-rows: 1

   * - Bits
     - Field
   * - 1:0
     - operation: 0 read register, 1 write register, 2 counter write, 3 none
   * - 9:2
     - tag, returned in the response
   * - 15:10
     - register address (operations 0 and 1)
   * - 47:16
     - write data (operation 1)
   * - 20:16
     - input i (operation 2)
   * - 22:21
     - output group g, outputs 8g to 8g + 7 (operation 2)
   * - 134:23
     - eight 14-bit counts; the count for output 8g + j at bits 23 + 14j + 13
       to 23 + 14j (operation 2)

Bits that the operation does not use are ignored.

.. list-table:: Response fields (``gnt_data``)
   :header-rows: 1

   * - Bits
     - Field
   * - 1:0
     - operation, as in the packet
   * - 9:2
     - tag, as in the packet
   * - 11:10
     - status: 0 done, 1 busy (refused, without effect), 2 error (without
       effect)
   * - 15:12
     - 0
   * - 47:16
     - read data for a register read that is done, else 0
   * - 191:48
     - 0

Operation 3, an unknown register address, and a write to a read-only register
answer with status 2.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Contents
   * - 0
     - ``CONTROL``
     - write; reads 0
     - bit 0 = 1 starts the BIST
   * - 1
     - ``STATUS``
     - read
     - bit 0 BIST running, bit 1 BIST done, bit 2 BIST failed, bits 6:3 first
       failing macro, bits 11:7 first failing address
   * - 2
     - ``DROPS``
     - read; a write clears
     - bits 15:0 arrival words dropped, saturating at 65,535

A register read returns the value in the cycle the packet is executed.
A drop of the word in cycle a is decided in cycle a + 1.
A drop is counted at the end of the cycle in which it is decided, so a read
executed in that cycle does not see it.
A drop that is decided in the cycle a ``DROPS`` write is executed is counted
after the clear.

Counter write
-------------

A counter write sets eight counts of one row.
It is refused with status busy while an earlier counter write is pending or the
BIST runs.
Once accepted it is pending until the first update of row i in a cycle u with
u >= n + 4, where its eight counts replace the base of their VOQs, before the
events are applied.
A packet in cycle n finds the earlier write no longer pending when that update
was in cycle n + 1 or earlier.

Test
----

Writing 1 to ``CONTROL`` bit 0 starts a march test on the ten counter macros.
It is refused with status busy while the BIST runs or a counter write is
pending.
Let e be the cycle in which the write is executed.
The counter updates of cycles e + 2 to e + 353 are held back, and no weights
are sent for them.
Arrival words that would enter the history in those cycles are dropped and
counted.
The updates of cycles e + 354 to e + 385 then form a clearing pass, so every
count restarts from 0 with the events that the history still holds.
The test loses every count, so the cells queued when it starts are no longer
scheduled.
It is run with the queues empty.
``STATUS`` reads running from cycle e + 1 to e + 385 and done from cycle e + 386
on.
Done, failed, macro and address are cleared when a test starts.
Failed, macro and address are set by the first failing read, can be read while
the test runs, and hold until the next test starts or a reset.
When several macros fail in that read, the lowest macro number is reported.
A ``CONTROL`` write with bit 0 = 0 is done and has no effect.

Engines keep running while the rotation is held; their steps then have no
rows, so their candidates keep the seed.

In scan shift mode (``test_mode`` = 1, ``scan_en`` = 1) every register is
clocked by ``scan_clk`` and the 36 chains shift from ``scan_in`` to
``scan_out``.
Chain contents are not specified.
Since the kit's scan flop has only an inverting output, a chain may invert its
data between ``scan_in`` and ``scan_out``; its length and inversion are fixed by
the netlist.
The chains are stitched after placement, so in the RTL ``scan_out`` is 0 and
``scan_in`` is not used.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - arrival and grant of one VOQ entering the history in the same cycle
     - grant first, then arrival
   * - arrival and grant in the same slot, arrival earlier
     - taken in the order they entered the history
   * - ``arr_strobe`` and ``arr_flag`` in one cycle
     - arrival word; the flag is ignored
   * - two counter writes
     - the second is refused while the first is pending
   * - counter write and arrival for one VOQ
     - the written count replaces the base; the arrival is added
   * - counter write and BIST
     - whichever comes second is refused with status busy
   * - configuration packet and reset
     - packets from the cycle in which ``rst_n`` is first sampled low through
       cycle -1 are lost; responses leave normally for three cycles after
       that cycle, and those still queued are lost
   * - response and grant word due in one cycle
     - the grant word goes out; the response waits for the next free cycle
   * - row refresh and take of one output in one step
     - a later proposal for an output whose refresh raised its held weight is
       dropped; after a refresh that keeps or lowers it, the take stands and
       overwrites the refresh; a row bumped by an earlier proposal does not
       refresh
   * - seed and running window
     - the seed loads at the window's first step, when the previous window's
       final state becomes the candidate
   * - row refresh and committed candidate on one table entry
     - the candidate wins at cycle U + 74, the row at cycle U + 75
   * - two candidates
     - never meet; windows of the engines are 8 cycles apart
