import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MACROS = ["fakeram7_64x28", "fakeregfile_32x46", "fakeram_256x128"]


def run(command, log):
    with open(log, "w") as out:
        return subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, cwd=ROOT).returncode


def copy_rtl(source, probes, folder):
    """The design's RTL with PROBES set in the package, and its file list."""
    design = json.loads((ROOT / "designs/tps_top.json").read_text())
    rtl = folder / "rtl"
    if rtl.exists():
        shutil.rmtree(rtl)
    rtl.mkdir(parents=True)
    files = []
    for name in design["files"]:
        target = rtl / Path(name).name
        shutil.copy(source / name, target)
        files.append(target)
    package = rtl / "tps_pkg.sv"
    text, count = re.subn(r"(parameter\s+int\s+PROBES\s*=\s*)\d+", rf"\g<1>{probes}", package.read_text())
    if count != 1:
        sys.exit(f"BENCH-PROBES FAIL: PROBES not found once in {package}")
    package.write_text(text)
    return files


def cell_models(files, folder):
    """Models of the kit cells that the RTL instantiates, from the kit's Liberty."""
    kit = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
    liberty = sorted(str(path) for group in ("SEQ", "INVBUF") for path in kit.glob(f"asap7sc7p5t_{group}_RVT_SS_nldm_*.lib*"))
    if not liberty:
        sys.exit(f"BENCH-PROBES FAIL: no Liberty under {kit}")
    output = folder / "cells.v"
    command = [sys.executable, str(ROOT / "scripts/gate_models.py"), "--liberty", *liberty,
               "--netlist", *map(str, files), "--external", *MACROS, "--output", str(output)]
    if run(command, folder / "cells.log") != 0:
        sys.exit(f"BENCH-PROBES FAIL: cell models not written ({folder / 'cells.log'})")
    return output


def build(sources, folder, jobs):
    objects = folder / "obj"
    log = folder / "build.log"
    shutil.rmtree(objects, ignore_errors=True)
    command = ["verilator", "--binary", "--timing", "-j", str(jobs), "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "tps_tb", "-Mdir", str(objects), "-o", "sim", *map(str, sources)]
    if run(command, log) != 0:
        print("\n".join(log.read_text().splitlines()[-10:]))
        sys.exit(f"BENCH-PROBES FAIL: the bench did not build ({log})")
    return objects / "sim"


def simulate(model, test, log):
    run([str(model), f"+test={test}", "+period_ns=1"], log)
    lines = [line.strip() for line in log.read_text().splitlines()]
    verdicts = [line for line in lines if line in ("BENCH PASS", "BENCH FAIL")]
    passed = verdicts == ["BENCH PASS"] and not any(line.startswith("ERROR") for line in lines)
    for line in lines:
        if line.startswith(("ERROR", "FIGURE", "quad_rate:", "reset_window:", "aniso_rate:")):
            print(f"    {line}")
    return passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--probes", type=int, nargs="+", default=[3, 4])
    parser.add_argument("--tests", nargs="+", default=["reset_window", "quad_rate", "aniso_rate"])
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--source", type=Path, default=ROOT, help="checkout whose rtl/ is copied")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    if not shutil.which("verilator"):
        sys.exit("BENCH-PROBES FAIL: verilator not found")
    failed = []
    for probes in args.probes:
        folder = (args.out / f"probes{probes}").resolve()
        folder.mkdir(parents=True, exist_ok=True)
        files = copy_rtl(args.source.resolve(), probes, folder)
        cells = cell_models(files, folder)
        models = sorted((ROOT / "tb/models").glob("*.sv"))
        model = build([cells, *models, *files, ROOT / "tb/tps_tb.sv"], folder, args.jobs)
        for test in args.tests:
            passed = simulate(model, test, folder / f"{test}.log")
            print(f"PROBES {probes} test={test}: {'PASS' if passed else 'FAIL'} ({folder / (test + '.log')})")
            if not passed:
                failed.append(f"PROBES {probes} test={test}")
    if failed:
        sys.exit("BENCH-PROBES FAIL: " + ", ".join(failed))
    print("BENCH-PROBES PASS")


if __name__ == "__main__":
    main()
