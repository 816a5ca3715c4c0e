import re
import sys

import odb

from physical import Level, crossing_flops, scan_domains, tie_cells


def free_ports(level, name, direction):
    """Scan ports that the netlist leaves unused: inputs without loads, outputs tied off."""
    ports = []
    for bterm in level.block.getBTerms():
        match = re.fullmatch(re.escape(name) + r"\[(\d+)\]", bterm.getName())
        if not match:
            continue
        net = bterm.getNet()
        if direction == "INPUT":
            free = net is None or not any(iterm.isInputSignal() for iterm in net.getITerms())
        else:
            free = net is None or tie_cells(net) is not None
        if free:
            ports.append((int(match.group(1)), bterm))
    return [bterm for _, bterm in sorted(ports, key=lambda port: port[0])]


def sweep(cells):
    """Remove tie cells and buffers whose outputs no longer reach anything."""
    removed = True
    while removed:
        removed = False
        for inst in list(cells):
            outputs = [iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal()]
            if any(net is not None and (net.getBTerms() or any(load.isInputSignal() for load in net.getITerms()))
                   for net in outputs):
                continue
            cells.remove(inst)
            odb.dbInst.destroy(inst)
            for net in outputs:
                if net is not None and not net.getITerms() and not net.getBTerms():
                    odb.dbNet.destroy(net)
            removed = True


def location(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def order_strip(units, north):
    """Up the west half of a strip and down the east half, so both ends lie at the south,
    or down and up when the scan ports are on the north edge."""
    if not units:
        return []
    xs = sorted(location(unit[0])[0] for unit in units)
    middle = xs[len(xs) // 2]
    west = [unit for unit in units if location(unit[0])[0] < middle]
    east = [unit for unit in units if location(unit[0])[0] >= middle]
    sign = -1 if north else 1
    west.sort(key=lambda unit: sign * location(unit[0])[1])
    east.sort(key=lambda unit: -sign * location(unit[0])[1])
    return west + east


def build_chains(flops, count, crossings, north):
    # A synchronizer's first stage travels with the flop that it feeds, so it is never
    # the last of a chain and its output reaches nothing but its own second stage.
    members = set(flops)
    followers = {first: second for first, second in crossings.items()
                 if second is not None and second in members}
    seconds = set(followers.values())
    units = []
    for flop in flops:
        if flop in seconds:
            continue
        units.append([flop, followers[flop]] if flop in followers else [flop])

    # Strips of equal flop count from west to east, one a chain.
    units.sort(key=lambda unit: location(unit[0])[0])
    total = sum(len(unit) for unit in units)
    strips = [[] for _ in range(count)]
    done = 0
    for unit in units:
        strips[min(count - 1, done * count // max(total, 1))].append(unit)
        done += len(unit)
    chains = [order_strip(strip, north) for strip in strips]

    # No chain ends on a flop fed from another clock either.
    for chain in chains:
        for index in range(len(chain) - 1, -1, -1):
            if chain[index][-1] not in crossings:
                chain.append(chain.pop(index))
                break
    return [[flop for unit in chain for flop in unit] for chain in chains]


def connect_output(bterm, net, dead):
    old = bterm.getNet()
    if old is not None:
        dead.extend(tie_cells(old) or [])
    bterm.disconnect()
    bterm.connect(net)


def main():
    level_name, source, target = sys.argv[1:4]
    level = Level(level_name, source)
    block = level.block
    plan = level.setting("scan_chains").split()
    plan = list(zip(plan[0::2], (int(count) for count in plan[1::2])))

    domains = scan_domains(block)
    unknown = [root for root in domains if root not in dict(plan)]
    if unknown:
        raise SystemExit(f"scan flops on clocks without chains: {unknown}")
    crossings = crossing_flops(domains)

    # STITCHING
    inputs = free_ports(level, "scan_in", "INPUT")
    outputs = free_ports(level, "scan_out", "OUTPUT")
    needed = sum(count for _, count in plan)
    if len(inputs) < needed or len(outputs) < needed:
        raise SystemExit(f"{needed} chains need free ports, found {len(inputs)} scan_in and {len(outputs)} scan_out")
    # The chains end at the edge that holds the scan ports.
    die = level.die()
    north = all(bterm.getBBox().yMin() > (die.yMin() + die.yMax()) / 2 for bterm in inputs + outputs)
    enable = block.findBTerm("scan_en").getNet()
    port = 0
    dead = []
    for root, count in plan:
        flops = domains.get(root, [])
        for chain in build_chains(flops, count, crossings, north):
            scan_in, scan_out = inputs[port], outputs[port]
            port += 1
            net = scan_in.getNet()
            if net is None:
                net = odb.dbNet.create(block, f"{scan_in.getName()}_net")
                scan_in.connect(net)
            for flop in chain:
                flop.findITerm("SE").connect(enable)
                flop.findITerm("SI").connect(net)
                net = flop.findITerm("QN").getNet()
                if net is None:
                    net = odb.dbNet.create(block, f"{flop.getName()}_scan")
                    flop.findITerm("QN").connect(net)
            connect_output(scan_out, net, dead)
            print(f"{scan_in.getName()} -> {scan_out.getName()}: {len(chain)} flops on {root}")
    sweep(list(dict.fromkeys(dead)))
    synchronizers = sum(1 for second in crossings.values() if second is not None)
    print(f"{synchronizers} synchronizers kept whole, {len(crossings) - synchronizers} other flops "
          f"fed from another clock kept off the chain ends")
    level.write(target)


main()
