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

The design is not signed off: the tile is, and the top is not.
The RTL is frozen at commit 458e5fb; after it an RTL change needs a reason
from a report, a review or a failing test.

The tile was built from an empty build folder by `make signoff` on commit
711139b, and its whole sign-off run with `--record` on that database ends
SIGNOFF PASS with 27 checks passed (setup +3.5 ps at SS, hold +3.0 ps at
FF, data and clock slew met, routing and DRC clean), with the same figures
as the earlier run of commit d7a1714 (record sign-off method, section make
signoff from an empty build folder).
The tile's rows of `runs/signoff.csv` come from these two runs, the new
bench figure's row from the second.
A second build from an empty build folder, on a new machine and commit
1bc2f11, gave the tile's sign-off the same figures with 28 checks passed
(record sign-off method, section Second build from an empty build folder).

The top's final database was built by `make top-final` on commit fc4bf0b,
from the clock-tree database of that second build.
Its global route, with guard bands that close the slivers of gcells at the
tiles' edges (commit cd77194), left no overflow; the detailed route left 8
violations after 54 passes; and the routed ECO (74 hold buffers, 85 data
repeaters, a pass over its 10 last violations on wider guides, then
threshold-voltage swaps) left none (record sign-off method, sections Guard
bands at the tiles' edges and Routed ECO of the guarded route).
The top's sign-off checks were run on that database in two partial runs,
and no whole run has been made on it, so the top has no verdict on it
(record sign-off method, section The top's sign-off on the routed
database).
In those runs routing, LVS, equivalence, the gate-level bench, power
(218.5 mW on the workload), slack and data slew pass: setup is met by
+5.7 ps at SS and hold by +3.3 ps at FF.
The tiles are timed through views that carry their checks on `scan_en`,
and in the shift mode `scan_en` meets setup by 4.9 ns at SS and hold by
330.5 ps at FF at every tile.
The runs are open on clocks (101.8 ps slew at TT, one port register
88.2 ps from the mean at SS) and IR (2.85% on VDD and 3.83% on VSS against
2.0%).
DRC passes on the 385 of 1,922 windows that the deck judged, and levels
passes.
The function checks (lock, design, bench, coverage and mutants) were not
part of those runs; `.ci/run` runs them on the sources.
Flat timing on the final netlists and SPEF of both levels meets setup
(+3.5 ps) and misses hold at FF by 6.4 ps in func and 7.0 ps in shift on
three input paths, since it counts the tiles' registers in the mean clock
arrival from which the port budgets count, 11.5 ps earlier than the top's
sign-off does.
`make -k signoff-scripts` on the final databases fails on that flat timing
verdict, as it is meant to.
In the same run `make sim-final` passed all five runs on the final
netlists (four-state, BIST with a stuck bit in each of the ten macros,
three clearing runs, scan shift through the top's 36 chains and the tile's
four), `make measure-final` passed (16.35% of the top's 48,482 cells SLVT,
pair channels of 11.880 um), and `make latency` passed.
`make signoff` has not been run on a checkout with this database, and it
has not been seen to fail on a failing script after a full top build.
The top's rows of `runs/signoff.csv` still come from the whole run on the
earlier build's third routed ECO round (commit 7c5f7f2), which ended
SIGNOFF OPEN with 25 checks passed.
The table below gives the figures of the routed ECO of the guarded route
where they were measured, and those of earlier builds elsewhere, each with
its run.

The specification's limit on static IR drop is 3% per rail at 1.25 times
peak power.
Sign-off judges the drop at the power it measures with the sustained
workload, where the same limit is 2.4%, shared as 2.0% for the top and 0.4%
for the tile.
IR maps of both levels and rails at 1.25 times peak power are in `runs/`,
the top's drawn from the node voltages of its whole sign-off run on the
earlier build's third routed ECO round, the tile's from its final
database's.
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
| Committed matches, sustained | one per 8-cycle slot | `cycles_per_match` 8.000 at full uniform load: each of the 437 grant words due in the measured window carries the model's non-empty match; only 2 of them carry a new match (`new_matches_per_slot` 0.005), so a selector that stopped judging after the match settles would still read 8.000 | bench, workload run; record sign-off method |
| Arrival notice to the weight bus | 40 cycles | 6 to 37 cycles over 512 arrivals | `make latency` |
| Candidate to the grant port | 4 cycles | 4 cycles over 214 commits | `make latency` |
| Tile utilisation at RTL freeze | 58% | 58.3% with the scan netlist, 58.7% placed | floorplan check, tile placement |
| Channels between tiles | at most 12 um | 11.880 um pair channels, 4.302 to 4.350 um column gaps, measured on the final database | make measure-final on the routed ECO of the guarded route, commit fc4bf0b; record: sch_top routing over the tiles |
| SLVT share | at most 35% of cells | tile 8.4% placed, 12.1% final after the routed ECO's swaps; top 12.7% placed, 16.35% of 48,482 cells final after the routed ECO of the guarded route | tile placement; the tile's routed ECO log; make measure-final on the top's final database, commit fc4bf0b |
| Static IR drop, top's share | 2.0% at the workload's power (2.5% at 1.25 times peak power) | 2.85% VDD and 3.83% VSS at the workload's 218.5 mW, both at delay buffers of the global route's clock balance at the west edge; 3.56% and 4.79% at 1.25 times (open) | partial sign-off run on the routed ECO of the guarded route, commit fc4bf0b; record sign-off method |
| Static IR drop, tile's share | 0.4% at the workload's power (0.5% at 1.25 times) | 0.17% VDD and 0.18% VSS at 13.9 mW on the final database, 0.21% and 0.23% at 1.25 times | record: sch_tile final database, build from a clean checkout |
| Static IR drop, both levels | 3% at 1.25 times peak power | 3.77% VDD and 5.02% VSS, the top's worst drops scaled to 1.25 times plus the tile's at 1.25 times (open) | partial sign-off run on the routed ECO of the guarded route, commit fc4bf0b; record: sch_tile final database |
| Tile setup at SS, placed | WNS no worse than -50 ps | +24.7 ps; -57.4 ps after global-route repair | record: sch_tile from the clock tree to routing |
| Top setup at SS, placed | WNS no worse than -50 ps | -8.6 ps | record: sch_top placement at the slow corner |
| Top global route | no overflow | none from the clock-tree database of the build from an empty folder with guard bands at the tiles' edges (commit cd77194), setup -34.8 ps and hold +1.4 ps estimated; none without them (commit 2185e8d), -20.7 ps and -7.7 ps; 2 gcells on the flow of commit 711139b; none in trial M20, from which the delivered database was built | record: sign-off method, sections Guard bands at the tiles' edges and Extra iterations of the top's global route; record: sch_top routability |
| Tile timing, routed and extracted | sign-off slack | setup +3.5 ps at SS and hold +3.0 ps at FF, met, in both modes | tile's whole sign-off runs, commit d7a1714 and commit 711139b from an empty build folder; record sch_tile routed ECO, section Repeaters in a routed round |
| Tile clock and data slew | 60 ps clock, 320 ps data | both met | tile's whole sign-off runs, commit d7a1714 and commit 711139b from an empty build folder |
| Tile port register clock skew | 50 ps from the mean | met on the leaf-gated tree; 85.1 ps at SS in the last whole build | record: sch_tile clock tree, routed and signed off |
| Tile area at RTL freeze | 58% utilisation | 185.922 by 53.19 um, 9,889.19 um2 die, 66.3% with the final netlist | plan, RTL freeze; record: sch_tile final database |
| Top outline | notched rectangle | 610.2 by 305.1 um, 139,629.02 um2 die | plan, RTL freeze |
| Top routing and GDS | routed, no DRC | no router violation after the pass over the round's last violations, LVS pass; DRC clean on the 385 of 1,922 windows that the deck judged | partial sign-off runs on the routed ECO of the guarded route, commit fc4bf0b; record sign-off method |
| Top timing after the clock tree | hold met | setup -57.8 ps on 3 endpoints, hold +3.3 ps against its 15 ps margin after 17,127 hold buffers, placement parasitics | record: sch_top third build |
| Top clock latency at SS | no target; registers balanced to the tiles' flops | 532.5 to 550.2 ps for the middle 80% of registers on the tile's leaf-gated views, 664.9 to 683.3 ps on the last build's, with the trunk built from the floorplan; 10,928 to 11,399 hold buffers, and 6,126 to 6,385 with the chains ordered by clock leaf; 1,145 to 1,163 ps and 17,127 hold buffers before | record: sch_top clock trunk, trials B and E; record: sch_top routability, trials L2 and M |
| Top timing, routed and extracted | sign-off slack | setup +5.7 ps at SS; hold +3.9 ps at FF in func and +3.3 ps in shift; `scan_en` into the tiles +4.9 ns setup at SS and +330.5 ps hold at FF in shift | partial sign-off run on the routed ECO of the guarded route, commit fc4bf0b; record sign-off method |
| Top clocks | 60 ps clock slew, ports 50 ps from the mean | 101.8 ps clock slew at TT on 129 pins, one port register 88.2 ps from the mean at SS (open) | partial sign-off run on the routed ECO of the guarded route, commit fc4bf0b; record sign-off method |
| Top data slew | 320 ps | met, worst 0.314 ns at SS | partial sign-off run on the routed ECO of the guarded route, commit fc4bf0b; record sign-off method |
| Top power on the workload | none stated | 218.5 mW at full uniform load, the eight tiles counted at 13.14 mW each | partial sign-off run on the routed ECO of the guarded route, commit fc4bf0b; record sign-off method |
| Flat timing, both modes | sign-off slack | setup +3.5 ps at SS; hold -6.4 ps at FF in func and -7.0 ps in shift on 3 input paths from `arr_strobe` and `scan_in[35]`, on the final netlists and SPEF of both levels (open) | `make signoff-scripts` on the same databases, commit fc4bf0b; record sign-off method |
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
sign-off, runs `python3 -m pytest -q tests`, and measures the two fixed
latencies on the RTL with `make latency`.

| Command | Result |
|---|---|
| `make tile-place`, `make tile-cts`, `make tile-views` | tile through placement, clock tree, abstract views in `build/sch_tile/` |
| `make tile-check` | floorplan and scan check of the placed tile |
| `make tile-picture` | picture of the routed tile from its GDS, `build/sch_tile/final.png` |
| `make top-layout-picture` | picture of the routed top from its GDS, `build/sch_top/final.png` |
| `make top-synth`, `make top-floorplan`, `make top-place`, `make top-grt` | top through synthesis, floorplan, placement and trial global route in `build/sch_top/` |
| `make top-cts`, `make top-route`, `make top-final` | top clock tree, routing (which stops after the global route if it leaves any overflow), and final stage with the routed ECO (flow variant `eco`: hold buffers and repeaters with an incremental route, a pass over that route's last violations on wider guides, then threshold-voltage swaps) |
| `make top-ir` | grid-only IR analysis of the top |
| `make signoff` | the tile to GDS, then the top to GDS with `signoff run` on the tile and on the top's clock-tree database beside it, then `signoff run` on the top, then the project's own scripts on the final databases (`make signoff-scripts`: flat timing with its verdict, `sim-final`, `measure-final` and `latency`); it fails when any verdict fails or any of them cannot run; `make signoff-tile`, `make signoff-top`, `make signoff-top-early` run one sign-off |
| `make flat-timing`, `make flat-timing-verdict` | flat timing of the top with its tiles in OpenSTA, four sessions, and its verdict, which fails on any violating endpoint (`FLAT_TOP_NETLIST=`, `FLAT_TOP_SPEF=none` before the top is routed; `make top-cts-netlist` writes the clock-tree netlist) |
| `make sim-final`, `make measure-final` | own simulations and layout measurements on the final databases; the measurements judge the SLVT share of each level and the channels between the tiles |
| `make latency` | the two fixed latencies on the RTL (`tests/latency.py`) |
| `make handoff` | the hand-off views of both levels from their final databases (flow variant `eco` at both levels) in `build/handoff/sch_tile/` and `build/handoff/sch_top/`: GDS, LEF, the final netlist with scan, Liberty and SPEF at SS, TT and FF (`_slow`, `_typical`, `_fast`; the tile's Liberty serves both modes and the top's is written for each mode, `sch_top_func_slow.lib` and `sch_top_shift_slow.lib` for example; the kit has one set of extraction rules, so the three SPEF files are one extraction), the SDC of `func` and `shift`, and the grid definition (`_grid.json`); it first builds the tile and the top to GDS where they are not built |
| `make top-hold-report` | the hold buffers of the top's clock-tree database by region and by the class of pin that each chain of them ends at |
| `make top-pin-order`, `make top-check` | the top's pin table in `doc/pin_order.rst` from the floorplan database, and the check of the placed pins against it |
| `make sim-fourstate`, `make sim-bist`, `make sim-scan` | the project's own four-state, BIST and scan shift simulations (`NETLIST=...` for netlists) |
| `bash tests/run_bench.sh` | the bench's twelve runs in Verilator |
| `python3 model/cases.py` | regenerates the bench's cases in `tests/cases/` from the reference model |

`build/` may be a link to a folder elsewhere; every result is rebuilt from
committed files.
