#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

SESSIONS = [("func", "SS"), ("func", "FF"), ("shift", "SS"), ("shift", "FF")]
TABLES = ["setup", "hold", "bank-slack", "bank-outside", "sequencer", "scan-shift"]
BUDGET_COLUMNS = ["level", "instance", "group", "direction", "bits", "mode",
                  "setup_wns_SS_ps", "hold_wns_FF_ps",
                  "outside_setup_left_SS_ps", "outside_hold_left_FF_ps", "note"]
UNTIMED_NOTES = {"clock", "no budget, no timed path"}


class InputError(Exception):
    pass


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise InputError(f"{where}: not a number: {text!r}")


def signed(value):
    text = f"{value:+.1f}"
    return "0.0" if text in ("+0.0", "-0.0") else text


def read_lines(path):
    if not path.is_file():
        raise InputError(f"{path}: missing")
    return path.read_text().splitlines()


# SESSION FIGURES

def read_figures(folder, mode, corner):
    path = folder / f"{mode}_{corner}" / "figures.tsv"
    figures = {}
    partitions = []
    boundaries = []
    finished = False
    for number_, line in enumerate(read_lines(path), 1):
        where = f"{path}:{number_}"
        fields = line.split("\t")
        if fields[0] == "end":
            if fields[1:3] != ["session", f"{mode}/{corner}"]:
                raise InputError(f"{where}: end line of another session: {line!r}")
            finished = True
            continue
        if len(fields) != 4:
            raise InputError(f"{where}: expected 4 fields, got {len(fields)}: {line!r}")
        kind, name, key, value = fields
        if kind == "partition":
            partitions.append(name)
        elif kind in ("design", "instance", "boundary") and key.split("_")[-1] in ("wns", "tns", "failing"):
            figures[(kind, name, key)] = number(value, where)
            if kind == "boundary" and name not in boundaries:
                boundaries.append(name)

    # The session writes its end line last, so a file without it was cut short.
    if not finished:
        raise InputError(f"{path}: no end line, the session did not finish")
    if not partitions:
        raise InputError(f"{path}: no partition lines")
    return figures, partitions, boundaries


def slack_rows(folder, check):
    sessions = [read_figures(folder, mode, corner) for mode, corner in SESSIONS]
    partitions = sessions[0][1]
    boundaries = sessions[0][2]
    for (mode, corner), (_, other_partitions, other_boundaries) in zip(SESSIONS, sessions):
        if other_partitions != partitions or other_boundaries != boundaries:
            raise InputError(f"{mode}/{corner}: instances or boundaries differ from {SESSIONS[0][0]}/{SESSIONS[0][1]}")
    if not boundaries:
        raise InputError(f"{folder}: no boundary figures")

    rows = [("all endpoints", "design", "all"),
            ("endpoints in the top's own logic", "instance", "tps_top")]
    rows += [(f"endpoints in ``{name}``", "instance", name) for name in partitions]
    for boundary in boundaries:
        source, sink = boundary.split(">")
        rows.append((f"``{source}`` to ``{sink}``", "boundary", boundary))

    table = []
    for label, kind, name in rows:
        cells = []
        for (mode, corner), (figures, _, _) in zip(SESSIONS, sessions):
            values = []
            for key in ("wns", "tns", "failing"):
                entry = (kind, name, f"{check}_{key}")
                if entry not in figures:
                    raise InputError(f"{mode}_{corner}/figures.tsv: no {kind} {name} {check}_{key}")
                values.append(figures[entry])
            wns, tns, failing = values
            if failing != int(failing):
                raise InputError(f"{mode}_{corner}/figures.tsv: {kind} {name} {check}_failing is not a count: {failing}")
            cells.append(f"{signed(wns)} / {signed(tns)} / {int(failing)}")
        table.append([label] + cells)
    return table


# PORT BUDGETS

def read_budgets(folder):
    path = folder / "budgets.tsv"
    lines = read_lines(path)
    if not lines:
        raise InputError(f"{path}: empty")
    header = lines[0].split("\t")
    missing = [column for column in BUDGET_COLUMNS if column not in header]
    if missing:
        raise InputError(f"{path}: missing columns {', '.join(missing)}")
    rows = []
    for number_, line in enumerate(lines[1:], 2):
        where = f"{path}:{number_}"
        fields = line.split("\t")
        if len(fields) != len(header):
            raise InputError(f"{where}: expected {len(header)} fields, got {len(fields)}: {line!r}")
        row = dict(zip(header, fields))
        if row["note"] in UNTIMED_NOTES:
            continue
        for column in BUDGET_COLUMNS[6:10]:
            row[column] = number(row[column], f"{where} {column}")
        row["bits"] = int(number(row["bits"], f"{where} bits"))
        rows.append(row)
    if not rows:
        raise InputError(f"{path}: no timed port groups")
    return rows


def pair(row, setup, hold):
    return f"{signed(row[setup])} / {signed(row[hold])}"


def group_table(rows, level, mode):
    selected = [row for row in rows if row["level"] == level and row["mode"] == mode]
    if not selected:
        raise InputError(f"budgets.tsv: no {level} rows in {mode}")
    instances = sorted({row["instance"] for row in selected})
    groups = sorted({row["group"] for row in selected})
    by_key = {(row["instance"], row["group"]): row for row in selected}
    for instance in instances:
        for group in groups:
            if (instance, group) not in by_key:
                raise InputError(f"budgets.tsv: {level} {mode} has no group {group} for {instance}")
    for group in groups:
        shapes = {(by_key[(instance, group)]["direction"], by_key[(instance, group)]["bits"]) for instance in instances}
        if len(shapes) != 1:
            raise InputError(f"budgets.tsv: {level} group {group} differs between instances: {shapes}")
    return instances, groups, by_key


def bank_table(rows, setup, hold):
    instances, groups, by_key = group_table(rows, "tps_bank", "func")
    header = ["port", "dir", "bits"] + [f"``{instance}``" for instance in instances]
    body = []
    for group in groups:
        first = by_key[(instances[0], group)]
        body.append([f"``{group}``", first["direction"], str(first["bits"])]
                    + [pair(by_key[(instance, group)], setup, hold) for instance in instances])
    return header, body


def sequencer_table(rows):
    instances, groups, by_key = group_table(rows, "tps_seq", "func")
    if len(instances) != 1:
        raise InputError(f"budgets.tsv: expected one tps_seq instance, got {instances}")
    header = ["port", "dir", "bits", "flat slack", "outside share left"]
    body = []
    for group in groups:
        row = by_key[(instances[0], group)]
        body.append([f"``{group}``", row["direction"], str(row["bits"]),
                     pair(row, "setup_wns_SS_ps", "hold_wns_FF_ps"),
                     pair(row, "outside_setup_left_SS_ps", "outside_hold_left_FF_ps")])
    return header, body


def scan_shift_table(rows):
    selected = [row for row in rows if row["mode"] == "shift"]
    if not selected:
        raise InputError("budgets.tsv: no shift rows, the shift sessions did not run")
    header = ["instance", "port", "dir", "bits", "flat slack", "outside share left"]
    body = []
    for row in sorted(selected, key=lambda row: (row["instance"], row["group"])):
        body.append([f"``{row['instance']}``", f"``{row['group']}``", row["direction"], str(row["bits"]),
                     pair(row, "setup_wns_SS_ps", "hold_wns_FF_ps"),
                     pair(row, "outside_setup_left_SS_ps", "outside_hold_left_FF_ps")])
    return header, body


# OUTPUT

def list_table(header, body):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + body:
        lines.append(f"   * - {row[0]}")
        for cell in row[1:]:
            lines.append(f"     - {cell}" if cell else "     -")
    return "\n".join(lines)


def build(folder, name):
    if name in ("setup", "hold"):
        header = ["paths"] + [f"{mode}, {corner}" for mode, corner in SESSIONS]
        return list_table(header, slack_rows(folder, name))
    rows = read_budgets(folder)
    if name == "bank-slack":
        return list_table(*bank_table(rows, "setup_wns_SS_ps", "hold_wns_FF_ps"))
    if name == "bank-outside":
        return list_table(*bank_table(rows, "outside_setup_left_SS_ps", "outside_hold_left_FF_ps"))
    if name == "sequencer":
        return list_table(*sequencer_table(rows))
    return list_table(*scan_shift_table(rows))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flat", type=Path, default=Path("build/figures/flat"))
    parser.add_argument("--table", choices=TABLES + ["all"], default="all")
    args = parser.parse_args()

    names = TABLES if args.table == "all" else [args.table]
    try:
        if not args.flat.is_dir():
            raise InputError(f"{args.flat}: no such folder")
        blocks = [build(args.flat, name) for name in names]
    except InputError as error:
        sys.exit(f"integration_tables: {error}")
    print("\n\n".join(blocks))


if __name__ == "__main__":
    main()
