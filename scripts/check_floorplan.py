import fnmatch
import re
import sys
import tomllib

from physical import PASS_THROUGH, SCAN_FLOP, Level, bus_bits, clock_root, crossing_flops, scan_domains, tie_cells

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, what, detail=""):
        print(f"{'PASS' if passed else 'FAIL'} {what}{': ' + detail if detail else ''}")
        if not passed:
            self.failures += 1


def boxes_overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def box_um(level, box):
    return (level.to_um(box.xMin()), level.to_um(box.yMin()), level.to_um(box.xMax()), level.to_um(box.yMax()))


def grown(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def macros_of(level):
    return [inst for inst in level.block.getInsts() if inst.getMaster().isBlock()]


def std_cell_area(level):
    area = 0.0
    for inst in level.block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getName().startswith(PHYSICAL_ONLY):
            continue
        area += level.to_um(master.getWidth()) * level.to_um(master.getHeight())
    return area


def free_core_area(level, halo):
    core = box_um(level, level.core())
    area = (core[2] - core[0]) * (core[3] - core[1])
    for inst in macros_of(level):
        box = grown(box_um(level, inst.getBBox()), halo)
        width = min(box[2], core[2]) - max(box[0], core[0])
        height = min(box[3], core[3]) - max(box[1], core[1])
        area -= max(width, 0) * max(height, 0)
    return area


def check_utilization(report, start, placed, halo):
    band = [float(value) for value in start.setting("utilization_band").split()]
    at_start = std_cell_area(start) / free_core_area(start, halo)
    report.check(band[0] <= at_start <= band[1], "utilization at the start of placement",
                 f"{at_start:.3f} in [{band[0]}, {band[1]}]")
    placed_max = float(placed.setting("utilization_placed_max"))
    after = std_cell_area(placed) / free_core_area(placed, halo)
    report.check(after <= placed_max, "utilization after placement", f"{after:.3f} <= {placed_max}")


def signal_pin_edge(level, inst):
    """The side of a macro that carries its signal pins."""
    box = box_um(level, inst.getBBox())
    sides = {"west": 0, "east": 0, "south": 0, "north": 0}
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        ok, x, y = iterm.getAvgXY()
        if not ok:
            continue
        x, y = level.to_um(x), level.to_um(y)
        distances = {"west": x - box[0], "east": box[2] - x, "south": y - box[1], "north": box[3] - y}
        sides[min(distances, key=distances.get)] += 1
    return max(sides, key=sides.get)


def legalized(level):
    """Whether the cells sit on row sites, as they do after detailed placement."""
    rows = list(level.block.getRows())
    if not rows:
        return False
    site = rows[0].getSite()
    width, height = site.getWidth(), site.getHeight()
    origin_x, origin_y = rows[0].getOrigin()
    cells = [inst for inst in level.block.getInsts() if not inst.getMaster().isBlock() and inst.isPlaced()]
    on_sites = sum(1 for inst in cells
                   if (inst.getLocation()[0] - origin_x) % width == 0 and (inst.getLocation()[1] - origin_y) % height == 0)
    return on_sites == len(cells)


def check_outline(report, level, limits):
    die = box_um(level, level.die())
    core = box_um(level, level.core())
    width, height = die[2] - die[0], die[3] - die[1]
    figures = {"die_width_um": width, "die_height_um": height, "die_area_um2": width * height}
    print(f"note: die {width:.3f} x {height:.3f} um")
    for goal in limits.get("goal", []):
        if goal.get("figure") not in figures:
            continue
        value = figures[goal["figure"]]
        low, high = goal.get("min", float("-inf")), goal.get("max", float("inf"))
        report.check(low <= value <= high, f"{goal['figure']} within the locked bound",
                     f"{value:.3f} against {low} to {high}")
    frozen = level.setting("die_size", "")
    if frozen:
        frozen_width, frozen_height = (float(value) for value in frozen.split())
        report.check(abs(width - frozen_width) < 1e-3 and abs(height - frozen_height) < 1e-3,
                     "die at the frozen outline", f"{width:.3f} x {height:.3f} against {frozen_width} x {frozen_height} um")
    margin = float(level.setting("core_margin"))
    inset = [core[0] - die[0], core[1] - die[1], die[2] - core[2], die[3] - core[3]]
    report.check(all(abs(side - margin) < 1e-3 for side in inset), f"core {margin} um inside the die on every side",
                 " ".join(f"{side:.3f}" for side in inset))


def check_macros(report, level, halo):
    macros = macros_of(level)
    if not macros:
        return
    core = box_um(level, level.core())
    middle = (core[0] + core[2]) / 2
    grid = level.tech.getManufacturingGrid() if level.tech.hasManufacturingGrid() else 1
    for inst in macros:
        name = inst.getName()
        box = box_um(level, inst.getBBox())
        inside = box[0] >= core[0] - 1e-6 and box[1] >= core[1] - 1e-6 and box[2] <= core[2] + 1e-6 and box[3] <= core[3] + 1e-6
        report.check(inside, f"{name} inside the core")
        report.check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"{name} fixed", inst.getPlacementStatus())
        x, y = inst.getLocation()
        report.check(x % grid == 0 and y % grid == 0, f"{name} on the manufacturing grid")

        # The strip in front of the pin edge must be free of other macros and inside the core.
        edge = signal_pin_edge(level, inst)
        front = {"west": (box[0] - 2 * halo, box[1], box[0], box[3]),
                 "east": (box[2], box[1], box[2] + 2 * halo, box[3]),
                 "south": (box[0], box[1] - 2 * halo, box[2], box[1]),
                 "north": (box[0], box[3], box[2], box[3] + 2 * halo)}[edge]
        blocked = [other.getName() for other in macros
                   if other is not inst and boxes_overlap(front, box_um(level, other.getBBox()))]
        open_front = front[0] >= core[0] - 1e-6 and front[2] <= core[2] + 1e-6 and front[1] >= core[1] - 1e-6 and front[3] <= core[3] + 1e-6
        report.check(not blocked and open_front, f"{name} pins face open core ({edge}, {inst.getOrient()})",
                     ", ".join(blocked))
        if fnmatch.fnmatch(inst.getMaster().getName(), level.setting("data_macro", "-")):
            toward = "east" if (box[0] + box[2]) / 2 < middle else "west"
            report.check(edge == toward, f"{name} pins face the centre", f"{edge}")

        for other in macros:
            if other.getName() > name and boxes_overlap(box, box_um(level, other.getBBox())):
                report.check(False, f"{name} clear of {other.getName()}")

    # KEEP-OUTS
    # Rows are cut around every macro with its halo, so no row may reach into a halo. Cells
    # are held off the macros only once they are legalized, since global placement lets
    # them overlap.
    keepouts = [(inst.getName(), box_um(level, inst.getBBox())) for inst in macros]
    intruding_rows = [f"{row.getName()} in {name}" for row in level.block.getRows() for name, box in keepouts
                      if boxes_overlap(box_um(level, row.getBBox()), grown(box, halo - 1e-3))]
    report.check(not intruding_rows, f"no row within {halo} um of a macro", ", ".join(intruding_rows[:5]))
    minimum = float(level.setting("min_row_width"))
    short = [row.getName() for row in level.block.getRows()
             if level.to_um(row.getBBox().xMax() - row.getBBox().xMin()) < minimum]
    report.check(not short, f"no row under {minimum} um", ", ".join(short[:5]))
    if not legalized(level):
        print("note: cells are not legalized yet, so cells on macros are not judged")
        return
    intruders = []
    for inst in level.block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        cell = box_um(level, inst.getBBox())
        x, y = (cell[0] + cell[2]) / 2, (cell[1] + cell[3]) / 2
        intruders += [f"{inst.getName()} in {name}" for name, box in keepouts
                      if box[0] < x < box[2] and box[1] < y < box[3]]
    report.check(not intruders, "no cell on a macro", ", ".join(intruders[:5]))


def expected_edges(level):
    edges = {}
    for edge in level.design.evalTclString("array names ::pin_layers").split():
        layers = level.design.evalTclString(f"set ::pin_layers({edge})").split()
        order_file = level.setting(f"pin_order({edge})", "")
        if order_file:
            with open(order_file) as lines:
                names = [line.split("#")[0].split()[:1] for line in lines]
            names = [name[0] for name in names if name]
        else:
            names = []
            for group in level.design.evalTclString(f"set ::pin_groups({edge})").split():
                names += [bterm.getName() for bterm in bus_bits(level, group)]
        for name in names:
            edges[name] = (edge, layers)
        edges.setdefault(f"order {edge}", names)
    return edges


def check_pins(report, level):
    die = box_um(level, level.die())
    expected = expected_edges(level)
    wrong = []
    positions = {}
    for bterm in level.block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        pins = list(bterm.getBPins())
        if name not in expected or not pins:
            wrong.append(f"{name} has no edge")
            continue
        edge, layers = expected[name]
        for pin in pins:
            for box in pin.getBoxes():
                layer = box.getTechLayer().getName()
                rect = box_um(level, box)
                touches = {"south": abs(rect[1] - die[1]) < 1e-6, "north": abs(rect[3] - die[3]) < 1e-6,
                           "west": abs(rect[0] - die[0]) < 1e-6, "east": abs(rect[2] - die[2]) < 1e-6}
                if layer not in layers or not touches[edge]:
                    wrong.append(f"{name} on {layer} off the {edge} edge")
                positions[name] = (rect[0] + rect[2]) / 2 if edge in ("south", "north") else (rect[1] + rect[3]) / 2
    report.check(not wrong, "pins on their edges and layers", ", ".join(wrong[:5]))

    for key, names in expected.items():
        if not key.startswith("order "):
            continue
        along = [positions[name] for name in names if name in positions]
        report.check(all(a < b for a, b in zip(along, along[1:])), f"pin order along the {key[6:]} edge",
                     f"{len(along)} pins")


def check_layers(report, level, limits):
    routing = limits.get("routing", {})
    top_layer = routing.get("top_layer")
    top_supply = routing.get("top_supply_layer")
    max_signal = level.setting("max_routing_layer")
    report.check(top_layer is None or LAYER_ORDER.index(max_signal) <= LAYER_ORDER.index(top_layer),
                 "signal layers within the limit", f"{max_signal} against {top_layer}")
    high_pins = [bterm.getName() for bterm in level.block.getBTerms()
                 if bterm.getSigType() not in ("POWER", "GROUND")
                 for pin in bterm.getBPins() for box in pin.getBoxes()
                 if top_layer and LAYER_ORDER.index(box.getTechLayer().getName()) > LAYER_ORDER.index(top_layer)]
    report.check(not high_pins, "signal pins within the limit", ", ".join(high_pins[:5]))
    supply_layers = set()
    for net in level.block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia():
                    supply_layers.add(box.getTechLayer().getName())
    highest = max(supply_layers, key=LAYER_ORDER.index) if supply_layers else None
    report.check(highest is not None and (top_supply is None or LAYER_ORDER.index(highest) <= LAYER_ORDER.index(top_supply)),
                 "supply grid within the limit", f"{highest} against {top_supply}")


def check_supplies(report, level):
    loose = []
    for inst in level.block.getInsts():
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                net = iterm.getNet()
                if net is None or net.getSigType() != iterm.getSigType():
                    loose.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
    report.check(not loose, "every supply pin on its net", ", ".join(loose[:5]))
    unplaced = [inst.getName() for inst in level.block.getInsts() if not inst.isPlaced()]
    report.check(not unplaced, "every instance placed", ", ".join(unplaced[:5]))


def scan_loads(net):
    """Scan flops whose SI pin a net reaches, and the ports that it reaches, through buffers."""
    flops, ports = [], []
    nets = [net]
    while nets:
        net = nets.pop()
        ports += [bterm.getName() for bterm in net.getBTerms()]
        for iterm in net.getITerms():
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if not iterm.isInputSignal():
                continue
            if iterm.getMTerm().getName() == "SI" and re.fullmatch(SCAN_FLOP, master):
                flops.append(inst)
            elif re.match(PASS_THROUGH, master):
                nets += [out.getNet() for out in inst.getITerms() if out.isOutputSignal() and out.getNet() is not None]
    return flops, ports


def check_scan(report, level):
    block = level.block
    plan = level.setting("scan_chains").split()
    plan = dict(zip(plan[0::2], (int(count) for count in plan[1::2])))
    domains = scan_domains(block)
    first_stages = {first for first, second in crossing_flops(domains).items() if second is not None}
    root_of = {flop.getName(): root for root, flops in domains.items() for flop in flops}

    # Walk every chain from its scan_in port along the SI pins, through any buffers that
    # repair put on the way.
    chains = {}
    seen = set()
    for bterm in block.getBTerms():
        if not bterm.getName().startswith("scan_in[") or bterm.getNet() is None:
            continue
        net = bterm.getNet()
        flops = []
        while True:
            loads, ends = scan_loads(net)
            if len(loads) != 1 or loads[0].getName() in seen:
                break
            flop = loads[0]
            seen.add(flop.getName())
            flops.append(flop)
            net = flop.findITerm("QN").getNet()
            if net is None:
                break
        if not flops:
            continue
        ends = [name for name in ends if name.startswith("scan_out[")]
        clocks = {root_of.get(flop.getName()) for flop in flops}
        report.check(len(ends) == 1, f"chain from {bterm.getName()} ends on a scan_out port",
                     f"{len(flops)} flops, {ends[0] if ends else 'no end'}")
        report.check(len(clocks) == 1, f"chain from {bterm.getName()} on one clock", ", ".join(map(str, clocks)))
        report.check(flops[-1] not in first_stages, f"chain from {bterm.getName()} does not end on a synchronizer")
        for clock in clocks:
            chains[clock] = chains.get(clock, 0) + 1

    for clock, count in plan.items():
        report.check(chains.get(clock, 0) == count, f"scan chains on {clock}", f"{chains.get(clock, 0)} of {count}")
    unknown = set(chains) - set(plan)
    report.check(not unknown, "no chains on other clocks", ", ".join(map(str, unknown)))
    stray = [name for name in root_of if name not in seen]
    report.check(not stray, "every scan flop on a chain", f"{len(stray)} left, for example {stray[:3]}")
    loose = [flop.getName() for flops in domains.values() for flop in flops
             if flop.findITerm("SE").getNet() is None or clock_root(flop.findITerm("SE").getNet()) != "scan_en"]
    report.check(not loose, "every scan enable on scan_en", ", ".join(loose[:3]))
    unscanned = [inst.getName() for inst in block.getInsts()
                 if inst.getMaster().getName().startswith(("DFFHQN", "DFFLQN"))]
    report.check(not unscanned, "no plain flop left", ", ".join(unscanned[:3]))
    tied = [bterm.getName() for bterm in block.getBTerms()
            if bterm.getName().startswith("scan_out[") and bterm.getNet() is not None and tie_cells(bterm.getNet()) is not None]
    report.check(not tied, "no scan output tied off", ", ".join(tied))


def main():
    level_name, floorplan_path, placed_path = sys.argv[1:4]
    limits_path = sys.argv[4] if len(sys.argv) > 4 else f"signoff/{level_name}.limits.toml"
    report = Report()
    start = Level(level_name, floorplan_path)
    placed = Level(level_name, placed_path)
    with open(limits_path, "rb") as limits_file:
        limits = tomllib.load(limits_file)
    halo = float(placed.setting("macro_halo"))

    check_outline(report, start, limits)
    check_utilization(report, start, placed, halo)
    check_macros(report, placed, halo)
    check_pins(report, placed)
    check_layers(report, placed, limits)
    check_supplies(report, placed)
    check_scan(report, placed)

    print(f"{level_name}: {report.failures} failed")
    sys.exit(1 if report.failures else 0)


main()
