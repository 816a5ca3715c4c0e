import os
import subprocess
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BUILD = os.environ.get("BUILD", os.path.join(ROOT, "build"))
LEVEL = os.environ.get("LEVEL", "tps_bank")
FAULTS = {
    "macro": "FAIL u_",
    "scan": "FAIL every scan flop on a chain",
    "pin": "FAIL pins on their edges and layers",
}


def run_check(floorplan, placed):
    return subprocess.run(["openroad", "-python", "-exit", "scripts/check_floorplan.py", LEVEL, floorplan, placed],
                          cwd=ROOT, capture_output=True, text=True)


def test_bad_input_fails():
    floorplan = os.path.join(BUILD, LEVEL, "2_floorplan.odb")
    placed = os.path.join(BUILD, LEVEL, "3_2_scan.odb")
    assert os.path.exists(placed), f"{placed} is missing: run make gpl-{LEVEL} first"
    with tempfile.TemporaryDirectory() as scratch:
        for fault, expected in FAULTS.items():
            broken = os.path.join(scratch, f"{fault}.odb")
            subprocess.run(["openroad", "-python", "-exit", "tests/corrupt_floorplan.py", placed, broken, fault],
                           cwd=ROOT, check=True, capture_output=True)
            result = run_check(floorplan, broken)
            assert result.returncode != 0, f"the check passed a database with a {fault} fault"
            assert expected in result.stdout, f"the {fault} fault was not reported:\n{result.stdout}"


if __name__ == "__main__":
    test_bad_input_fails()
    print("check_floorplan fails on every corrupted database")
