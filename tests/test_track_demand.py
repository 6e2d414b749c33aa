import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "flow" / "sch_top" / "track_demand.py"


def run(tmp_path, text):
    guide = tmp_path / "route.guide"
    guide.write_text(text)
    return subprocess.run([sys.executable, str(SCRIPT), str(guide)], capture_output=True, text=True)


def test_counts_each_net_once(tmp_path):
    text = (
        "over_tile\n(\n50000 30000 50570 90000 M7\n50000 40000 50570 80000 M7\n)\n"
        "along_trunk\n(\n40000 1000 210000 1570 M4\n)\n"
        "over_tile_on_m6\n(\n50000 30000 50570 90000 M6\n)\n"
    )
    result = run(tmp_path, text)
    assert result.returncode == 0, result.stderr
    lines = result.stdout.splitlines()
    assert lines[lines.index("   * - u_tile0") + 1] == "     - 1"
    assert lines[lines.index("   * - u_tile1") + 1] == "     - 0"
    for cut in ("50", "100", "200"):
        assert lines[lines.index(f"   * - {cut}") + 1] == "     - 1"
    assert lines[lines.index("   * - 225") + 1] == "     - 0"


def test_unread_line_fails(tmp_path):
    result = run(tmp_path, "net\n(\n1 2 3\n)\n")
    assert result.returncode != 0
    assert "unread line" in result.stderr


def test_empty_guide_fails(tmp_path):
    result = run(tmp_path, "")
    assert result.returncode != 0
