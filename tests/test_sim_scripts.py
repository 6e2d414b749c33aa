import os
import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
SCRATCH = Path(os.environ.get("SIM_SCRATCH", ROOT / "build" / "work" / "simscripts" / "tests"))
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LEF = FLOW_HOME / "platforms" / "asap7" / "lef"

TILE_PORTS = """\
  input clk;
  input rst_n;
  input scan_en;
  input [3:0] scan_in;
  output [3:0] scan_out;
  input wb_valid;
  input [4:0] wb_row;
  input [319:0] wb_weight;
  input eng_start;
  input seed_valid;
  input [63:0] seed_data;
  output cand_valid;
  output [207:0] cand_data;
"""

TILE_HEADER = ("module sch_tile (clk, rst_n, scan_en, scan_in, scan_out, wb_valid, wb_row, wb_weight, eng_start, "
               "seed_valid, seed_data, cand_valid, cand_data);\n")


def run(script, name, *arguments, timeout=1200):
    work = SCRATCH / name
    work.mkdir(parents=True, exist_ok=True)
    result = subprocess.run([sys.executable, str(ROOT / "tests" / script), *arguments, "--work", str(work)],
                            capture_output=True, text=True, cwd=ROOT, timeout=timeout)
    print(result.stdout[-4000:])
    print(result.stderr[-2000:])
    return result


def scratch_copy(source, name, old, new):
    text = (ROOT / source).read_text()
    assert text.count(old) == 1, f"{source} no longer holds the line that the scratch edit changes"
    out = SCRATCH / name / Path(source).name
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text.replace(old, new))
    return out


def last_line(result, word):
    lines = [line for line in result.stdout.splitlines() if line.startswith(word)]
    assert lines, f"no {word} line"
    return lines[-1]


# four-state

def test_fourstate_rtl_passes():
    result = run("fourstate/run.py", "fourstate_rtl")
    assert result.returncode == 0
    assert last_line(result, "FOURSTATE").startswith("FOURSTATE PASS: rtl")


def test_fourstate_fails_on_response_queue_without_head_reset():
    cfg = scratch_copy("rtl/top/cfg.sv", "fourstate_no_reset", "      head <= 2'd0;\n", "")
    result = run("fourstate/run.py", "fourstate_no_reset", "--replace", str(cfg))
    assert result.returncode == 1
    line = last_line(result, "FOURSTATE")
    unknown = re.search(r"FOURSTATE FAIL: rtl, (\d+) of \d+ cycles unknown", line)
    assert unknown and int(unknown.group(1)) > 0


def small_top(name, reset):
    # A gate netlist of sch_top's ports whose grant strobe is one toggling
    # register, cleared in reset only when asked.
    data = "TIELOx1_ASAP7_75t_L tie (.L(zero));\n  assign gnt_flag = zero;\n  assign gnt_data = {192{zero}};\n"
    scan = "  assign scan_out = {36{zero}};\n"
    toggle = "AND2x2_ASAP7_75t_SL clear (.Y(next), .A(rst_n), .B(state_n));\n" if reset else \
        "BUFx2_ASAP7_75t_L hold (.Y(next), .A(state_n));\n"
    text = (
        "module sch_top (clk, scan_clk, rst_n, test_mode, scan_en, scan_in, scan_out, arr_strobe, arr_flag, "
        "arr_data, gnt_strobe, gnt_flag, gnt_data);\n"
        "  input clk;\n  input scan_clk;\n  input rst_n;\n  input test_mode;\n  input scan_en;\n"
        "  input [35:0] scan_in;\n  output [35:0] scan_out;\n  input arr_strobe;\n  input arr_flag;\n"
        "  input [191:0] arr_data;\n  output gnt_strobe;\n  output gnt_flag;\n  output [191:0] gnt_data;\n"
        "  wire zero;\n  wire next;\n  wire state_n;\n"
        f"  {data}{scan}  {toggle}"
        "  DFFHQNx1_ASAP7_75t_L state (.CLK(clk), .D(next), .QN(state_n));\n"
        "  INVx1_ASAP7_75t_SL drive (.Y(gnt_strobe), .A(state_n));\n"
        "endmodule\n")
    out = SCRATCH / name / "sch_top.v"
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text)
    tile = SCRATCH / name / "sch_tile.v"
    tile.write_text(TILE_HEADER + TILE_PORTS + "endmodule\n")
    return out, tile


@pytest.mark.parametrize("reset", [True, False])
def test_fourstate_netlist_counts_unknown_cycles(reset):
    name = f"fourstate_small_{'reset' if reset else 'no_reset'}"
    top, tile = small_top(name, reset)
    result = run("fourstate/run.py", name, "--netlist", str(top), "--tile-netlist", str(tile))
    assert result.returncode == 1
    line = last_line(result, "FOURSTATE")
    unknown = re.search(r"FOURSTATE FAIL: netlist, (\d+) of (\d+) cycles unknown", line)
    assert unknown
    if reset:
        assert int(unknown.group(1)) == 0
    else:
        assert int(unknown.group(1)) == int(unknown.group(2))


# BIST

def test_bist_passes_clean_and_reports_the_stuck_cell():
    result = run("bist/run.py", "bist_default")
    assert result.returncode == 0
    passed = [line for line in result.stdout.splitlines() if line.startswith("BIST PASS")]
    assert len(passed) == 2
    assert "failed macro 6 address 21" in passed[1]


@pytest.mark.parametrize("arguments", [["--inject", "6:21:13:1", "--expect", "pass"], ["--expect", "failed"]])
def test_bist_fails_on_the_wrong_expectation(arguments):
    result = run("bist/run.py", "bist_expectation", *arguments)
    assert result.returncode == 1
    assert last_line(result, "BIST").startswith("BIST FAIL")


def test_bist_fails_when_done_never_rises():
    mbist = scratch_copy("rtl/top/mbist.sv", "bist_no_done", "        done <= 1'b1;\n", "        done <= 1'b0;\n")
    result = run("bist/run.py", "bist_no_done", "--replace", str(mbist), "--expect", "pass")
    assert result.returncode == 1
    assert "STATUS never read done" in result.stdout
    assert last_line(result, "BIST").startswith("BIST FAIL")


def test_bist_fails_on_a_wrong_failing_address():
    mbist = scratch_copy("rtl/top/mbist.sv", "bist_wrong_address", "      fail_address <= mismatch_address;\n",
                         "      fail_address <= mismatch_address + 5'd1;\n")
    result = run("bist/run.py", "bist_wrong_address", "--replace", str(mbist), "--inject", "6:21:13:1")
    assert result.returncode == 1
    assert last_line(result, "BIST").startswith("BIST FAIL")


def test_bist_every_macro_passes():
    result = run("bist/run.py", "bist_every_macro", "--every-macro")
    assert result.returncode == 0
    passed = [line for line in result.stdout.splitlines() if line.startswith("BIST PASS")]
    assert len(passed) == 11
    for macro in range(10):
        assert any(f"failed macro {macro} address" in line for line in passed)


def test_bist_every_macro_fails_when_macro_9_is_not_compared():
    mbist = scratch_copy("rtl/top/mbist.sv", "bist_nine_macros", "      for (int m = 0; m < 10; m++)\n",
                         "      for (int m = 0; m < 9; m++)\n")
    result = run("bist/run.py", "bist_nine_macros", "--replace", str(mbist), "--every-macro")
    assert result.returncode == 1
    failed = [line for line in result.stdout.splitlines() if line.startswith("BIST FAIL")]
    assert len(failed) == 1 and "macro 9 address 0 bit 40 stuck at 1" in failed[0]


# clearing pass after a failed test

def test_committed_stuck_model_is_current():
    out = SCRATCH / "stuck_model" / "fakeregfile_32x46_stuck.v"
    result = run("bist/run.py", "stuck_model", "--write-model", str(out))
    assert result.returncode == 0
    assert out.read_text() == (ROOT / "tests" / "bist" / "fakeregfile_32x46_stuck.v").read_text()


def test_clearing_passes():
    result = run("bist/run.py", "clearing", "--clearing")
    assert result.returncode == 0
    passed = [line for line in result.stdout.splitlines() if line.startswith("BIST PASS (clearing pass")]
    assert len(passed) == 3
    assert "the first grant in cycle 420, STATUS failed macro 6 address 21" in passed[0]


def test_clearing_fails_when_the_pass_reads_the_macros():
    mbist = scratch_copy("rtl/top/mbist.sv", "clearing_reads", "        bist_clear <= 1'b1;\n",
                         "        bist_clear <= 1'b0;\n")
    result = run("bist/run.py", "clearing_reads", "--replace", str(mbist), "--clearing")
    assert result.returncode == 1
    assert "cycle 388: grant word 000000000000000035000000000000000000000000000000 before the first read of row 21" \
        in result.stdout
    assert len([line for line in result.stdout.splitlines() if line.startswith("BIST FAIL (clearing pass")]) == 3


# scan shift

STAGE = """module \\stage$sch_tile (clk, scan_en, data, scan_in, scan_out);
  input clk;
  input scan_en;
  input data;
  input scan_in;
  output scan_out;
  wire middle;
  SDFHx1_ASAP7_75t_L first (.CLK(clk), .D(data), .SE(scan_en), .SI(scan_in), .QN(middle));
  SDFHx1_ASAP7_75t_SL second (.CLK(clk), .D(data), .SE(scan_en), .SI(middle), .QN(scan_out));
endmodule
"""


def small_tile(name, damage=None, hierarchical=False):
    # Four chains of 3 to 6 scan flops; chain 1 has an inverter and chain 2 a
    # buffer between two of its flops. In the hierarchical netlist, four flops
    # of chain 3 are in two instances of one module.
    lengths = [3, 4, 5, 6]
    cells = []
    outputs = []
    for chain, length in enumerate(lengths):
        previous = f"scan_in[{chain}]"
        for k in range(length):
            net = f"chain{chain}_{k}"
            source = previous
            if hierarchical and chain == 3 and k in (3, 5):
                continue
            if hierarchical and chain == 3 and k in (2, 4):
                net = f"chain3_{k + 1}"
                cells.append(f"  \\stage$sch_tile  stage{k} (.clk(clk), .scan_en(scan_en), .data(wb_valid), "
                             f".scan_in({source}), .scan_out({net}));")
                previous = net
                continue
            if (chain, k) == (1, 2):
                cells.append(f"  INVx1_ASAP7_75t_SL invert (.Y(chain1_inverted), .A({previous}));")
                source = "chain1_inverted"
            if (chain, k) == (2, 3):
                cells.append(f"  BUFx2_ASAP7_75t_L buffer (.Y(chain2_buffered), .A({previous}));")
                source = "chain2_buffered"
            if damage == "broken" and (chain, k) == (2, 1):
                source = "open"
            cells.append(f"  SDFHx1_ASAP7_75t_L flop{chain}_{k} (.CLK(clk), .D(wb_valid), .SE(scan_en), "
                         f".SI({source}), .QN({net}));")
            previous = net
        outputs.append(previous)
    if damage == "crossed":
        outputs[1], outputs[2] = outputs[2], outputs[1]
    wires = [f"  wire chain{c}_{k};" for c, length in enumerate(lengths) for k in range(length)]
    wires += ["  wire chain1_inverted;", "  wire chain2_buffered;", "  wire open;", "  wire zero;"]
    body = "\n".join(wires + cells) + "\n"
    body += "".join(f"  assign scan_out[{c}] = {net};\n" for c, net in enumerate(outputs))
    body += "  TIELOx1_ASAP7_75t_L tie (.L(zero));\n  assign cand_valid = zero;\n"
    # the netlist reader of the database test takes no replication
    body += f"  assign cand_data = {{{', '.join(['zero'] * 208)}}};\n"
    out = SCRATCH / name / "sch_tile.v"
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text((STAGE if hierarchical else "") + TILE_HEADER + TILE_PORTS + body + "endmodule\n")
    return out


def test_scan_passes_small_tile():
    tile = small_tile("scan_small")
    result = run("scan/run.py", "scan_small", "--netlist", str(tile))
    assert result.returncode == 0
    for chain, (length, kind) in enumerate([(3, "inverting"), (4, "inverting"), (5, "inverting"),
                                            (6, "not inverting")]):
        assert f"chain {chain}: {length} flops, {kind}" in result.stdout
    assert last_line(result, "SCAN").startswith("SCAN PASS: sch_tile, 4 chains of 3 to 6 flops, 18 scan flops")


def test_scan_counts_flops_through_the_hierarchy():
    tile = small_tile("scan_hierarchy", hierarchical=True)
    result = run("scan/run.py", "scan_hierarchy", "--netlist", str(tile))
    assert result.returncode == 0
    assert "chain 3: 6 flops, not inverting" in result.stdout
    assert last_line(result, "SCAN").startswith("SCAN PASS: sch_tile, 4 chains of 3 to 6 flops, 18 scan flops")


def database(name, body):
    # A small database from the kit's abstracts, built by an OpenROAD script
    # whose body makes the block.
    out = SCRATCH / name / f"{name}.odb"
    out.parent.mkdir(parents=True, exist_ok=True)
    out.unlink(missing_ok=True)
    script = out.with_suffix(".tcl")
    script.write_text(f"""set lef {LEF}
read_lef $lef/asap7_tech_1x_201209.lef
foreach flavour {{R L SL}} {{
  read_lef $lef/asap7sc7p5t_28_${{flavour}}_1x_220121a.lef
}}
set db [ord::get_db]
{body}
write_db {out}
""")
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)], capture_output=True,
                            text=True, timeout=300)
    assert result.returncode == 0 and out.is_file(), result.stdout[-2000:] + result.stderr[-2000:]
    return out


PHYSICAL_CELLS = """foreach {master count} {TAPCELL_ASAP7_75t_L 2 FILLERxp5_ASAP7_75t_L 3 DECAPx1_ASAP7_75t_SL 1} {
  for {set k 0} {$k < $count} {incr k} {
    odb::dbInst_create [ord::get_db_block] [$db findMaster $master] physical_${master}_$k
  }
}"""


def test_scan_passes_on_a_database_with_fill_decap_and_taps():
    tile = small_tile("scan_database")
    odb = database("scan_database", f"read_verilog {tile}\nlink_design sch_tile\n{PHYSICAL_CELLS}")
    result = run("scan/run.py", "scan_database", "--netlist", str(odb))
    assert result.returncode == 0
    assert last_line(result, "SCAN").startswith("SCAN PASS: sch_tile, 4 chains of 3 to 6 flops, 18 scan flops")
    written = (SCRATCH / "scan_database" / "scan" / "design_scan_database.v").read_text()
    assert "SDFHx1_ASAP7_75t_L" in written
    assert not re.search(r"TAPCELL|FILLER|DECAP", written)


@pytest.mark.parametrize("damage", ["broken", "crossed"])
def test_scan_fails_on_damaged_chains(damage):
    tile = small_tile(f"scan_{damage}", damage)
    result = run("scan/run.py", f"scan_{damage}", "--netlist", str(tile))
    assert result.returncode == 1
    assert last_line(result, "SCAN").startswith("SCAN FAIL")


@pytest.mark.parametrize("script, word", [("fourstate/run.py", "FOURSTATE"), ("bist/run.py", "BIST"),
                                          ("scan/run.py", "SCAN")])
def test_missing_netlist_fails(script, word):
    missing = str(SCRATCH / "missing" / "no_such_netlist.v")
    result = run(script, "missing", "--netlist", missing, "--tile-netlist", missing)
    assert result.returncode == 1
    assert last_line(result, word).startswith(f"{word} FAIL: missing")


# layout measurements

def measure(odb, name, slvt_limit=35, channel_limit=12):
    out = SCRATCH / name / "measure"
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(ROOT / "flow" / "measure.tcl")],
                            capture_output=True, text=True, cwd=ROOT, timeout=300,
                            env=dict(os.environ, MEASURE_DB=str(odb), MEASURE_DIR=str(out),
                                     MEASURE_SLVT_LIMIT=str(slvt_limit), MEASURE_CHANNEL_LIMIT=str(channel_limit)))
    print(result.stdout[-4000:])
    print(result.stderr[-2000:])
    return result, out


def figure(table, name):
    found = re.search(rf"^{re.escape(name)}\s+(\S+)$", table, re.M)
    assert found, f"no row {name}"
    return found.group(1)


# A 20 x 10 um tile with a core of 18 x 8 um holds two LVT inverters, an SLVT
# inverter and an LVT scan flop (0.49572 um2), two taps, three fillers and a
# decap.
SMALL_TILE_BLOCK = """set block [odb::dbBlock_create [odb::dbChip_create $db [$db getTech]] sch_tile]
$block setDieArea [odb::new_Rect 0 0 20000 10000]
$block setCoreArea [odb::new_Rect 1000 1000 19000 9000]
foreach {master name} {INVx1_ASAP7_75t_L first INVx1_ASAP7_75t_L second INVx1_ASAP7_75t_SL third
                       SDFHx1_ASAP7_75t_L flop} {
  odb::dbInst_create $block [$db findMaster $master] $name
}
"""


def test_measure_tile():
    odb = database("measure_tile", SMALL_TILE_BLOCK + PHYSICAL_CELLS)
    result, out = measure(odb, "measure_tile")
    assert result.returncode == 0
    table = (out / "sch_tile.txt").read_text()
    assert re.search(r"^outline \(um\)\s+20\.000 x 10\.000$", table, re.M)
    assert figure(table, "die area (um2)") == "200.00"
    assert figure(table, "core area (um2)") == "144.00"
    assert figure(table, "standard cells") == "4"
    assert figure(table, "utilisation (%)") == f"{100 * 0.49572 / 144:.2f}"
    assert figure(table, "SLVT share of cells (%)") == "25.00"
    assert figure(table, "SLVT share of area (%)") == f"{100 * 0.04374 / 0.49572:.2f}"
    assert re.search(r"^tap\s+2\s+0\.06$", table, re.M)
    assert re.search(r"^fill\s+3\s+0\.04$", table, re.M)
    assert re.search(r"^decap\s+1\s+0\.06$", table, re.M)
    assert table.rstrip().endswith("MEASURE PASS")


# A 70 x 30 um top without its north-east quarter holds eight 20 x 5 um tiles
# in three pair columns 2 um apart, with 3 um pair channels and the
# north-west pair 1.5 um above the south one.
def small_top_block(unplaced=()):
    tiles = {0: (1, 1), 1: (1, 9), 2: (23, 1), 3: (23, 9), 4: (45, 1), 5: (45, 9), 6: (1, 15.5), 7: (1, 23.5)}
    lines = ["set block [odb::dbBlock_create [odb::dbChip_create $db [$db getTech]] sch_top]",
             "set points [odb::new_Points]",
             "foreach {x y} {0 0 70000 0 70000 15000 35000 15000 35000 30000 0 30000} {",
             "  odb::Points_push $points [odb::new_Point $x $y]",
             "}",
             "$block setDieArea [odb::new_Polygon $points]",
             "$block setCoreArea [odb::new_Rect 500 500 69500 14500]",
             "set master [odb::dbMaster_create [odb::dbLib_create $db tiles [$db getTech]] sch_tile]",
             "$master setType BLOCK",
             "$master setWidth 20000",
             "$master setHeight 5000",
             "$master setFrozen",
             "odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_SL] fast",
             "odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_L] slow"]
    for index, (x, y) in tiles.items():
        lines.append(f"set tile [odb::dbInst_create $block $master u_tile{index}]")
        if index not in unplaced:
            lines.append(f"$tile setLocation {round(x * 1000)} {round(y * 1000)}")
            lines.append("$tile setPlacementStatus FIRM")
    return "\n".join(lines) + "\n"


def test_measure_top():
    odb = database("measure_top", small_top_block())
    result, out = measure(odb, "measure_top", slvt_limit=50)
    assert result.returncode == 0
    table = (out / "sch_top.txt").read_text()
    assert figure(table, "die area (um2)") == "1575.00"
    assert figure(table, "SLVT share of cells (%)") == "50.00"
    gaps = re.findall(r"^(pair channel|column gap|row gap)\s+(\S+)\s+(\S+)$", table, re.M)
    assert sorted(gaps) == sorted(
        [("pair channel", f"u_tile{2 * k}/u_tile{2 * k + 1}", "3.000") for k in range(4)]
        + [("column gap", between, "2.000") for between in
           ["u_tile0/u_tile2", "u_tile1/u_tile3", "u_tile2/u_tile4", "u_tile3/u_tile5"]]
        + [("row gap", "u_tile1/u_tile6", "1.500")])
    assert table.rstrip().endswith("MEASURE PASS")


def test_measure_fails_over_the_slvt_share():
    odb = database("measure_slvt", small_top_block())
    result, out = measure(odb, "measure_slvt")
    assert result.returncode != 0
    table = (out / "sch_top.txt").read_text()
    assert "missed: SLVT share 50.00% of cells over 35%" in table
    assert table.rstrip().endswith("MEASURE FAIL")


def test_measure_fails_on_a_wide_channel():
    odb = database("measure_channel", small_top_block())
    result, out = measure(odb, "measure_channel", slvt_limit=50, channel_limit=2.5)
    assert result.returncode != 0
    table = (out / "sch_top.txt").read_text()
    misses = re.findall(r"^missed: pair channel (\S+) 3\.000 um over 2\.5 um$", table, re.M)
    assert sorted(misses) == [f"u_tile{2 * k}/u_tile{2 * k + 1}" for k in range(4)]
    assert "column gap" not in "".join(line for line in table.splitlines() if line.startswith("missed"))
    assert table.rstrip().endswith("MEASURE FAIL")


def test_measure_fails_on_an_unplaced_tile():
    odb = database("measure_unplaced", small_top_block(unplaced=(7,)))
    result, out = measure(odb, "measure_unplaced")
    assert result.returncode != 0
    assert "u_tile7 is not placed" in result.stdout + result.stderr
    assert not (out / "sch_top.txt").exists()


def test_measure_fails_on_a_cell_without_flavour():
    odb = database("measure_flavour", SMALL_TILE_BLOCK + """set odd [odb::dbMaster_create [odb::dbLib_create $db odd [$db getTech]] odd_inverter]
$odd setType CORE
$odd setWidth 162
$odd setHeight 270
$odd setFrozen
odb::dbInst_create $block $odd odd
""")
    result, out = measure(odb, "measure_flavour")
    assert result.returncode != 0
    assert "has no ASAP7 threshold flavour" in result.stdout + result.stderr
    assert not (out / "sch_tile.txt").exists()


# make targets on the final results

@pytest.mark.parametrize("target, message", [("sim-final", "sim-final: missing database"),
                                             ("measure-final", "measure: no database")])
def test_final_targets_fail_on_a_missing_database(target, message):
    work = SCRATCH / "final_missing"
    missing = work / "no_such" / "6_final.odb"
    result = subprocess.run(["make", "--no-print-directory", target, f"FINAL_TOP_DB={missing}",
                             f"FINAL_TILE_DB={missing}", f"SIM_FINAL={work / 'sim'}", f"MEASURE={work / 'measure'}"],
                            capture_output=True, text=True, cwd=ROOT, timeout=300)
    print(result.stdout[-2000:])
    print(result.stderr[-2000:])
    assert result.returncode != 0
    assert message in result.stdout + result.stderr


def test_sim_final_records_every_run():
    # Only the tile's scan run can pass on the small netlists, and the target
    # still makes the other four runs and fails.
    top, _ = small_top("final_small", reset=True)
    tile = small_tile("final_small")
    work = SCRATCH / "final_small" / "sim"
    result = subprocess.run(["make", "--no-print-directory", "sim-final", f"FINAL_TOP_DB={top}",
                             f"FINAL_TILE_DB={tile}", f"SIM_FINAL={work}"],
                            capture_output=True, text=True, cwd=ROOT, timeout=1200)
    print(result.stdout[-4000:])
    print(result.stderr[-2000:])
    assert result.returncode != 0
    verdicts = (work / "verdicts.txt").read_text()
    for name in ("fourstate", "bist", "clearing", "scan_top"):
        assert f"{name}: exit 1" in verdicts
        assert (work / f"{name}.log").is_file()
    assert "scan_tile: exit 0" in verdicts
    assert "scan_tile: SCAN PASS: sch_tile, 4 chains of 3 to 6 flops" in verdicts
    assert "sim-final: 1 of 5 runs passed" in verdicts
