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


def run_check(floorplan, placed, *extra):
    return subprocess.run(["openroad", "-python", "-exit", "scripts/check_floorplan.py", LEVEL, floorplan, placed, *extra],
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


def test_die_outside_bound_fails():
    floorplan = os.path.join(BUILD, LEVEL, "2_floorplan.odb")
    placed = os.path.join(BUILD, LEVEL, "3_2_scan.odb")
    assert os.path.exists(placed), f"{placed} is missing: run make gpl-{LEVEL} first"
    with tempfile.TemporaryDirectory() as scratch:
        limits = os.path.join(scratch, "limits.toml")
        with open(os.path.join(ROOT, "signoff", f"{LEVEL}.limits.toml")) as source, open(limits, "w") as target:
            target.write(source.read())
            target.write('\n[[goal]]\nfigure = "die_width_um"\nmin = 1.0\nmax = 1.001\n')
        result = run_check(floorplan, placed, limits)
        assert result.returncode != 0, "the check passed a die outside its locked width"
        assert "FAIL die_width_um within the locked bound" in result.stdout, result.stdout


if __name__ == "__main__":
    test_bad_input_fails()
    test_die_outside_bound_fails()
    print("check_floorplan fails on every corrupted database")
