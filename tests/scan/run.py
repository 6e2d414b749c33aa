import argparse
import math
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "fourstate"))

from simulation import (MACRO_MODEL, TILE_RESULTS, TOP_RESULTS, WORK, SimulationError, cell_models, compile_bench,
                        flavour_aliases, modules_of, netlist_source, remove_images, run_bench, shown,
                        verdict)

BENCH = Path(__file__).resolve().parent / "scan_tb.sv"
RESULTS = {"tile": TILE_RESULTS, "top": TOP_RESULTS}
STAGES = ["6_final.v", "6_final.odb", "5_route.odb", "4_cts.odb", "3_place.v", "3_place.odb", "3_3_place_gp.odb"]
CHAINS = {"sch_tile": 4, "sch_top": 36}
TILES = 8
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"


def cell_counts(netlist, top, leaves=()):
    # Cells are counted through the hierarchy, so that a module instantiated
    # twice counts twice. Escaped names lose their backslash.
    modules = {}
    text = Path(netlist).read_text()
    for match in re.finditer(rf"^\s*module\s+({IDENTIFIER})(.*?)^\s*endmodule", text, re.M | re.S):
        name, body = match.groups()
        masters = re.findall(rf"^\s*({IDENTIFIER})\s+{IDENTIFIER}\s*\(", body, re.M)
        modules[name.lstrip("\\")] = Counter(master.lstrip("\\") for master in masters)
    if top not in modules:
        raise SimulationError(f"{netlist} holds no module {top}")

    def expand(name, path):
        if name in path:
            raise SimulationError(f"{netlist} instantiates {name} inside itself")
        counts = Counter()
        for master, count in modules[name].items():
            if master in modules and master not in leaves:
                for cell, inner in expand(master, path + (name,)).items():
                    counts[cell] += count * inner
            else:
                counts[master] += count
        return counts

    return expand(top, ())


def flop_counts(counts):
    scan = sum(count for cell, count in counts.items() if re.fullmatch(r"SDF[HL]x\w+", cell))
    plain = sum(count for cell, count in counts.items() if re.fullmatch(r"(?:DFF|DHL|DLL)\w*_ASAP7_75t_\w+", cell))
    return scan, plain


def resolve(argument):
    # The chains are stitched after global placement, so a level's name takes
    # its latest stage from placement on.
    if argument not in RESULTS:
        return argument
    for name in STAGES:
        if (RESULTS[argument] / name).is_file():
            return str(RESULTS[argument] / name)
    raise SimulationError(f"no placed or final database or netlist of the {argument} in {RESULTS[argument]}")


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation through every chain of a netlist")
    parser.add_argument("--netlist", default="tile",
                        help="placed or final netlist (.v, or .odb to be written out) of sch_tile or sch_top, "
                             "or 'tile' or 'top' for the latest of that level")
    parser.add_argument("--tile-netlist", default="tile", help="sch_tile netlist (.v or .odb) under a sch_top netlist")
    parser.add_argument("--bound", type=int, help="longest chain looked for; default twice the mean length")
    parser.add_argument("--work", default=str(WORK), help="build folder of the run")
    parser.add_argument("--timeout", type=int, default=3600, help="time limit of the simulation in seconds")
    args = parser.parse_args()
    work = Path(args.work) / "scan"
    work.mkdir(parents=True, exist_ok=True)

    try:
        netlist = netlist_source(resolve(args.netlist), "design", work)
        modules = modules_of(netlist)
        level = "sch_top" if "sch_top" in modules else "sch_tile" if "sch_tile" in modules else None
        if level is None:
            raise SimulationError(f"{netlist} holds neither sch_top nor sch_tile")
        netlists = [netlist]
        counts = cell_counts(netlist, level, leaves={"sch_tile"})
        scan, plain = flop_counts(counts)
        defines = []
        if level == "sch_top":
            tile = netlist_source(resolve(args.tile_netlist), "sch_tile", work)
            if "sch_tile" not in modules_of(tile):
                raise SimulationError(f"{tile} holds no sch_tile")
            tiles = counts["sch_tile"]
            if tiles != TILES:
                raise SimulationError(f"{netlist} places {tiles} tiles, not {TILES}")
            tile_scan, tile_plain = flop_counts(cell_counts(tile, "sch_tile"))
            scan += tiles * tile_scan
            plain += tiles * tile_plain
            netlists.append(tile)
            defines.append("SCAN_TOP")
        chains = CHAINS[level]
        if scan == 0:
            raise SimulationError(f"{netlist} has no scan flops")
        bound = args.bound or 2 * math.ceil(scan / chains) + 64
        print(f"{level}: {' and '.join(str(shown(name)) for name in netlists)}")
        print(f"{scan} scan flops, {plain} other flops, {chains} chains, looked for up to {bound} flops each")

        models = cell_models()
        aliases, _ = flavour_aliases(netlists, models, work / "flavours.v")
        sources = [BENCH, MACRO_MODEL, aliases] + netlists + models
        image = compile_bench("scan_tb", sources, work / f"{level}.vvp", work / f"{level}_compile.log", defines)
        lines = run_bench(image, [f"+bound={bound}"], work / f"{level}.log", args.timeout)
    except SimulationError as error:
        print(f"SCAN FAIL: {error}")
        return 1
    finally:
        remove_images(work)

    for line in lines[1:]:
        if line.startswith("chain "):
            print(line)
    result = verdict(lines, "SCAN")
    if result is None:
        print(f"SCAN FAIL: the simulation ended without a verdict (see {work / (level + '.log')})")
        return 1
    if result.startswith("SCAN PASS"):
        lengths = [int(found) for found in re.findall(r"^chain \d+: (\d+) flops, (?:not )?inverting$",
                                                         "\n".join(lines), re.M)]
        if len(lengths) != chains or sum(lengths) != scan or plain != 0:
            print(f"SCAN FAIL: {len(lengths)} chains hold {sum(lengths)} of {scan} scan flops, "
                  f"{plain} flops are not scan flops")
            return 1
        print(f"SCAN PASS: {level}, {chains} chains of {min(lengths)} to {max(lengths)} flops, "
              f"{sum(lengths)} scan flops in all, pattern intact on every chain")
        return 0
    print(result)
    return 1


if __name__ == "__main__":
    sys.exit(main())
