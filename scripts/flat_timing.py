import argparse
import fnmatch
import json
import os
import re
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).with_name("flat_timing.tcl")


class Unmeasured(Exception):
    pass


def read_figures(path):
    """Rows of a session's figures.tsv as {(kind, name, field): value}; the session must have reached its end row."""
    if not path.is_file():
        raise Unmeasured(f"{path} was not written")
    rows = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 4:
            raise Unmeasured(f"{path}:{number}: expected four fields, got {line!r}")
        kind, name, field, value = fields
        try:
            rows[(kind, name, field)] = float(value)
        except ValueError:
            rows[(kind, name, field)] = value
    if not any(kind == "end" for kind, _, _ in rows):
        raise Unmeasured(f"{path} stops before the end of the session")
    return rows


def number(rows, key, path):
    value = rows.get(key)
    if not isinstance(value, float):
        raise Unmeasured(f"{path}: no number for {' '.join(key)} (got {value!r})")
    return value


def hold_buffers(netlist, pattern):
    """Instances whose name matches the pattern, in one level's netlist."""
    if not netlist.is_file():
        raise Unmeasured(f"{netlist} is missing")
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
    count = 0
    for master, name in instance.findall(netlist.read_text()):
        if master != "module" and fnmatch.fnmatchcase(name.lstrip("\\"), pattern):
            count += 1
    return count


def run_session(args, levels, mode, corner):
    folder = args.out / f"{mode}_{corner}"
    folder.mkdir(parents=True, exist_ok=True)
    env = dict(os.environ,
               FLAT_TOP=args.top,
               FLAT_LEVELS=" ".join(f"{name} {path}" for name, path in levels.items()),
               FLAT_MODE=mode,
               FLAT_CORNER=corner,
               FLAT_OUT=str(folder),
               FLAT_SDC=args.sdc,
               FLAT_PARASITICS="1" if args.parasitics == "spef" else "0",
               FLAT_PROPAGATED="1" if args.clocks == "propagated" else "0")
    (folder / "figures.tsv").unlink(missing_ok=True)
    with open(folder / "sta.log", "w") as log:
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit", str(SCRIPT)],
                                env=env, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        tail = (folder / "sta.log").read_text().splitlines()[-3:]
        raise Unmeasured(f"sta stopped with exit code {result.returncode} in {mode}/{corner}: {' | '.join(tail)}")
    return read_figures(folder / "figures.tsv")


def show(value):
    return f"{value:.1f}" if isinstance(value, float) else str(value)


def judge(lines, name, value, unit="ps", most=None):
    """A slack passes at 0 or more, a count at most its bound."""
    if most is None:
        lines.append(("PASS" if value >= 0 else "MISS", name, f"{value:.1f} {unit} (at least 0)"))
    else:
        lines.append(("PASS" if value <= most else "MISS", name, f"{value:g} {unit} (at most {most:g})"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--level", action="append", required=True, metavar="NAME=FOLDER",
                        help="a level and its sign-off folder; the top's among them")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--parasitics", choices=["spef", "none"], default="spef")
    parser.add_argument("--clocks", choices=["propagated", "ideal"], default="propagated")
    parser.add_argument("--hold-pattern", default="hold[0-9]*")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    levels = dict(entry.split("=", 1) for entry in args.level)
    if args.top not in levels:
        parser.error(f"--level gives no folder for the top {args.top}")
    levels = {name: path for name, path in levels.items() if name != args.top} | {args.top: levels[args.top]}
    args.out.mkdir(parents=True, exist_ok=True)

    errors = []
    sessions = {}
    for mode in args.modes:
        for corner in args.corners:
            try:
                sessions[f"{mode}/{corner}"] = run_session(args, levels, mode, corner)
            except Unmeasured as error:
                errors.append(str(error))

    buffers = {}
    for name, folder in levels.items():
        try:
            buffers[name] = hold_buffers(Path(folder) / "layout" / "final.v", args.hold_pattern)
        except Unmeasured as error:
            errors.append(str(error))

    # SUMMARY
    lines = []
    summary = {"top": args.top, "parasitics": args.parasitics, "clocks": args.clocks, "sessions": {},
               "hold_buffers": buffers, "hold_pattern": args.hold_pattern}
    for session, rows in sessions.items():
        path = args.out / session.replace("/", "_") / "figures.tsv"
        try:
            entry = {}
            for side in ("setup", "hold"):
                for field in ("wns", "tns", "failing", "count"):
                    entry[f"{side}_{field}"] = number(rows, ("design", "all", f"{side}_{field}"), path)
                judge(lines, f"{side} {session} WNS", entry[f"{side}_wns"])
            if args.parasitics == "spef":
                for field in ("unannotated", "partial"):
                    entry[f"{field}_drivers"] = number(rows, ("parasitics", "all", field), path)
                    judge(lines, f"{field} drivers {session}", entry[f"{field}_drivers"], "drivers", 0)
            entry["instances"] = {}
            entry["boundary"] = {}
            for kind, target in (("instance", entry["instances"]), ("boundary", entry["boundary"])):
                for (row_kind, name, field), value in rows.items():
                    if row_kind == kind and name != "all":
                        target.setdefault(name, {})[field] = value
            entry["boundary_capped"] = any(rows.get(("boundary", "all", f"{side}_capped")) == 1.0 for side in ("setup", "hold"))
            for pair, figures in sorted(entry["boundary"].items()):
                for side in ("setup", "hold"):
                    if isinstance(figures.get(f"{side}_wns"), float):
                        judge(lines, f"{side} {session} across {pair.replace('>', ' to ')}", figures[f"{side}_wns"])
            summary["sessions"][session] = entry
        except Unmeasured as error:
            errors.append(str(error))
    summary["errors"] = errors

    (args.out / "flat_timing.json").write_text(json.dumps(summary, indent=2) + "\n")
    text = [f"Flat timing of {args.top}: parasitics {args.parasitics}, clocks {args.clocks}.", ""]
    text.append(f"{'mode/corner':<12} {'setup WNS':>10} {'setup TNS':>11} {'failing':>8} {'hold WNS':>10} {'hold TNS':>11} {'failing':>8}")
    for session, entry in summary["sessions"].items():
        text.append(f"{session:<12} {entry['setup_wns']:>10.1f} {entry['setup_tns']:>11.1f} {int(entry['setup_failing']):>8}"
                    f" {entry['hold_wns']:>10.1f} {entry['hold_tns']:>11.1f} {int(entry['hold_failing']):>8}")
    text.append("")
    for session, entry in summary["sessions"].items():
        text.append(f"{session} by the instance that holds the endpoint (setup WNS, hold WNS in ps):")
        for name, figures in entry["instances"].items():
            text.append(f"  {name:<10} {show(figures.get('setup_wns')):>10} {show(figures.get('hold_wns')):>10}")
        if entry["boundary_capped"]:
            text.append("  note: every crossing path that the search took fails, so the crossing TNS is a lower bound")
    text.append("")
    text.append(f"Hold buffers (instances named {args.hold_pattern}): "
                + ", ".join(f"{name} {count}" for name, count in buffers.items()))
    text.append("")
    for verdict, name, words in lines:
        text.append(f"{verdict:<5} {name}: {words}")
    for error in errors:
        text.append(f"ERROR {error}")
    (args.out / "flat_timing.txt").write_text("\n".join(text) + "\n")
    print("\n".join(text))
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
