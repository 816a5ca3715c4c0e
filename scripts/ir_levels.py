import argparse
import csv
import re
import sys
import time
import tomllib
import traceback
from pathlib import Path

import odb
import openroad

RAILS = ("VDD", "VSS")
PROBE_SIZE = 120                       # nm, one M5 strap width
PROBE_LAYER = "M5"
HAND_OVER_VIA = "via5_6"               # the top's vias onto the partitions' M5 straps


class Unmeasured(Exception):
    pass


def log(message):
    print(f"[{time.strftime('%H:%M:%S')}] {message}", flush=True)


def pairs(entries, option):
    found = {}
    for entry in entries:
        level, sep, value = entry.partition("=")
        if not sep or not value:
            raise Unmeasured(f"{option} {entry}: expected LEVEL=PATH")
        found[level] = Path(value)
    return found


def tcl_words(path, variable):
    """The quoted words of one `set ::so::VARIABLE ...` line, Tcl escapes removed."""
    prefix = f"set ::so::{variable} "
    with open(path) as script:
        for line in script:
            if line.startswith(prefix):
                words = re.findall(r'"((?:[^"\\]|\\.)*)"', line[len(prefix):])
                return [word.replace("\\", "") for word in words]
    raise Unmeasured(f"{path} sets no {variable}")


def tcl_table(path, variable):
    words = tcl_words(path, variable)
    if not words or len(words) % 2:
        raise Unmeasured(f"{path}: {variable} is not a list of pairs")
    return {words[i]: float(words[i + 1]) for i in range(0, len(words), 2)}


def tcl_sources(path):
    words = tcl_words(path, "sources")
    if not words or len(words) % 5:
        raise Unmeasured(f"{path}: the source list is not layer and box")
    return [(words[i], *map(int, words[i + 1:i + 5])) for i in range(0, len(words), 5)]


def plain(name):
    return name.replace("\\", "")


def same_size(via, source):
    mine, theirs = via.getBBox(), source.getBBox()
    if (mine.xMax() - mine.xMin(), mine.yMax() - mine.yMin()) != \
            (theirs.xMax() - theirs.xMin(), theirs.yMax() - theirs.yMin()):
        raise Unmeasured(f"via {source.getName()} differs between the top and a partition")
    return via


def copy_via(block, tech, source):
    """The top's via for a partition's via, made from the same parameters when the top has none."""
    found = block.findVia(source.getName())
    if found:
        return same_size(found, source)
    via = odb.dbVia.create(block, source.getName())
    if source.hasParams():
        given = source.getViaParams()
        params = odb.dbViaParams()
        for field in ("XCutSize", "YCutSize", "XCutSpacing", "YCutSpacing", "XTopEnclosure", "YTopEnclosure",
                      "XBottomEnclosure", "YBottomEnclosure", "NumCutRows", "NumCutCols", "XOrigin", "YOrigin",
                      "XTopOffset", "YTopOffset", "XBottomOffset", "YBottomOffset"):
            getattr(params, "set" + field)(getattr(given, "get" + field)())
        params.setCutLayer(tech.findLayer(given.getCutLayer().getName()))
        params.setTopLayer(tech.findLayer(given.getTopLayer().getName()))
        params.setBottomLayer(tech.findLayer(given.getBottomLayer().getName()))
        via.setViaParams(params)
    else:
        for box in source.getBoxes():
            odb.dbBox.create(via, tech.findLayer(box.getTechLayer().getName()),
                             box.xMin(), box.yMin(), box.xMax(), box.yMax())
    return same_size(via, source)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="the top level's name")
    parser.add_argument("--odb", action="append", default=[], metavar="LEVEL=ODB",
                        help="each level's final database")
    parser.add_argument("--signoff", action="append", default=[], metavar="LEVEL=DIR",
                        help="each level's sign-off folder, whose ir/RAIL.tcl gives power and sources")
    parser.add_argument("--limit", type=float, default=3.0, help="percent of the supply, per rail, levels added")
    parser.add_argument("--top-limits", type=Path, help="the top's limits file, whose ir_drop_pct is its share")
    parser.add_argument("--rails", nargs="+", default=list(RAILS), choices=RAILS)
    parser.add_argument("--cut-vias", metavar="INSTANCE",
                        help="remove the top's M5-M6 vias over this partition except its northmost row")
    parser.add_argument("--layer-probes", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"),
                        help="also report the drop on M6 to M9 at the grid's vias inside this box (um)")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    # INPUTS
    odbs = pairs(args.odb, "--odb")
    signoff = pairs(args.signoff, "--signoff")
    if args.top not in odbs:
        raise Unmeasured(f"no --odb for the top {args.top}")
    if set(odbs) != set(signoff):
        raise Unmeasured("--odb and --signoff must name the same levels")
    scripts = {(level, rail): folder / "ir" / f"{rail}.tcl" for level, folder in signoff.items() for rail in RAILS}
    missing = [str(path) for path in [*odbs.values(), *scripts.values()] if not path.is_file()]
    if missing:
        raise Unmeasured("missing inputs: " + ", ".join(missing))
    top_share = None
    if args.top_limits:
        with open(args.top_limits, "rb") as limits:
            top_share = tomllib.load(limits).get("limits", {}).get("ir_drop_pct")
        if top_share is None:
            raise Unmeasured(f"{args.top_limits} gives no ir_drop_pct")

    # Power is each level's own from its sign-off run, macro power included, so
    # a partition's cells carry the activity of its own run's workload.
    watts = {key: tcl_table(path, "watts") for key, path in scripts.items()}
    top_script = scripts[args.top, "VDD"]
    ohms = tcl_table(top_script, "ohms")
    volts = float(tcl_words(top_script, "volts")[0])
    sources = {rail: tcl_sources(scripts[args.top, rail]) for rail in RAILS}

    # TOP DATABASE
    # The flat database is built in a database of its own, written and read
    # back for the analysis. analyze_power_grid asks the timer for each cell's
    # library, and the timer crashes on the probe library unless it was there
    # when the database was read.
    openroad.set_thread_count(args.threads)
    db = odb.dbDatabase.create()
    odb.read_db(db, str(odbs[args.top]))
    block = db.getChip().getBlock()
    top_tech = db.getTech()
    nets = {rail: block.findNet(rail) for rail in RAILS}
    partitions = [inst for inst in block.getInsts() if inst.getMaster().getName() in odbs]
    levels = {inst.getName(): inst.getMaster().getName() for inst in partitions}
    unplaced = set(odbs) - {args.top} - set(levels.values())
    if unplaced:
        raise Unmeasured(f"{odbs[args.top]} holds no instance of {', '.join(sorted(unplaced))}")
    for inst in partitions:
        if inst.getOrient() != "R0":
            raise Unmeasured(f"{inst.getName()} is placed {inst.getOrient()}, and only R0 partitions are copied")
    log(f"read {odbs[args.top]}, partitions " + ", ".join(f"{k} ({v})" for k, v in levels.items()))

    def connect_supplies(inst):
        for iterm in inst.getITerms():
            kind = iterm.getSigType()
            if kind in ("POWER", "GROUND"):
                rail = iterm.getMTerm().getName()
                if rail not in nets or (kind == "POWER") != (rail == "VDD"):
                    raise Unmeasured(f"{inst.getName()}: supply pin {rail} is neither VDD nor VSS")
                iterm.connect(nets[rail])

    # PARTITION CONTENTS
    # Cells with no power in the partition's run are left out: they draw no
    # current, and the grid is the same without them.
    copied = {}
    for master_name in sorted(set(levels.values())):
        part_db = odb.dbDatabase.create()
        odb.read_db(part_db, str(odbs[master_name]))
        part_block = part_db.getChip().getBlock()
        power = watts[master_name, "VDD"]
        cells = [inst for inst in part_block.getInsts()
                 if power.get(plain(inst.getName()), 0.0) > 0 or inst.getMaster().isBlock()]
        unpowered = [inst.getName() for inst in cells if plain(inst.getName()) not in power]
        if unpowered:
            raise Unmeasured(f"{master_name}: no power for {', '.join(unpowered)}")
        for partition in (p for p in partitions if p.getMaster().getName() == master_name):
            dx, dy = partition.getLocation()
            prefix = partition.getName() + "/"
            for inst in cells:
                master = db.findMaster(inst.getMaster().getName())
                if master is None:
                    raise Unmeasured(f"the top's database has no master {inst.getMaster().getName()}")
                copy = odb.dbInst.create(block, master, prefix + inst.getName())
                x, y = inst.getTransform().getOffset()
                copy.setTransform(odb.dbTransform(inst.getOrient(), odb.Point(x + dx, y + dy)))
                copy.setPlacementStatus("FIRM")
                connect_supplies(copy)
                copied[copy.getName()] = (partition.getName(), power.get(plain(inst.getName()), 0.0))
            for rail in RAILS:
                net = nets[rail]
                for swire in part_block.findNet(rail).getSWires():
                    wire = odb.dbSWire.create(net, "ROUTED")
                    for box in swire.getWires():
                        if box.isVia():
                            x, y = box.getViaXY()
                            if box.getTechVia():
                                via = top_tech.findVia(box.getTechVia().getName())
                            else:
                                via = copy_via(block, top_tech, box.getBlockVia())
                            odb.dbSBox.create(wire, via, x + dx, y + dy, box.getWireShapeType())
                        else:
                            odb.dbSBox.create(wire, top_tech.findLayer(box.getTechLayer().getName()),
                                              box.xMin() + dx, box.yMin() + dy, box.xMax() + dx, box.yMax() + dy,
                                              box.getWireShapeType())
        part_db.destroy(part_db)
    log(f"copied {len(copied)} partition cells with power, and the partitions' supply wires")

    # HAND-OVER VIAS
    # The top's M5-M6 vias over a partition are where the top hands its current
    # to the partition's straps.
    outlines = {inst.getName(): inst.getBBox() for inst in partitions}
    hand_over = {rail: [] for rail in RAILS}
    for rail in RAILS:
        for swire in nets[rail].getSWires():
            for box in swire.getWires():
                via = box.isVia() and (box.getBlockVia() or box.getTechVia())
                if not via or not via.getName().startswith(HAND_OVER_VIA):
                    continue
                x, y = box.getViaXY()
                for name, outline in outlines.items():
                    if outline.xMin() <= x <= outline.xMax() and outline.yMin() <= y <= outline.yMax():
                        hand_over[rail].append((name, x, y, box))
    for rail in RAILS:
        bare = set(levels) - {entry[0] for entry in hand_over[rail]}
        if bare:
            raise Unmeasured(f"no {HAND_OVER_VIA} via on {rail} over {', '.join(sorted(bare))}")

    # SELF-TEST CUT
    if args.cut_vias:
        if args.cut_vias not in levels:
            raise Unmeasured(f"--cut-vias: {args.cut_vias} is not a partition instance")
        for rail in RAILS:
            mine = [entry for entry in hand_over[rail] if entry[0] == args.cut_vias]
            north = max(entry[2] for entry in mine)
            for entry in mine:
                if entry[2] != north:
                    odb.dbSBox.destroy(entry[3])
                    hand_over[rail].remove(entry)
            kept = sum(1 for entry in hand_over[rail] if entry[0] == args.cut_vias)
            log(f"cut: {rail} keeps {kept} of {len(mine)} M5-M6 vias over {args.cut_vias}, "
                f"all at y {north / 1000:.3f} um")

    # PIN PROBES
    # A probe cell with no power sits on each hand-over via, so the voltage file
    # also gives the drop at the partitions' pins.
    probe_lib = odb.dbLib.create(db, "ir_levels_probe", top_tech, "/")
    probe_masters = {}
    for rail, sig_type in (("VDD", "POWER"), ("VSS", "GROUND")):
        master = odb.dbMaster.create(probe_lib, f"IR_PROBE_{rail}")
        master.setType("BLOCK")
        master.setWidth(PROBE_SIZE)
        master.setHeight(PROBE_SIZE)
        term = odb.dbMTerm.create(master, rail, "INOUT", sig_type)
        odb.dbBox.create(odb.dbMPin.create(term), top_tech.findLayer(PROBE_LAYER), 0, 0, PROBE_SIZE, PROBE_SIZE)
        master.setFrozen()
        probe_masters[rail] = master
    # LAYER PROBES
    # On request, a probe also sits on the upper layer of each grid via inside a
    # box, so that the drop can be followed from the bumps down to the pins.
    layer_probes = {}
    if args.layer_probes:
        box = [round(value * 1000) for value in args.layer_probes]
        upper = {"via5_6": "M6", "via6_7": "M7", "via7_8": "M8", "via8_9": "M9"}
        for rail, sig_type in (("VDD", "POWER"), ("VSS", "GROUND")):
            for layer_name in upper.values():
                master = odb.dbMaster.create(probe_lib, f"IR_PROBE_{rail}_{layer_name}")
                master.setType("BLOCK")
                master.setWidth(PROBE_SIZE)
                master.setHeight(PROBE_SIZE)
                term = odb.dbMTerm.create(master, rail, "INOUT", sig_type)
                odb.dbBox.create(odb.dbMPin.create(term), top_tech.findLayer(layer_name), 0, 0, PROBE_SIZE, PROBE_SIZE)
                master.setFrozen()
                probe_masters[rail, layer_name] = master
        for rail in RAILS:
            for swire in nets[rail].getSWires():
                for shape in list(swire.getWires()):
                    via = shape.isVia() and (shape.getBlockVia() or shape.getTechVia())
                    layer_name = via and next((layer for prefix, layer in upper.items()
                                               if via.getName().startswith(prefix)), None)
                    if not layer_name:
                        continue
                    x, y = shape.getViaXY()
                    if not (box[0] <= x <= box[2] and box[1] <= y <= box[3]):
                        continue
                    probe = odb.dbInst.create(block, probe_masters[rail, layer_name],
                                              f"ir_layer_{rail}_{len(layer_probes)}")
                    probe.setLocation(x - PROBE_SIZE // 2, y - PROBE_SIZE // 2)
                    probe.setPlacementStatus("FIRM")
                    connect_supplies(probe)
                    layer_probes[probe.getName()] = layer_name
        log(f"{len(layer_probes)} layer probes in {' '.join(f'{value:g}' for value in args.layer_probes)} um")

    probes = {}
    for rail in RAILS:
        for index, (name, x, y, _) in enumerate(hand_over[rail]):
            probe = odb.dbInst.create(block, probe_masters[rail], f"ir_probe_{rail}_{index}")
            probe.setLocation(x - PROBE_SIZE // 2, y - PROBE_SIZE // 2)
            probe.setPlacementStatus("FIRM")
            connect_supplies(probe)
            probes[probe.getName()] = name

    for inst in partitions:
        odb.dbInst.destroy(inst)

    # SOURCES
    # Each rail is fed at the bump points of the top's sign-off run. Its block
    # pins become plain wires, so that they are not sources too.
    for rail in RAILS:
        net = nets[rail]
        wire = odb.dbSWire.create(net, "ROUTED")
        for term in net.getBTerms():
            for pin in term.getBPins():
                for box in pin.getBoxes():
                    odb.dbSBox.create(wire, box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax(),
                                      "STRIPE")
                odb.dbBPin.destroy(pin)
        terms = list(net.getBTerms())
        term = terms[0] if terms else odb.dbBTerm.create(net, f"{rail}_bumps")
        pin = odb.dbBPin.create(term)
        for layer_name, x1, y1, x2, y2 in sources[rail]:
            odb.dbBox.create(pin, top_tech.findLayer(layer_name), x1, y1, x2, y2)
        pin.setPlacementStatus("FIRM")

    args.out.mkdir(parents=True, exist_ok=True)
    flat_path = args.out / "flat.odb"
    odb.write_db(db, str(flat_path))
    db.destroy(db)
    tech = openroad.Tech()
    design = openroad.Design(tech)
    design.readDb(str(flat_path))
    block = design.getBlock()
    log(f"wrote and read {flat_path}")

    # RESISTANCE
    # The sign-off analysis sets every layer from its own table, which agrees
    # with the kit's extraction on M1 to M7 and gives M8, M9 and their vias,
    # which the platform leaves without resistance. That table is used here.
    for layer_name, value in ohms.items():
        layer = tech.getDB().getTech().findLayer(layer_name)
        if layer is None:
            raise Unmeasured(f"no layer {layer_name} for the resistance table")
        layer.setResistance(value)

    # POWER
    top_power = watts[args.top, "VDD"]
    table_path = args.out / "instance_power.tsv"
    with open(table_path, "w") as table:
        for inst in block.getInsts():
            name = inst.getName()
            if name in copied:
                value = copied[name][1]
            elif name in probes or name in layer_probes:
                value = 0.0
            else:
                value = top_power.get(plain(name), 0.0)
            table.write(f"{name}\t{value!r}\n")
    own_w = sum(value for name, value in top_power.items() if name not in levels)
    part_w = sum(value for _, value in copied.values())
    log(f"power {(own_w + part_w) * 1e3:.2f} mW: top cells {own_w * 1e3:.2f} mW, partitions {part_w * 1e3:.2f} mW")
    design.evalTclString(f"""
set_pdnsim_net_voltage -net VDD -voltage {volts}
set_pdnsim_net_voltage -net VSS -voltage 0
set scene [sta::cmd_scene]
set block [ord::get_db_block]
set table [open {{{table_path}}}]
while {{[gets $table line] >= 0}} {{
  lassign [split $line \\t] name watts
  psm::set_inst_power [$block findInst $name] $scene $watts
}}
close $table
""")

    # ANALYSIS
    results = {}
    for rail in args.rails:
        voltage_file = args.out / f"{rail}.voltage.csv"
        voltage_file.unlink(missing_ok=True)
        log(f"analyze_power_grid {rail}")
        design.evalTclString(f"analyze_power_grid -net {rail} -voltage_file {{{voltage_file}}}")
        if not voltage_file.is_file():
            raise Unmeasured(f"analyze_power_grid wrote no voltages for {rail}")
        worst = {}
        pins = {}
        layers = {}
        with open(voltage_file) as handle:
            for row in csv.DictReader(handle):
                name = row["Instance"]
                value = float(row["Voltage"])
                drop = (volts - value if rail == "VDD" else value) / volts * 100
                if name in probes:
                    pins.setdefault(probes[name], []).append(drop)
                    continue
                if name in layer_probes:
                    layers.setdefault(layer_probes[name], []).append(
                        (drop, float(row["X location"]), float(row["Y location"])))
                    continue
                level = copied[name][0] if name in copied else args.top
                if level not in worst or drop > worst[level][0]:
                    worst[level] = (drop, name, float(row["X location"]), float(row["Y location"]))
        unread = ({args.top} | set(levels)) - set(worst)
        if unread:
            raise Unmeasured(f"{voltage_file} gives no cell of {', '.join(sorted(unread))}")
        bare = set(levels) - set(pins)
        if bare:
            raise Unmeasured(f"{voltage_file} gives no pin probe of {', '.join(sorted(bare))}")
        if layer_probes and not layers:
            raise Unmeasured(f"{voltage_file} gives no layer probe")
        results[rail] = (worst, pins, layers)

    # REPORT
    lines = [f"flat static IR drop of {args.top} with its partitions, {volts:g} V, "
             f"{(own_w + part_w) * 1e3:.2f} mW"]
    failed = False
    for rail in args.rails:
        worst, pins, layers = results[rail]
        level, (drop, name, x, y) = max(worst.items(), key=lambda item: item[1][0])
        where = f"{level} ({levels[level]})" if level in levels else f"{args.top} cells"
        verdict = "PASS" if drop <= args.limit else "FAIL"
        failed |= verdict == "FAIL"
        pin_at = max(pins, key=lambda part: max(pins[part]))
        pin_worst = max(pins[pin_at])
        top_part = max(pin_worst, worst[args.top][0])
        lines.append(f"{rail} worst {drop:.3f}% ({drop * volts * 10:.2f} mV) at {x:.3f} {y:.3f} um in {where}, "
                     f"cell {name}: {verdict} against {args.limit:g}%")
        share = ""
        if top_share is not None:
            share = f", {'within' if top_part <= top_share else 'over'} the top's {top_share:g}%"
        lines.append(f"{rail} top part {top_part:.3f}%: partition pins up to {pin_worst:.3f}% ({pin_at}), "
                     f"top cells up to {worst[args.top][0]:.3f}%{share}")
        for part in sorted(pins):
            own = worst[part][0]
            lines.append(f"{rail}   {part:8s} pins {min(pins[part]):.3f}% to {max(pins[part]):.3f}% "
                         f"over {len(pins[part])} vias, cells up to {own:.3f}%, "
                         f"{own - max(pins[part]):.3f}% beyond its worst pin")
        for layer_name in sorted(layers):
            drops = sorted(layers[layer_name], reverse=True)
            drop, x, y = drops[0]
            lines.append(f"{rail}   {layer_name} in the box: {len(drops)} vias, worst {drop:.3f}% at {x:.3f} {y:.3f} um, "
                         f"median {drops[len(drops) // 2][0]:.3f}%")
    summary = "\n".join(lines)
    print(summary, flush=True)
    (args.out / "ir_levels.txt").write_text(summary + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        status = main()
    except Unmeasured as error:
        print(f"ERROR ir_levels: {error}", flush=True)
        status = 2
    except Exception:
        traceback.print_exc()
        print("ERROR ir_levels: the analysis stopped", flush=True)
        status = 2
    sys.exit(status)
