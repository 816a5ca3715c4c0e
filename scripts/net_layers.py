"""Routed length by layer of the nets that given instances drive.

    openroad -python -exit scripts/net_layers.py DATABASE.odb INSTANCE...
    openroad -python -exit scripts/net_layers.py DATABASE.odb --clock-nets

Prints, for each instance's output net, its sink count, the bounding box of its
pins and its routed wire length on each layer, read from the database's wires.
Diagnostic only. Exits 1 when an instance or its wire is missing.
"""
import sys

import odb


def layer_lengths(wire):
    lengths = {}
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer, previous = None, None
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            return lengths
        if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                  odb.dbWireDecoder.VWIRE):
            layer, previous = decoder.getLayer().getName(), None
        elif op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint()[:2] if op == odb.dbWireDecoder.POINT else decoder.getPoint_ext()[:2]
            if previous is not None:
                step = abs(point[0] - previous[0]) + abs(point[1] - previous[1])
                lengths[layer] = lengths.get(layer, 0) + step / 1000
            previous = point
        elif op in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getVia() if op == odb.dbWireDecoder.VIA else decoder.getTechVia()
            layer = via.getTopLayer().getName()


def clock_nets(block):
    """Routed length against pin bounding box over all clock nets, by layer."""
    totals, hpwl_total, rows = {}, 0.0, []
    for net in block.getNets():
        if net.getSigType() != "CLOCK" or net.getWire() is None:
            continue
        points = [t.getAvgXY()[1:] for t in net.getITerms()]
        if len(points) < 2:
            continue
        xs, ys = [p[0] for p in points], [p[1] for p in points]
        hpwl = ((max(xs) - min(xs)) + (max(ys) - min(ys))) / 1000
        lengths = layer_lengths(net.getWire())
        for layer, length in lengths.items():
            totals[layer] = totals.get(layer, 0) + length
        hpwl_total += hpwl
        rows.append((sum(lengths.values()) - hpwl, sum(lengths.values()), hpwl, net.getName()))
    routed = sum(totals.values())
    print(f"clock nets {len(rows)} routed {routed:.0f} um, pin boxes {hpwl_total:.0f} um, "
          f"ratio {routed / hpwl_total:.2f}")
    print("by layer " + " ".join(f"{k} {v:.0f}" for k, v in sorted(totals.items())))
    for extra, length, hpwl, name in sorted(rows, reverse=True)[:15]:
        print(f"  {name} routed {length:.1f} um, pin box {hpwl:.1f} um")
    sys.exit(0 if rows else 1)


def main():
    db = odb.dbDatabase.create()
    odb.read_db(db, sys.argv[1])
    block = db.getChip().getBlock()
    status = 0
    if sys.argv[2:] == ["--clock-nets"]:
        return clock_nets(block)
    for name in sys.argv[2:]:
        inst = block.findInst(name) or block.findInst(name.replace("[", "\\[").replace("]", "\\]"))
        if inst is None:
            print(f"missing instance {name}")
            status = 1
            continue
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or not iterm.isOutputSignal():
                continue
            points = [t.getAvgXY()[1:] for t in net.getITerms()]
            xs, ys = [p[0] for p in points], [p[1] for p in points]
            wire = net.getWire()
            if wire is None:
                print(f"{name} {net.getName()}: no wire")
                status = 1
                continue
            lengths = layer_lengths(wire)
            routed = sum(lengths.values())
            print(f"{name} {net.getName()} sinks {len(points) - 1} "
                  f"bbox {(max(xs) - min(xs)) / 1000:.1f} x {(max(ys) - min(ys)) / 1000:.1f} um "
                  f"routed {routed:.1f} um " +
                  " ".join(f"{k} {v:.1f}" for k, v in sorted(lengths.items())))
    sys.exit(status)


if __name__ == "__main__":
    main()
