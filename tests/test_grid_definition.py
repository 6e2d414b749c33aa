import json
import os
import re
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
WORK = ROOT / "build" / "work" / "grid_definition"


def placed_tile():
    result = subprocess.run(["make", "-s", "--no-print-directory", "tile-gpl-path"],
                            capture_output=True, text=True, cwd=ROOT)
    database = ROOT / result.stdout.strip()
    assert database.is_file(), f"no placed tile at {database}; make tile-gpl builds it"
    return database


def write_grid(database, name):
    WORK.mkdir(parents=True, exist_ok=True)
    output = WORK / f"{name}.json"
    output.unlink(missing_ok=True)
    environment = dict(os.environ, GRID_DB=str(database), GRID_FILE=str(output))
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit",
                             "flow/handoff/grid_definition.tcl"],
                            capture_output=True, text=True, cwd=ROOT, env=environment, timeout=600)
    print(result.stdout[-3000:])
    print(result.stderr[-2000:])
    return result, output


def tile_setting(name):
    text = (ROOT / "flow" / "sch_tile" / "config.mk").read_text()
    found = re.search(rf"^export {name} = (\S+)$", text, re.MULTILINE)
    assert found, f"{name} is not set in the tile's configuration"
    return found.group(1)


def test_tile_grid_follows_its_settings():
    result, output = write_grid(placed_tile(), "placed")
    assert result.returncode == 0
    grid = json.loads(output.read_text())
    assert {supply["net"] for supply in grid["supplies"]} == {"VDD", "VSS"}

    # every strap of a net lies at the set pitch from the next, with no gap
    straps = {(strap["layer"], strap["width"]): strap for strap in grid["straps"]}
    for layer in ("M5", "M6"):
        width = float(tile_setting(f"TILE_{layer}_STRAP_WIDTH"))
        pitch = float(tile_setting(f"TILE_{layer}_STRAP_PITCH"))
        assert (layer, width) in straps, f"no {layer} straps {width} um wide"
        for net in straps[(layer, width)]["nets"]:
            assert net["pitches"] == [[pitch, net["count"] - 1]], f"{layer} {net['net']}: {net['pitches']}"

    pin_layer = tile_setting("SUPPLY_PIN_LAYER")
    for pins in grid["pins"]:
        assert pins["layers"] == [pin_layer]
        assert pins["count"] == straps[(pin_layer, float(tile_setting(f"TILE_{pin_layer}_STRAP_WIDTH")))]["nets"][0]["count"]


def test_grid_definition_refuses_a_database_without_grid():
    floorplan = placed_tile().parent / "2_1_floorplan.odb"
    assert floorplan.is_file(), f"no floorplan database at {floorplan}"
    result, output = write_grid(floorplan, "no_grid")
    assert result.returncode != 0
    assert re.search(r"grid: .* has no (power or ground net|supply straps)", result.stdout + result.stderr)
    assert not output.exists()
