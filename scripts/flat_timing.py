import argparse
import fnmatch
import json
import os
import re
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).with_name("flat_timing.tcl")
SHIFT_GROUPS = ("scan_in", "scan_out")  # port groups that the budget table also gives in shift

# Runs after flat_timing.tcl in the same session. For every bit of every
# partition port it writes the slack of the paths through the port and the
# times at the first pins past it. The net that crosses the boundary is
# counted with its driver: an input's arrival is read at the first pins
# inside, an output's required time at the first pins outside.
PORT_TCL = r"""
# PORT BUDGETS
set port_rows [open $out/ports.tsv w]
proc port_row {name field value} {
  puts $::port_rows [join [list port $name $field $value] \t]
}

proc pin_time {pin property} {
  set value [get_property $pin $property]
  if {[string is double -strict $value] && abs($value) < 1e20} {
    return $value
  }
  return ""
}

proc port_times {name direction loads} {
  set setup {}
  set hold {}
  set late_times {}
  set early_times {}
  foreach pin $loads {
    foreach edge {rise fall} {
      set late [pin_time $pin arrival_max_$edge]
      set early [pin_time $pin arrival_min_$edge]
      set setup_slack [pin_time $pin slack_max_$edge]
      set hold_slack [pin_time $pin slack_min_$edge]
      if {$late ne "" && $setup_slack ne ""} {
        lappend setup $setup_slack
        lappend late_times [expr {$direction eq "input" ? $late : $late + $setup_slack}]
      }
      if {$early ne "" && $hold_slack ne ""} {
        lappend hold $hold_slack
        lappend early_times [expr {$direction eq "input" ? $early : $early - $hold_slack}]
      }
    }
  }
  if {[llength $setup]} {
    port_row $name setup_slack [tcl::mathfunc::min {*}$setup]
    port_row $name [expr {$direction eq "input" ? "arrival_max" : "required_max"}] \
      [expr {$direction eq "input" ? [tcl::mathfunc::max {*}$late_times] : [tcl::mathfunc::min {*}$late_times]}]
  }
  if {[llength $hold]} {
    port_row $name hold_slack [tcl::mathfunc::min {*}$hold]
    port_row $name [expr {$direction eq "input" ? "arrival_min" : "required_min"}] \
      [expr {$direction eq "input" ? [tcl::mathfunc::min {*}$early_times] : [tcl::mathfunc::max {*}$early_times]}]
  }
}

set code [catch {
  dict for {instance level} $partitions {
    foreach port [get_pins $instance/*] {
      set name [get_full_name $port]
      set direction [get_property $port direction]
      set net [[$port term] net]
      if {$net eq "NULL"} {
        set net [$port net]
      }
      if {$net eq "NULL"} {
        port_row $name direction $direction
        port_row $name loads 0
        continue
      }
      set loads {}
      foreach pin [sta::net_load_pins $net] {
        set inside [string match $instance/* [get_full_name $pin]]
        if {$inside == ($direction eq "input")} {
          lappend loads $pin
        }
      }
      port_row $name direction $direction
      port_row $name loads [llength $loads]
      if {[llength [lsearch -all -inline -not [lmap pin $loads {sta::is_clock $pin}] 0]]} {
        port_row $name clock 1
        continue
      }
      port_times $name $direction $loads
    }
  }
} message]
if {$code} {
  port_row budget error [string map {\t { } \n { }} $message]
} else {
  puts $port_rows [join [list end session $mode/$corner [clock seconds]] \t]
}
close $port_rows
"""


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


def read_level_sdc(path):
    """A partition's port delays, clock periods and uncertainties as its own sign-off read them, in the SDC's unit."""
    if not path.is_file():
        raise Unmeasured(f"{path} is missing")
    ports = {}
    periods = {}
    uncertainty = {"setup": {}, "hold": {}}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if match := re.match(r"create_clock -name (\S+) -period (\S+)", line):
            periods[match[1]] = float(match[2])
        elif match := re.match(r"set_clock_uncertainty -(setup|hold) (\S+) (.+)$", line):
            for clock in re.sub(r"get_clocks|[\[\]{}]", " ", match[3]).split():
                uncertainty[match[1]][clock] = float(match[2])
        elif match := re.match(r"set_(input|output)_delay (\S+) (.*)$", line):
            clock = re.search(r"-clock \[get_clocks \{([^}]+)\}\]", match[3])
            names = re.search(r"\[get_ports \{([^}]+)\}\]\s*$", match[3])
            if not clock or not names:
                raise Unmeasured(f"{path}:{number}: unparsed port delay {line!r}")
            reference = re.search(r"-reference_pin \[get_pins \{([^}]+)\}\]", match[3])
            flags = match[3].split()
            sides = [side for side in ("max", "min") if f"-{side}" in flags] or ["max", "min"]
            for name in names[1].split():
                entry = ports.setdefault(name, {"direction": match[1], "clock": clock[1],
                                                "reference": reference[1] if reference else "ideal clock"})
                for side in sides:
                    pick = max if side == "max" else min
                    entry[side] = pick(entry.get(side, float(match[2])), float(match[2]))
    if not ports:
        raise Unmeasured(f"{path} sets no port delay")
    for name, entry in ports.items():
        if entry["clock"] not in periods or not all(side in entry for side in ("max", "min")):
            raise Unmeasured(f"{path}: port {name} has no clock period or lacks a -max or -min delay")
    return {"ports": ports, "periods": periods, "uncertainty": uncertainty}


def read_port_rows(path):
    """A session's ports.tsv; the error that stopped the port search, if one did."""
    if path.is_file():
        for line in path.read_text().splitlines():
            if line.startswith("port\tbudget\terror\t"):
                raise Unmeasured(f"{path}: the port search stopped: {line.split(chr(9), 3)[3]}")
    return read_figures(path)


def group_of(port):
    return re.sub(r"\[\d+\]$", "", port)


def port_budgets(figures, ports, sdcs, figures_path):
    """Port groups of every partition instance in one session: the budget, the flat slack through the group, and
    the share of each side that the slack leaves. A figure missing from a group means no timed path there."""
    partitions = {name: level for (kind, name, field), level in figures.items() if kind == "partition"}
    bits = {}
    for (kind, name, field), value in ports.items():
        if kind == "port":
            bits.setdefault(name, {})[field] = value
    groups = {}
    for name, bit in sorted(bits.items()):
        instance, port = name.split("/", 1)
        level = partitions[instance]
        sdc = sdcs[level]
        group = groups.setdefault((instance, group_of(port)), {
            "level": level, "instance": instance, "group": group_of(port), "directions": set(), "bits": 0,
            "timed": 0, "budgets": set(), "notes": set()})
        group["bits"] += 1
        group["directions"].add("in" if bit["direction"] == "input" else "out")
        if bit.get("clock") == 1.0:
            group["notes"].add("clock")
            continue
        budget = sdc["ports"].get(port)
        if budget is None:
            group["notes"].add("no budget")
        for side in ("setup", "hold"):
            slack = bit.get(f"{side}_slack")
            if isinstance(slack, float) and (f"{side}_wns" not in group or slack < group[f"{side}_wns"]):
                group[f"{side}_wns"] = slack
                group[f"{side}_bit"] = port
        if "setup_slack" in bit or "hold_slack" in bit:
            group["timed"] += 1
        if budget is None:
            continue

        # SHARE OF EACH SIDE
        clock = budget["clock"]
        period = number(figures, ("clock", clock, "period"), figures_path)
        scale = period / sdc["periods"][clock]
        mean = number(figures, ("arrival", f"{clock}/{instance}", "mean"), figures_path)
        outside = budget["max"] * scale
        least = budget["min"] * scale
        group["budgets"].add((round(outside, 1), round(period - outside, 1)))
        group["reference"] = budget["reference"]
        group["mean_arrival"] = mean
        setup_margin = sdc["uncertainty"]["setup"].get(clock, 0.0) * scale
        hold_margin = sdc["uncertainty"]["hold"].get(clock, 0.0) * scale
        used = left = hold_left = None
        if bit["direction"] == "input":
            if "arrival_max" in bit:
                used = bit["arrival_max"] - mean
            if "arrival_min" in bit:
                hold_left = bit["arrival_min"] - mean - least
        else:
            if "required_max" in bit:
                used = period + mean - setup_margin - bit["required_max"]
            if "required_min" in bit:
                hold_left = mean - least + hold_margin - bit["required_min"]
        if used is not None:
            left = outside - used
            group["outside_used"] = max(group.get("outside_used", used), used)
            group["outside_setup_left"] = min(group.get("outside_setup_left", left), left)
        if hold_left is not None:
            group["outside_hold_left"] = min(group.get("outside_hold_left", hold_left), hold_left)
    for group in groups.values():
        if group["timed"] == 0 and "clock" not in group["notes"]:
            group["notes"].add("no timed path")
    return groups


BUDGET_COLUMNS = ["level", "instance", "group", "direction", "bits", "timed", "outside_ps", "inside_ps",
                  "reference_pin", "mean_arrival_ps", "setup_wns_ps", "setup_bit", "outside_used_ps",
                  "outside_setup_left_ps", "hold_wns_ps", "hold_bit", "outside_hold_left_ps", "note"]


def budget_fields(group):
    budgets = sorted(group["budgets"])
    return {
        "level": group["level"], "instance": group["instance"], "group": group["group"],
        "direction": "/".join(sorted(group["directions"])), "bits": group["bits"], "timed": group["timed"],
        "outside_ps": "/".join(f"{outside:g}" for outside, _ in budgets),
        "inside_ps": "/".join(f"{inside:g}" for _, inside in budgets),
        "reference_pin": group.get("reference", ""), "mean_arrival_ps": group.get("mean_arrival"),
        "setup_wns_ps": group.get("setup_wns"), "setup_bit": group.get("setup_bit", ""),
        "outside_used_ps": group.get("outside_used"), "outside_setup_left_ps": group.get("outside_setup_left"),
        "hold_wns_ps": group.get("hold_wns"), "hold_bit": group.get("hold_bit", ""),
        "outside_hold_left_ps": group.get("outside_hold_left"), "note": ", ".join(sorted(group["notes"]))}


def write_table(path, columns, rows):
    def cell(value):
        return "" if value is None else f"{value:.1f}" if isinstance(value, float) else str(value)
    lines = ["\t".join(columns)] + ["\t".join(cell(row.get(column)) for column in columns) for row in rows]
    path.write_text("\n".join(lines) + "\n")


def budget_table(args, levels, sessions, errors):
    """Port budget tables, one a session in its folder and one of both corners in the output folder. The latter
    takes setup from the first corner and hold from the last, every group in func and the scan groups in shift."""
    partition_levels = [name for name in levels if name != args.top]
    budgets = {}
    for session, rows in sessions.items():
        mode, corner = session.split("/")
        folder = args.out / f"{mode}_{corner}"
        try:
            sdcs = {level: read_level_sdc(Path(levels[level]) / "timing" / mode / corner / "effective.sdc")
                    for level in partition_levels}
            groups = port_budgets(rows, read_port_rows(folder / "ports.tsv"), sdcs, folder / "figures.tsv")
        except Unmeasured as error:
            errors.append(str(error))
            continue
        budgets[session] = {key: budget_fields(group) for key, group in groups.items()}
        write_table(folder / "budgets.tsv", BUDGET_COLUMNS, list(budgets[session].values()))

    slow, fast = args.corners[0], args.corners[-1]
    columns = ["level", "instance", "group", "direction", "bits", "mode", "outside_ps", "inside_ps",
               f"reference_pin_{slow}", f"reference_pin_{fast}", f"mean_arrival_{slow}_ps", f"mean_arrival_{fast}_ps",
               f"setup_wns_{slow}_ps", "setup_bit", f"outside_used_{slow}_ps", f"outside_setup_left_{slow}_ps",
               f"hold_wns_{fast}_ps", "hold_bit", f"outside_hold_left_{fast}_ps", "note"]
    columns = list(dict.fromkeys(columns))
    table = []
    for mode in args.modes:
        if f"{mode}/{slow}" not in budgets or f"{mode}/{fast}" not in budgets:
            continue
        for key, late in budgets[f"{mode}/{slow}"].items():
            early = budgets[f"{mode}/{fast}"].get(key, {})
            if mode == "shift" and late["group"] not in SHIFT_GROUPS:
                continue
            table.append({
                "level": late["level"], "instance": late["instance"], "group": late["group"],
                "direction": late["direction"], "bits": late["bits"], "mode": mode,
                "outside_ps": late["outside_ps"], "inside_ps": late["inside_ps"],
                f"reference_pin_{slow}": late["reference_pin"], f"reference_pin_{fast}": early.get("reference_pin"),
                f"mean_arrival_{slow}_ps": late["mean_arrival_ps"], f"mean_arrival_{fast}_ps": early.get("mean_arrival_ps"),
                f"setup_wns_{slow}_ps": late["setup_wns_ps"], "setup_bit": late["setup_bit"],
                f"outside_used_{slow}_ps": late["outside_used_ps"],
                f"outside_setup_left_{slow}_ps": late["outside_setup_left_ps"],
                f"hold_wns_{fast}_ps": early.get("hold_wns_ps"), "hold_bit": early.get("hold_bit"),
                f"outside_hold_left_{fast}_ps": early.get("outside_hold_left_ps"),
                "note": ", ".join(sorted({note for note in (late["note"], early.get("note", "")) if note}))})
    if table:
        write_table(args.out / "budgets.tsv", columns, table)
    return table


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
    (folder / "ports.tsv").unlink(missing_ok=True)
    session = folder / "session.tcl"
    session.write_text(f"source {{{SCRIPT.resolve()}}}\n{PORT_TCL}")
    with open(folder / "sta.log", "w") as log:
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit", str(session)],
                                env=env, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        tail = (folder / "sta.log").read_text().splitlines()[-3:]
        raise Unmeasured(f"sta stopped with exit code {result.returncode} in {mode}/{corner}: {' | '.join(tail)}")
    return read_figures(folder / "figures.tsv")


def show(value):
    return f"{value:.1f}" if isinstance(value, float) else str(value)


def show_slack(value):
    return "-" if value is None else f"{value:+.1f}"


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
                entry["unloaded_drivers"] = number(rows, ("parasitics", "all", "unloaded"), path)
                lines.append(("INFO", f"unloaded drivers {session}",
                              f"{entry['unloaded_drivers']:g} drivers with no load and so no wire, by class in "
                              f"{session}/unannotated.txt"))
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

    partition_levels = [name for name in levels if name != args.top]

    # PORT BUDGETS
    table = budget_table(args, levels, sessions, errors)
    slow, fast = args.corners[0], args.corners[-1]
    summary["budgets"] = table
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
    for level in partition_levels:
        for mode in args.modes:
            rows = [row for row in table if row["level"] == level and row["mode"] == mode]
            instances = sorted({row["instance"] for row in rows})
            if not rows:
                continue
            text.append(f"Port budgets of {level} in {mode}, outside/inside share (ps), then for each instance the flat slack"
                        f" through the group (setup at {slow}, hold at {fast}) and the outside share that it leaves:")
            text.append(f"  {'group':<14} {'dir':<4} {'budget':<10} " + " ".join(f"{name:>15} {'outside':>15}" for name in instances))
            for group in sorted({row["group"] for row in rows}):
                cells = {row["instance"]: row for row in rows if row["group"] == group}
                first = next(iter(cells.values()))
                budget = f"{first['outside_ps']}/{first['inside_ps']}" if first["outside_ps"] else first["note"]
                line = f"  {group:<14} {first['direction']:<4} {budget:<10} "
                for name in instances:
                    row = cells.get(name, {})
                    slack = f"{show_slack(row.get(f'setup_wns_{slow}_ps'))}/{show_slack(row.get(f'hold_wns_{fast}_ps'))}"
                    outside = (f"{show_slack(row.get(f'outside_setup_left_{slow}_ps'))}"
                               f"/{show_slack(row.get(f'outside_hold_left_{fast}_ps'))}")
                    line += f"{slack:>15} {outside:>15} "
                text.append(line.rstrip())
            text.append("")
    for verdict, name, words in lines:
        text.append(f"{verdict:<5} {name}: {words}")
    for error in errors:
        text.append(f"ERROR {error}")
    (args.out / "flat_timing.txt").write_text("\n".join(text) + "\n")
    print("\n".join(text))
    sys.exit(2 if errors else 1 if any(verdict == "MISS" for verdict, _, _ in lines) else 0)


if __name__ == "__main__":
    main()
