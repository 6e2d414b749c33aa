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
`make signoff` has been run through without a stop from a clean checkout
on commit 0d9c705 (record sch_top third build): it rebuilt both levels to
GDS and ran the tile's sign-off, the top's early run and the top's whole
sign-off.
The tile's run ends SIGNOFF OPEN with 23 checks passed and setup, hold,
clock and data slew open (setup -175.1 ps, hold -16.8 ps).
The top's routed database goes through a threshold-voltage ECO, which
changes no wire; its run passes 20 checks and ended SIGNOFF FAIL on the
record check alone, since its figures had moved, and is open on setup
(-230.4 ps), hold (-17.4 ps at FF in both modes), clock and data slew, IR
drop, routing rules, DRC and LVS shorts.
The global route overflows on 38,492 gcells, and the detailed route stops
after its third pass with 66,796 violations, which leaves 51,481 routing
rule violations and 709 shorts.
A run of the slack check with `--record` then renewed the top's timing and
power figures; its cell area and wire length in `runs/signoff.csv` are
those of an earlier build.
Against the build before (commit 8cfd25a, record sch_top from a clean
checkout), the top's scan ports are now buffered and `scan_en` is timed in
the flow, which closed hold in shift at SS (-119.4 ps before) and the port
buffer item, while setup, routing and DRC came out worse on a longer clock
tree and a more congested route.
Flat timing on the same build gives -196.6 ps setup, hold -19.9 ps in func
and -22.0 ps in shift.
The project's scan, four-state and BIST simulations pass on the final
netlists of both levels.
What is open is listed in `signoff/pending` and in the table below.
The layout figures come from the flow scripts of commit 0d9c705, on the RTL
of commit 458e5fb; each names its record in `runs/`.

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
| Static IR at 1.25 times peak power, top share | 2.0% | 3.74% VDD, 4.14% VSS on the final database, worst at the counter macros on the west edge (open); 1.57% and 1.48% grid-only with estimated currents | record: sch_top third build; record: sch_top grid-only IR before placement |
| Static IR, tile share | 0.4% | 0.27% VDD, vectorless estimate at 20.3 mW | tile flow estimate |
| Tile setup at SS, placed | WNS no worse than -50 ps | +24.7 ps; -57.4 ps after global-route repair | record: sch_tile from the clock tree to routing |
| Top setup at SS, placed | WNS no worse than -50 ps | -8.6 ps | record: sch_top placement at the slow corner |
| Top global route | no overflow | 38,492 gcells overflowed, setup -425.1 ps and hold -23.4 ps estimated (open) | record: sch_top third build |
| Tile timing, routed and extracted | sign-off slack | setup -175.1 ps at SS, hold -16.8 ps at FF (open) | record: sch_tile final database, build from a clean checkout |
| Tile clock and data slew | 60 ps clock, 320 ps data | 184.3 ps clock at TT, 452.8 ps data at SS (open) | record: sch_tile final database, build from a clean checkout |
| Tile port register clock skew | 50 ps from the mean | 85.1 ps at SS (open) | record: sch_tile final database, build from a clean checkout |
| Tile area at RTL freeze | 58% utilisation | 185.922 by 53.19 um, 9,889.19 um2 die, 66.3% with the final netlist | plan, RTL freeze; record: sch_tile final database |
| Top outline | notched rectangle | 610.2 by 305.1 um, 139,629.02 um2 die | plan, RTL freeze |
| Top routing and GDS | routed, no DRC | GDS streamed; 51,481 routing rule violations and 709 shorts traced in the GDS after three detailed-route passes (open) | record: sch_top third build |
| Top timing after the clock tree | hold met | setup -57.8 ps on 3 endpoints, hold +3.3 ps against its 15 ps margin after 17,127 hold buffers, placement parasitics | record: sch_top third build |
| Top timing, routed and extracted | sign-off slack | setup -230.4 ps at SS after the ECO, hold -17.4 ps at FF in both modes, hold at SS met (open) | record: sch_top third build; record: sch_top threshold-voltage ECO |
| Top clocks | 60 ps clock slew, ports 50 ps from the mean | 114.6 ps clock slew at TT on 47 pins (open), port registers met | record: sch_top third build |
| Flat timing, both modes | sign-off slack | setup -196.6 ps at SS, hold -19.9 ps at FF in func and -22.0 ps in shift, -1.8 ps at SS, on the final netlists and SPEF of both levels from a clean checkout (open) | record: sch_top third build |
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
