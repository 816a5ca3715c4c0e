import json
import re
import sys

statistics = json.load(open(sys.argv[1]))
level = sys.argv[2]
module = statistics["modules"]["\\" + level]
counts = module["num_cells_by_type"]

# CLASSIFY
kit_cell = re.compile(r"^(\w+?)_ASAP7_75t_(L|R|SL)$")
cells = {}
macros = {}
for name, count in counts.items():
    match = kit_cell.match(name)
    if match:
        cells[name] = (match[1], match[2], count)
    else:
        macros[name] = count

total = sum(count for _, _, count in cells.values())
flavour = {vt: sum(count for _, kind, count in cells.values() if kind == vt) for vt in ("L", "R", "SL")}
flops = sum(count for base, _, count in cells.values() if base.startswith(("DFF", "SDF")))
gates = sum(count for base, _, count in cells.values() if base.startswith("ICG"))
buffers = sum(count for base, _, count in cells.values() if base.startswith(("BUF", "TIE")))
inverters = sum(count for base, _, count in cells.values() if base.startswith("INV"))
share = 100.0 * flavour["SL"] / total if total else 0.0

# REPORT
rows = [
    ("standard cells", f"{total}"),
    ("logic cells (no buffers or ties)", f"{total - buffers}"),
    ("flops", f"{flops}"),
    ("clock gates", f"{gates}"),
    ("buffers and ties", f"{buffers}"),
    ("inverters", f"{inverters}"),
    ("LVT cells", f"{flavour['L']}"),
    ("RVT cells", f"{flavour['R']}"),
    ("SLVT cells", f"{flavour['SL']} ({share:.1f}%)"),
    ("standard cell area (um2)", f"{module['area']:.1f}"),
    ("flop area (um2)", f"{module['sequential_area']:.1f}"),
]
rows += [(f"macro {name}", f"{count}") for name, count in sorted(macros.items())]
width = max(len(label) for label, _ in rows)
print(f"{level} after synthesis at SS")
for label, value in rows:
    print(f"  {label:<{width}}  {value}")
