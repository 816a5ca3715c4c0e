import argparse
import json
import math
import re
import subprocess
import sys
from pathlib import Path

from flat_timing import Unmeasured, read_figures

SLVT_SHARE_MAX = 0.35                   # of the standard cells at each level
# Each partition copy's mean register arrival against the top's, 5% of the
# period (doc/specification.rst, Clock trees).
BALANCE_SHARE_MAX = 0.05


class Figures:
    def __init__(self):
        self.lines = []
        self.errors = []
        self.slew_over = False

    def add(self, name, value, unit, limit=None, within=None, text=""):
        """One line: PASS or MISS against a limit, INFO without one."""
        verdict = "INFO" if within is None else "PASS" if within else "MISS"
        self.lines.append({"name": name, "value": value, "unit": unit, "limit": limit, "verdict": verdict, "text": text})

    def error(self, name, message):
        self.lines.append({"name": name, "value": None, "unit": "", "limit": None, "verdict": "ERROR", "text": message})
        self.errors.append(f"{name}: {message}")


# UTILIZATION AND SLVT SHARE
def level_figures(level, odb, openroad):
    if not Path(odb).is_file():
        raise Unmeasured(f"{odb} is missing")
    result = subprocess.run([*openroad.split(), "scripts/level_figures.py", level, odb],
                            capture_output=True, text=True)
    found = [line[len("FIGURES "):] for line in result.stdout.splitlines() if line.startswith("FIGURES ")]
    if result.returncode != 0 or len(found) != 1:
        tail = " | ".join((result.stdout + result.stderr).strip().splitlines()[-3:])
        raise Unmeasured(f"level_figures.py on {odb} gave no figures (exit {result.returncode}): {tail}")
    return json.loads(found[0])


def cells_and_utilization(figures, level, odb, openroad):
    try:
        found = level_figures(level, odb, openroad)
    except Unmeasured as error:
        figures.error(f"utilization_{level}", str(error))
        figures.error(f"slvt_share_{level}", str(error))
        return
    if found["unplaced_cells"]:
        figures.error(f"utilization_{level}", f"{found['unplaced_cells']} cells of {odb} are not placed")
        return
    start = found["utilization_start"]
    planned = f", planned {100 * start:.0f}% at the start of placement" if start else ""
    figures.add(f"utilization_{level}", round(100 * found["utilization"], 2), "%", 100 * found["utilization_placed_max"],
                found["utilization"] <= found["utilization_placed_max"],
                f"{found['cell_area_um2']:.1f} um2 of cells in {found['core_area_um2'] - found['macro_keepout_area_um2']:.1f} um2"
                f" of core outside {found['macros']} macros and their {found['macro_halo_um']:g} um halos{planned}")
    slvt = found["flavours"]["SLVT"]
    if not found["cell_count"]:
        figures.error(f"slvt_share_{level}", f"{odb} holds no standard cell")
        return
    count_share = slvt["count"] / found["cell_count"]
    area_share = slvt["area_um2"] / found["cell_area_um2"]
    figures.add(f"slvt_share_{level}", round(100 * count_share, 2), "%", 100 * SLVT_SHARE_MAX, count_share <= SLVT_SHARE_MAX,
                f"{slvt['count']} of {found['cell_count']} standard cells")
    figures.add(f"slvt_area_share_{level}", round(100 * area_share, 2), "%", None, None,
                f"{slvt['area_um2']:.1f} of {found['cell_area_um2']:.1f} um2; the limit counts cells")


# IR DROP
def rail_drops(report_path):
    """{rail: percent} from the items drop/RAIL of a sign-off report's ir check."""
    path = Path(report_path)
    if not path.is_file():
        raise Unmeasured(f"{path} is missing")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise Unmeasured(f"{path} is not JSON ({error})")
    check = report.get("checks", {}).get("ir") if isinstance(report, dict) else None
    if not isinstance(check, dict):
        raise Unmeasured(f"{path} holds no ir check (verdict {report.get('verdict') if isinstance(report, dict) else '?'})")
    drops = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = re.match(r"\s*([-+0-9.eE]+)\s*%", item.get("text", ""))
        if not match:
            raise Unmeasured(f"{path}: {name} gives no drop ({item.get('status')}: {item.get('text')!r})")
        drops[name[len("drop/"):]] = float(match.group(1))
    if not drops:
        raise Unmeasured(f"{path}: the ir check has no drop/RAIL item (status {check.get('status')})")
    return drops


# The sign-off's top analysis joins each partition's whole current at one node,
# so the sum of the levels' sign-off drops is shown without a limit, and the
# flat analysis of the assembled layout (make ir-levels) is judged instead.
def ir_drop_sum(figures, top, reports):
    try:
        drops = {level: rail_drops(path) for level, path in reports.items()}
    except Unmeasured as error:
        figures.error("ir_drop_signoff_sum", str(error))
        return
    for rail in sorted(drops[top]):
        missing = [level for level, found in drops.items() if rail not in found]
        if missing:
            figures.error(f"ir_drop_signoff_sum_{rail}", f"no drop for {rail} in {', '.join(missing)}")
            continue
        partitions = {level: found[rail] for level, found in drops.items() if level != top}
        worst = max(partitions, key=partitions.get) if partitions else None
        total = drops[top][rail] + (partitions[worst] if worst else 0.0)
        figures.add(f"ir_drop_signoff_sum_{rail}", round(total, 3), "%", None, None,
                    f"{top} {drops[top][rail]:.3f}%" + (f" plus {worst} {partitions[worst]:.3f}%" if worst else ""))


def ir_drop_flat(figures, summary_path):
    path = Path(summary_path)
    if not path.is_file():
        figures.error("ir_drop_levels", f"{path} is missing")
        return
    text = path.read_text()
    rails = sorted(set(re.findall(r"^(\w+) worst ", text, re.M)))
    if not rails:
        figures.error("ir_drop_levels", f"{path} gives no worst drop")
        return
    for rail in rails:
        worst = re.search(rf"^{rail} worst ([0-9.]+)% .* in (.*), cell (\S+): (PASS|FAIL) against ([0-9.]+)%$", text, re.M)
        top = re.search(rf"^{rail} top part ([0-9.]+)%: (.*), (?:within|over) the top's ([0-9.]+)%$", text, re.M)
        if not worst or not top:
            figures.error(f"ir_drop_levels_{rail}", f"{path}: the {rail} lines are not the analysis's summary")
            continue
        drop, limit = float(worst.group(1)), float(worst.group(5))
        figures.add(f"ir_drop_levels_{rail}", drop, "%", limit, drop <= limit,
                    f"flat, worst in {worst.group(2)} at {worst.group(3)}")
        part, share = float(top.group(1)), float(top.group(3))
        figures.add(f"ir_drop_top_{rail}", part, "%", share, part <= share, top.group(2))


# CLOCK ARRIVAL, SKEW AND SLEW
def clock_figures(figures, flat, modes, corners, top):
    for corner in corners:
        for mode in modes:
            path = Path(flat) / f"{mode}_{corner}" / "figures.tsv"
            try:
                rows = read_figures(path)
            except Unmeasured as error:
                figures.error(f"clock_{mode}_{corner}", str(error))
                continue
            levels = {name: value for (kind, name, _), value in rows.items() if kind == "partition"} | {top: top}
            periods = {name: value for (kind, name, _), value in rows.items() if kind == "clock"}
            if mode == modes[0]:
                arrival_figures(figures, rows, path, levels, periods, mode, corner, top)
            slew_figures(figures, rows, path, mode, corner)


def arrival_figures(figures, rows, path, levels, periods, mode, corner, top):
    arrivals, srams = {}, {}
    for (kind, name, field), value in rows.items():
        if kind in ("arrival", "sram_arrival"):
            clock, instance = name.split("/", 1)
            (arrivals if kind == "arrival" else srams).setdefault(clock, {}).setdefault(instance, {})[field] = value
    if not arrivals:
        figures.error(f"clock_arrival_{corner}", f"{path} has no clock arrival at any register")
        return
    for clock, instances in sorted(arrivals.items()):
        if any(not isinstance(value, float) or math.isnan(value) for entry in instances.values() for value in entry.values()):
            figures.error(f"clock_arrival_{clock}_{corner}", f"{path} has an arrival that is not a number")
            continue
        count = sum(entry["count"] for entry in instances.values())
        low = min(entry["min"] for entry in instances.values())
        high = max(entry["max"] for entry in instances.values())
        mean = sum(entry["mean"] * entry["count"] for entry in instances.values()) / count
        figures.add(f"clock_skew_{clock}_{corner}", round(high - low, 1), "ps", None, None,
                    f"register clock pins over all levels in {mode}: {int(count)} pins, arrival {low:.1f} to {high:.1f} ps")
        figures.add(f"clock_insertion_{clock}_{corner}", round(mean, 1), "ps", None, None,
                    f"mean register arrival over all levels, latest {high:.1f} ps")

        by_level = {}
        for instance, entry in instances.items():
            by_level.setdefault(levels.get(instance, instance), []).append(entry)
        for level, entries in sorted(by_level.items()):
            level_count = sum(entry["count"] for entry in entries)
            level_mean = sum(entry["mean"] * entry["count"] for entry in entries) / level_count
            figures.add(f"clock_arrival_{clock}_{level}_{corner}", round(level_mean, 1), "ps", None, None,
                        f"mean of {int(level_count)} register clock pins in {len(entries)} instance(s),"
                        f" {min(entry['min'] for entry in entries):.1f} to {max(entry['max'] for entry in entries):.1f} ps")

        by_level = {}
        for instance, entry in srams.get(clock, {}).items():
            by_level.setdefault(levels.get(instance, instance), []).append((entry, instances.get(instance)))
        for level, pairs in sorted(by_level.items()):
            if any(registers is None for _, registers in pairs):
                figures.error(f"clock_sram_offset_{clock}_{level}_{corner}", f"{path} has SRAM clock pins in an instance without registers")
                continue
            offsets = [entry["mean"] - registers["mean"] for entry, registers in pairs]
            figures.add(f"clock_sram_offset_{clock}_{level}_{corner}", round(min(offsets), 1), "ps", None, None,
                        f"mean SRAM clock arrival less the mean register arrival of the same instance,"
                        f" {min(offsets):.1f} to {max(offsets):.1f} ps over {len(pairs)} instance(s)")

        if top not in instances:
            continue
        limit = BALANCE_SHARE_MAX * periods.get(clock, float("nan"))
        for instance, entry in sorted(instances.items()):
            if instance == top:
                continue
            offset = entry["mean"] - instances[top]["mean"]
            figures.add(f"clock_balance_{clock}_{instance}_{corner}", round(offset, 1), "ps", round(limit, 1),
                        abs(offset) <= limit, f"mean register arrival in {instance} less that in {top}")


def slew_figures(figures, rows, path, mode, corner):
    limits = {name: value for (kind, name, _), value in rows.items() if kind == "clock_slew_limit"}
    worst = {}
    for (kind, name, field), value in rows.items():
        if kind == "clock_slew" and field == "max":
            clock = name.split("/", 1)[0]
            pin = rows.get((kind, name, "pin"), "?")
            if clock not in worst or value > worst[clock][0]:
                worst[clock] = (value, pin)
    if not worst:
        figures.error(f"clock_slew_{mode}_{corner}", f"{path} has no clock-tree slew")
        return
    for clock, (value, pin) in sorted(worst.items()):
        pins = rows.get(("clock_slew", f"{clock}/all", "pins"))
        if clock not in limits:
            figures.add(f"clock_slew_{clock}_{mode}_{corner}", round(value, 1), "ps", None, None,
                        f"worst of {int(pins)} clock-tree pins at {pin}; the SDC sets no clock-path max_transition for"
                        f" {clock}, so the slew is not judged")
            continue
        over = sum(1 for (kind, name, _) in rows if kind == "clock_slew_over" and name == clock)
        figures.add(f"clock_slew_{clock}_{mode}_{corner}", round(value, 1), "ps", limits[clock], value <= limits[clock],
                    f"worst of {int(pins)} clock-tree pins at {pin}, {over} over the SDC's clock-path limit")
        if value > limits[clock]:
            figures.slew_over = True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--odb", action="append", default=[], metavar="LEVEL=ODB")
    parser.add_argument("--report", action="append", default=[], metavar="LEVEL=REPORT_JSON")
    parser.add_argument("--flat", required=True, help="the flat timing run's folder")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--openroad", default="openroad -python -exit")
    parser.add_argument("--ir-levels", type=Path, help="the summary of make ir-levels")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    figures = Figures()
    for entry in args.odb:
        level, odb = entry.split("=", 1)
        cells_and_utilization(figures, level, odb, args.openroad)
    reports = dict(entry.split("=", 1) for entry in args.report)
    if args.top not in reports:
        figures.error("ir_drop_signoff_sum", f"no sign-off report given for the top {args.top}")
    else:
        ir_drop_sum(figures, args.top, reports)
    if args.ir_levels:
        ir_drop_flat(figures, args.ir_levels)
    else:
        figures.error("ir_drop_levels", "no flat analysis given (--ir-levels)")
    clock_figures(figures, args.flat, args.modes, args.corners, args.top)

    # REPORT
    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "target_figures.json").write_text(json.dumps({"figures": figures.lines, "errors": figures.errors}, indent=2) + "\n")
    text = []
    for line in figures.lines:
        value = "" if line["value"] is None else f"{line['value']:g} {line['unit']}"
        limit = "" if line["limit"] is None else f" (limit {line['limit']:g} {line['unit']})"
        text.append(f"{line['verdict']:<5} {line['name']}: {value}{limit}{'; ' if value else ''}{line['text']}")
    (args.out / "target_figures.txt").write_text("\n".join(text) + "\n")
    print("\n".join(text))
    if figures.errors:
        sys.exit(2)
    if figures.slew_over or any(line["verdict"] == "MISS" for line in figures.lines):
        sys.exit(1)


if __name__ == "__main__":
    main()
