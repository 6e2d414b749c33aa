# Gomeisa-SCH

Gomeisa-SCH is the crossbar-plane scheduler of a 32-port switch fabric element,
built in ASAP7 at 1.0 GHz.
The element stripes 32 ports of 512 Gb/s over four crossbar planes, and this
block schedules one plane: it keeps 1,024 virtual output queue counters in ten
SRAM macros, runs eight matching engines on staggered 64-cycle windows, and
commits one 32x32 match per 8-cycle cell slot on the grant link.
It is built as two levels, `sch_tile` (one matching engine, placed eight times)
and `sch_top` (counter unit, selector, configuration, BIST and the buses between
them).

![sch_top floorplan](runs/sch_top_floorplan.png)

## Status

The design is not signed off.
The RTL is frozen at commit 458e5fb; after it an RTL change needs a reason
from a report, a review or a failing test.
The last whole build is the third one: `make signoff` ran through without a
stop from a clean checkout on commit 0d9c705 (record sch_top third build),
rebuilt both levels to GDS and ran the sign-off of both.
The tile's run ends SIGNOFF OPEN with 23 checks passed and setup, hold,
clock and data slew open (setup -175.1 ps, hold -16.8 ps).
The top's routed database goes through a threshold-voltage ECO, which
changes no wire; its run passes 20 checks and ended SIGNOFF FAIL on the
record check alone, and is open on setup (-230.4 ps), hold (-17.4 ps at FF
in both modes), clock and data slew, IR drop, routing rules, DRC and LVS
shorts.
Its global route overflows on 38,492 gcells, and the detailed route stops
after its third pass with 66,796 violations, which leaves 51,481 routing
rule violations and 709 shorts.
Flat timing on the same build gives -196.6 ps setup, hold -19.9 ps in func
and -22.0 ps in shift.
`runs/signoff.csv` holds the tile's figures from its sign-off run with
`--record` on its routed ECO variant (commit a2d6f62, below), and the top's
from the third build and an earlier build's cell area and wire length, so
the top's next run's record check will fail on them until it is run with
`--record`.

Since that build the flow has changed in the places below, each judged in
trial runs and not yet in a whole build of both levels:

- The top's clock is distributed by a trunk built from the floorplan
  (floorplan document, Clock distribution). On the third build's placement
  it clocks the middle 80% of the registers at 665 to 683 ps at SS, against
  1,145 to 1,163 ps, with 10,928 hold buffers against 17,127 and setup
  within 0.4 ps after the tree's repair (record sch_top clock trunk).
  On the views of the tile's new tree (below), a trial from synthesis put
  them at 532 to 550 ps with setup met after the tree's repair.
  The global route still overflows on 19,148 gcells and misses setup by
  287.0 ps.
- The tile's tree is gated at its leaves (plan, Tile size and budgets). On
  the global route its insertion is 227.8 ps on average at SS, against
  355.9 ps. The tile was routed on it and signed off in a checkout of
  commit 93474f8: the clocks check and hold are met, setup misses by
  82.4 ps (was 175.1 ps), data slew reaches 0.356 ns on 32 pins and one
  routing rule is broken (record sch_tile clock tree).
- The tile's final results are those of its routed ECO (flow variant
  `eco`), which the views, the top, the hand-off and sign-off take. Its
  sign-off with `--record` on commit a2d6f62 ends SIGNOFF OPEN: 25 checks
  pass with setup (+0.1 ps) and hold (+3.0 ps) met, and data slew
  (0.354 ns on 17 pins) and one M4 corner-spacing item stay open (record
  sch_tile routed ECO, section The ECO variant in the chain). Four repairs
  of the slew have been tried and are listed there.
- The top's grid at the counter macros was changed and the macros stand in
  pairs between the bump rows; the grid-only drop at 1.25 times the
  measured power fell from 4.96% to 3.44% on VDD and from 5.14% to 3.82% on
  VSS, against 2.5% (record sch_top static IR drop at the counter macros).
- A bench with a failing macro cell catches the mutant of the clearing pass
  that no port test of the design's bench can show.
- The top's global route keeps M7's full capacity over the tiles, where the
  router had halved it for fat vias that cannot land there (commit
  32d23a6). On the clock-tree database of the trial on the tile's new views
  the overflow fell from 22,345 to 2,251 gcells, setup on the global route
  from -285.9 to -143.7 ps and hold from -130.7 to -16.6 ps.
- The counter unit's grant history is anchored out of the trunk's west
  junction (commit a68ae50), first at the foot of the west column, where
  the global route overflowed on 1,926 gcells, and now at the trunk's west
  end (commit 8a7fcd0).
- The top's scan chains are ordered by clock leaf before hold repair
  (commit f9006be). Stitched by position, 4,842 of the tree stage's 10,847
  hold buffers ended at a scan input; ordered by leaf, the stage inserts
  6,126, 439 of them at scan inputs, and the scan shift simulation passes
  on the reordered database.
- The global route takes twenty extra iterations (commit a2d6f62), and
  `make top-route` stops on any overflow left. With the two changes above,
  trial M20 is the first global route of the top without overflow, with
  setup at -125.8 ps and hold at -12.0 ps on its parasitics (record
  sch_top routability, section Router iterations on a small overflow).
  The detailed route from it ended after 59 passes with 10 violations,
  all on M6 between bus wires and tile obstructions or straps, against
  66,796 in the third build; its final stage ran, and its ECO, GDS and
  sign-off were not run.

The specification's limit on static IR drop is 3% per rail at 1.25 times
peak power.
Sign-off judges the drop at the power it measures with the sustained
workload, where the same limit is 2.4%, shared as 2.0% for the top and 0.4%
for the tile.
IR maps of both levels and rails at 1.25 times peak power are in `runs/`,
drawn from the third build's sign-off node voltages.
The project's scan, four-state, BIST (a clean pass and a stuck cell in each
of the ten macros) and clearing simulations pass on the final netlists of
both levels of that build.
`make handoff` builds the hand-off views of both levels from their final
databases.
What is open is listed in `signoff/pending` and in the table below; each
figure names the record of the run that made it, and the records name their
commits.

![sch_tile final layout](runs/sch_tile_final.png)

![sch_top final layout](runs/sch_top_final.png)

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Committed matches, sustained | one per 8-cycle slot | `cycles_per_match` 8 at full uniform load | bench, workload run |
| Arrival notice to the weight bus | 40 cycles | 6 to 37 cycles over 512 arrivals | `tests/latency.py` |
| Candidate to the grant port | 4 cycles | 4 cycles over 214 commits | `tests/latency.py` |
| Tile utilisation at RTL freeze | 58% | 58.3% with the scan netlist, 58.7% placed | floorplan check, tile placement |
| Channels between tiles | at most 12 um | 11.880 um pair channels, 4.302 to 4.350 um column gaps, measured on the final database | make measure-final; record: sch_top routing over the tiles |
| SLVT share | at most 35% of cells | tile 8.4% placed, 7.3% final; top 12.7% placed, 16.9% final after the ECO | tile placement; make measure-final, record: sch_top third build |
| Static IR drop, top's share | 2.0% at the workload's power (2.5% at 1.25 times peak power) | 3.74% VDD and 4.14% VSS at the workload's 235.1 mW on the final database, 4.67% and 5.17% at 1.25 times, worst at the counter macros (open); the changed grid reads 3.44% and 3.82% at 1.25 times grid-only, not yet placed (open) | record: sch_top third build; record: sch_top static IR drop at the counter macros |
| Static IR drop, tile's share | 0.4% at the workload's power (0.5% at 1.25 times) | 0.17% VDD and 0.18% VSS at 13.9 mW on the final database, 0.21% and 0.23% at 1.25 times | record: sch_tile final database, build from a clean checkout |
| Static IR drop, both levels | 3% at 1.25 times peak power | 4.89% VDD, 5.40% VSS, the sum of both levels' worst drops on the final databases (open) | record: sch_top static IR drop at the counter macros |
| Tile setup at SS, placed | WNS no worse than -50 ps | +24.7 ps; -57.4 ps after global-route repair | record: sch_tile from the clock tree to routing |
| Top setup at SS, placed | WNS no worse than -50 ps | -8.6 ps | record: sch_top placement at the slow corner |
| Top global route | no overflow | none in trial M20 from the floorplan on the flow of commit a2d6f62, setup -125.8 ps and hold -12.0 ps estimated; 38,492 gcells in the last whole build | record: sch_top routability, section Router iterations on a small overflow; record: sch_top third build |
| Tile timing, routed and extracted | sign-off slack | setup +0.1 ps at SS and hold +3.0 ps at FF, met, after the routed ECO's threshold-voltage swaps on the leaf-gated tree (-82.4 ps setup before them); setup -175.1 ps and hold -16.8 ps in the last whole build | record: sch_tile routed ECO, section The ECO variant in the chain |
| Tile clock and data slew | 60 ps clock, 320 ps data | clock slew met on the leaf-gated tree, data slew 0.354 ns at SS on 17 pins after the routed ECO (open); 184.3 ps clock and 452.8 ps data in the last whole build | record: sch_tile routed ECO, section The ECO variant in the chain |
| Tile port register clock skew | 50 ps from the mean | met on the leaf-gated tree; 85.1 ps at SS in the last whole build | record: sch_tile clock tree, routed and signed off |
| Tile area at RTL freeze | 58% utilisation | 185.922 by 53.19 um, 9,889.19 um2 die, 66.3% with the final netlist | plan, RTL freeze; record: sch_tile final database |
| Top outline | notched rectangle | 610.2 by 305.1 um, 139,629.02 um2 die | plan, RTL freeze |
| Top routing and GDS | routed, no DRC | 10 router violations (9 shorts, 1 spacing, all M6) after 59 passes in trial M20, not yet through the final stage (open); GDS streamed in the third build with 51,481 routing rule violations and 709 shorts traced in the GDS | record: sch_top routability, section Detailed route of trial M20; record: sch_top third build |
| Top timing after the clock tree | hold met | setup -57.8 ps on 3 endpoints, hold +3.3 ps against its 15 ps margin after 17,127 hold buffers, placement parasitics | record: sch_top third build |
| Top clock latency at SS | no target; registers balanced to the tiles' flops | 532.5 to 550.2 ps for the middle 80% of registers on the tile's leaf-gated views, 664.9 to 683.3 ps on the last build's, with the trunk built from the floorplan; 10,928 to 11,399 hold buffers, and 6,126 to 6,385 with the chains ordered by clock leaf; 1,145 to 1,163 ps and 17,127 hold buffers before | record: sch_top clock trunk, trials B and E; record: sch_top routability, trials L2 and M |
| Top timing, routed and extracted | sign-off slack | setup -230.4 ps at SS after the ECO, hold -17.4 ps at FF in both modes, hold at SS met (open) | record: sch_top third build; record: sch_top threshold-voltage ECO |
| Top clocks | 60 ps clock slew, ports 50 ps from the mean | 114.6 ps clock slew at TT on 47 pins (open), port registers met | record: sch_top third build |
| Flat timing, both modes | sign-off slack | setup -196.6 ps at SS, hold -19.9 ps at FF in func and -22.0 ps in shift, -1.8 ps at SS, on the final netlists and SPEF of both levels from a clean checkout (open) | record: sch_top third build |
| Synthesised cells | tile 48,000, top 36,000 planned (1.5 times allowed) | tile 40,465, top's own 32,827 | synthesis |
| Bench coverage | 90% of lines and branches | 99.2% and 98.6% | sign-off coverage |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30 with the failing-cell bench, 26 of 30 with the design's bench alone; 19 of 20 in control | sign-off mutants, with the clearing bench |

## Documents

| Document | Contents |
|---|---|
| `doc/interface.rst` | ports, slot timing, counters, matching, selector, configuration packets, registers, test, and the outcome wherever requests meet |
| `doc/plan.rst` | units, cycle plan, tile ports, tile size and budgets, counter macros |
| `doc/floorplan.rst` | outline, regions, trunk and channels, macro and pin placement, power grid and bump model |
| `doc/pin_order.rst` | the tile's pin order, and the top's, generated from the floorplan database |
| `doc/integration.rst` | outline, bumps and supply, clock and reset, port timing, scan and BIST, views, open items |
| `doc/design_review.rst` | faults found in the plan, their fixes and the tests that cover them |
| `runs/` | the run table and a record of each run that decided something |

## Tools

The project needs the `signoff` command, which is the sign-off of record: only
its SIGNOFF PASS counts as signed off.
The flow uses OpenROAD-flow-scripts (`$FLOW_HOME`, default `/opt/orfs/flow`)
with its ASAP7 platform, OpenROAD, Yosys with `read_slang`, KLayout, Verilator,
Icarus Verilog 13 and Python 3.11 with pytest.

## Building and testing

The test command is `bash .ci/run`.
It runs `signoff run` on the sources of both levels (lock, design, bench,
coverage and mutants), takes the tile through global placement with its
floorplan check and early sign-off, synthesises the top for its early
sign-off, and runs `python3 -m pytest -q tests`.

| Command | Result |
|---|---|
| `make tile-place`, `make tile-cts`, `make tile-views` | tile through placement, clock tree, abstract views in `build/sch_tile/` |
| `make tile-check` | floorplan and scan check of the placed tile |
| `make tile-picture` | picture of the routed tile from its GDS, `build/sch_tile/final.png` |
| `make top-layout-picture` | picture of the routed top from its GDS, `build/sch_top/final.png` |
| `make top-synth`, `make top-floorplan`, `make top-place`, `make top-grt` | top through synthesis, floorplan, placement and trial global route in `build/sch_top/` |
| `make top-cts`, `make top-route`, `make top-final` | top clock tree, routing (which stops after the global route if it leaves any overflow), and final stage with the threshold-voltage ECO (flow variant `eco`) |
| `make top-ir` | grid-only IR analysis of the top |
| `make signoff` | the tile to GDS, then the top to GDS with `signoff run` on the tile and on the top's clock-tree database beside it, then `signoff run` on the top; `make signoff-tile`, `make signoff-top`, `make signoff-top-early` run one |
| `make flat-timing` | flat timing of the top with its tiles in OpenSTA, four sessions (`FLAT_TOP_NETLIST=`, `FLAT_TOP_SPEF=none` before the top is routed; `make top-cts-netlist` writes the clock-tree netlist) |
| `make sim-final`, `make measure-final` | own simulations and layout measurements on the final databases |
| `make handoff` | the hand-off views of both levels from their final databases (flow variant `eco` at both levels) in `build/handoff/sch_tile/` and `build/handoff/sch_top/`: GDS, LEF, the final netlist with scan, Liberty and SPEF at SS, TT and FF (`_slow`, `_typical`, `_fast`; the kit has one set of extraction rules, so the three SPEF files are one extraction), the SDC of `func` and `shift`, and the grid definition (`_grid.json`); it first builds the tile and the top to GDS where they are not built |
| `make top-hold-report` | the hold buffers of the top's clock-tree database by region and by the class of pin that each chain of them ends at |
| `make top-pin-order`, `make top-check` | the top's pin table in `doc/pin_order.rst` from the floorplan database, and the check of the placed pins against it |
| `make sim-fourstate`, `make sim-bist`, `make sim-scan` | the project's own four-state, BIST and scan shift simulations (`NETLIST=...` for netlists) |
| `bash tests/run_bench.sh` | the bench's twelve runs in Verilator |
| `python3 model/cases.py` | regenerates the bench's cases in `tests/cases/` from the reference model |

`build/` may be a link to a folder elsewhere; every result is rebuilt from
committed files.
