import subprocess


def test_floorplan_check_rejects_damaged_tiles():
    result = subprocess.run(
        ["make", "--no-print-directory", "test-check-floorplan"],
        capture_output=True,
        text=True,
    )
    print(result.stdout[-6000:])
    print(result.stderr[-3000:])
    assert result.returncode == 0


def test_pin_order_check_rejects_moved_and_reordered_top_pins():
    result = subprocess.run(
        ["make", "--no-print-directory", "test-check-pins"],
        capture_output=True,
        text=True,
    )
    print(result.stdout[-6000:])
    print(result.stderr[-3000:])
    assert result.returncode == 0
