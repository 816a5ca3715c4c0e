"""Wire resistance and capacitance of the global-route estimate against the extraction, by layer.

    openroad -python -exit scripts/rc_correlation.py ROUTED.odb EXTRACTED.spef ESTIMATE.spef

ROUTED.odb is a detailed-routed database and EXTRACTED.spef its extraction;
ESTIMATE.spef is the estimate that scripts/estimate_hold_probe.tcl writes
(ESTIMATE_SPEF) from the global route that the detailed route followed. For the
signal nets over 20 um whose routed length lies at least 80% on one layer, it
prints per layer the extracted capacitance and resistance per um (median) and
the median ratio of estimate to extraction, with the nets' count.
Diagnostic only. Exits 1 when a file holds no net or no layer has nets.
"""
import re
import sys

import numpy as np
import odb

sys.path.insert(0, 'scripts')
from net_layers import layer_lengths  # noqa: E402

LAYERS = ['M2', 'M3', 'M4', 'M5', 'M6', 'M7']
UNITS = {'FF': 1.0, 'PF': 1000.0, 'OHM': 1e-3, 'KOHM': 1.0}


def spef_totals(path):
    """Total capacitance (fF) and summed resistance (kOhm) of each net."""
    names, caps, res = {}, {}, {}
    c_unit, r_unit = 1.0, 1.0
    net, section, in_map = None, None, False
    for line in open(path):
        if line.startswith('*C_UNIT'):
            value, unit = line.split()[1:3]
            c_unit = float(value) * UNITS[unit.upper()]
        elif line.startswith('*R_UNIT'):
            value, unit = line.split()[1:3]
            r_unit = float(value) * UNITS[unit.upper()]
        elif line.startswith('*NAME_MAP'):
            in_map = True
        elif line.startswith('*D_NET'):
            in_map = False
            _, key, total = line.split()[:3]
            net = names.get(key, key).replace('\\', '')
            caps[net], res[net], section = float(total) * c_unit, 0.0, None
        elif in_map and re.match(r'^\*\d+ \S+$', line.strip()):
            key, name = line.split()
            names[key] = name
        elif net is not None:
            if line.startswith('*RES'):
                section = 'res'
            elif line.startswith('*'):
                section = None
            elif section == 'res':
                words = line.split()
                if len(words) >= 4:
                    res[net] += float(words[3]) * r_unit
    if not caps:
        sys.exit(f'{path}: no net')
    return caps, res


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    block = odb.read_db(odb.dbDatabase.create(), sys.argv[1]).getChip().getBlock()
    ext_c, ext_r = spef_totals(sys.argv[2])
    est_c, est_r = spef_totals(sys.argv[3])
    rows = {layer: [] for layer in LAYERS}
    for net in block.getNets():
        if net.getSigType() != 'SIGNAL' or net.getWire() is None:
            continue
        name = net.getName().replace('\\', '')
        if name not in ext_c or name not in est_c:
            continue
        lengths = layer_lengths(net.getWire())
        total = sum(lengths.values())
        if total <= 20.0:
            continue
        for layer in LAYERS:
            if lengths.get(layer, 0.0) >= 0.8 * total:
                rows[layer].append((ext_c[name] / total, 1000.0 * ext_r[name] / total,
                                    est_c[name] / ext_c[name], est_r[name] / max(ext_r[name], 1e-9)))
    if not any(rows.values()):
        sys.exit('no layer has nets over 20 um')
    print('layer  nets  extracted fF/um  extracted Ohm/um  estimate/extraction C  estimate/extraction R')
    for layer in LAYERS:
        if not rows[layer]:
            print(f'{layer:5} {0:5}')
            continue
        data = np.array(rows[layer])
        med = np.median(data, axis=0)
        print(f'{layer:5} {len(data):5}  {med[0]:15.3f}  {med[1]:16.1f}  {med[2]:21.2f}  {med[3]:21.2f}')


if __name__ == '__main__':
    main()
