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
The tile has been taken to GDS twice and its second final database passes
23 sign-off checks, with setup, hold, clock and data slew open
(SIGNOFF OPEN).
The top has been taken to GDS twice, against the routed tile's views. The
second build balances the top's clock network after the tree and again on
the global route, where the route is also resistance-aware: its whole
sign-off run (commit 7a838d8) gives setup -334.3 ps and hold -41.5 ps in
func, against -409.8 and -209.4 ps in the first, and its port registers
now lie within 50 ps of the mean arrival. The global route leaves 24,476
gcells of overflow, and the detailed route stops after its second pass
with 29,741 violations. Setup, hold, clock and data slew, IR drop, routing
rules, DRC and LVS shorts are open at the top, which ends SIGNOFF OPEN.
Flat timing was run on the first final netlist and SPEF of the top with the
tile's, and has not been run on the second.
The project's scan, four-state and BIST simulations pass on the final
netlists of both levels.
What is open is listed in `signoff/pending` and in the table below.
The layout figures come from the flow scripts as landed with this README,
on the RTL of commit 458e5fb; each names its record in `runs/`.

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
| SLVT share | at most 35% of cells | tile 8.4% placed, 7.8% in the second final database; top 12.7% placed, 13.6% final | tile placement; record: sch_tile final database, second; make measure-final on the top's second final database |
| Static IR at 1.25 times peak power, top share | 2.0% | 3.74% VDD, 4.10% VSS on the final database, worst at the counter macros (open); 1.57% and 1.48% grid-only with estimated currents | record: sch_top clock balance; record: sch_top grid-only IR before placement |
| Static IR, tile share | 0.4% | 0.27% VDD, vectorless estimate at 20.3 mW | tile flow estimate |
| Tile setup at SS, placed | WNS no worse than -50 ps | +24.7 ps; -57.4 ps after global-route repair | record: sch_tile from the clock tree to routing |
| Top setup at SS, placed | WNS no worse than -50 ps | -8.6 ps | record: sch_top placement at the slow corner |
| Top global route | no overflow | 24,476 gcells overflowed, setup -302.4 ps and hold -49.2 ps estimated (open) | record: sch_top clock balance |
| Tile timing, routed and extracted | sign-off slack | setup -147.6 ps at SS, hold -8.1 ps at FF (open) | record: sch_tile final database, second |
| Tile clock and data slew | 60 ps clock, 320 ps data | 92.7 ps clock at TT, 502.4 ps data at SS (open) | record: sch_tile final database, second |
| Tile port register clock skew | 50 ps from the mean | 79.7 ps at SS (open) | record: sch_tile final database, second |
| Tile area at RTL freeze | 58% utilisation | 185.922 by 53.19 um, 9,889.19 um2 die, 66.3% with the final netlist | plan, RTL freeze; record: sch_tile final database |
| Top outline | notched rectangle | 610.2 by 305.1 um, 139,629.02 um2 die | plan, RTL freeze |
| Top routing and GDS | routed, no DRC | GDS streamed; 29,446 routing rule violations and 864 shorts traced in the GDS after two detailed-route passes (open) | record: sch_top clock balance |
| Top timing after the clock tree | hold met | setup +0.6 ps, hold met to its 15 ps margin, placement parasitics | record: sch_top clock balance |
| Top timing, routed and extracted | sign-off slack | setup -334.3 ps at SS, hold -41.5 ps at FF in func and -100.9 ps at SS in shift (open) | record: sch_top clock balance |
| Top clocks | 60 ps clock slew, ports 50 ps from the mean | port registers within 50 ps; 132.9 ps clock slew at TT on 36 pins (open) | record: sch_top clock balance |
| Flat timing, both modes | sign-off slack | setup -409.8 ps at SS, hold -219.3 ps at FF in func and -234.2 ps at SS in shift, on the first final netlists and SPEF of both levels, not run on the second (open) | record: sch_top flat timing, final netlists |
| Synthesised cells | tile 48,000, top 36,000 planned (1.5 times allowed) | tile 40,465, top's own 32,827 | synthesis |
| Bench coverage | 90% of lines and branches | 99.2% and 98.6% | sign-off coverage |
| Mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 19 of 20 | sign-off mutants |

## Documents

| Document | Contents |
|---|---|
| `doc/interface.rst` | ports, slot timing, counters, matching, selector, configuration packets, registers, test, and the outcome wherever requests meet |
| `doc/plan.rst` | units, cycle plan, tile ports, tile size and budgets, counter macros |
| `doc/floorplan.rst` | outline, regions, trunk and channels, macro and pin placement, power grid and bump model |
| `doc/pin_order.rst` | the tile's pin order |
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
| `make top-cts`, `make top-route`, `make top-final` | top clock tree, routing, and final stage with the threshold-voltage ECO (flow variant `eco`) |
| `make top-ir` | grid-only IR analysis of the top |
| `make signoff` | the tile to GDS, then the top to GDS with `signoff run` on the tile and on the top's clock-tree database beside it, then `signoff run` on the top; `make signoff-tile`, `make signoff-top`, `make signoff-top-early` run one |
| `make flat-timing` | flat timing of the top with its tiles in OpenSTA, four sessions (`FLAT_TOP_NETLIST=`, `FLAT_TOP_SPEF=none` before the top is routed; `make top-cts-netlist` writes the clock-tree netlist) |
| `make sim-final`, `make measure-final` | own simulations and layout measurements on the final databases |
| `make sim-fourstate`, `make sim-bist`, `make sim-scan` | the project's own four-state, BIST and scan shift simulations (`NETLIST=...` for netlists) |
| `bash tests/run_bench.sh` | the bench's twelve runs in Verilator |
| `python3 model/cases.py` | regenerates the bench's cases in `tests/cases/` from the reference model |

`build/` may be a link to a folder elsewhere; every result is rebuilt from
committed files.
