import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "flow" / "sch_top" / "overflow.py"

HEADER = """[INFO GRT-0096] Final congestion report:
Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
---------------------------------------------------------------------------------------
M1                   0             0            0.00%             0 /  0 /  0
"""


def table(m2, m6, total):
    return (
        HEADER
        + f"M2             1594377        462813           29.03%             4 /  1 / {m2}\n"
        + f"M6             1099610        261611           23.79%             3 /  0 / {m6}\n"
        + "---------------------------------------------------------------------------------------\n"
        + f"Total         10377034       2111256           20.35%            13 / 10 / {total}\n"
    )


def run(tmp_path, text):
    log = tmp_path / "5_1_grt.log"
    log.write_text(text)
    return subprocess.run([sys.executable, str(SCRIPT), str(log)], capture_output=True, text=True)


def test_no_overflow_passes(tmp_path):
    result = run(tmp_path, table(257, 889, 1146) + "[INFO GRT-0009] rerouting 1218 nets.\n" + table(0, 0, 0))
    assert result.returncode == 0, result.stderr
    assert result.stdout.strip() == "overflow: none"


def test_overflow_in_last_table_fails(tmp_path):
    result = run(tmp_path, table(0, 0, 0) + table(257, 889, 1146))
    assert result.returncode == 1
    assert "1146 gcells (M2 257, M6 889)" in result.stderr


def test_missing_table_fails(tmp_path):
    result = run(tmp_path, "[INFO GRT-0018] Total wirelength: 1326408 um\n")
    assert result.returncode == 1
    assert "no complete congestion table" in result.stderr


def test_cut_table_fails(tmp_path):
    result = run(tmp_path, HEADER)
    assert result.returncode == 1


def test_total_that_does_not_add_up_fails(tmp_path):
    result = run(tmp_path, table(0, 0, 5))
    assert result.returncode == 1
    assert "add up" in result.stderr
