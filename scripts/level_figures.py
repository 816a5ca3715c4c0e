import json
import sys

from physical import Level

PHYSICAL_ONLY = {"CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST", "ENDCAP_TOPLEFT",
                 "ENDCAP_TOPRIGHT", "ENDCAP_BOTTOMLEFT", "ENDCAP_BOTTOMRIGHT"}
FLAVOURS = {"_ASAP7_75t_SL": "SLVT", "_ASAP7_75t_L": "LVT", "_ASAP7_75t_R": "RVT", "_ASAP7_75t_SRAM": "SRAM"}


def union_area(boxes):
    """Area of a union of rectangles, by cutting the plane at every edge."""
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered, top = 0.0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def main():
    name, odb_path = sys.argv[1:3]
    level = Level(name, odb_path)
    halo = float(level.setting("macro_halo"))
    core = level.core()
    core_box = [level.to_um(value) for value in (core.xMin(), core.yMin(), core.xMax(), core.yMax())]

    # STANDARD CELLS AND MACROS
    cells = {flavour: [0, 0.0] for flavour in [*FLAVOURS.values(), "other"]}
    keepouts = []
    unplaced = 0
    for inst in level.block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            box = inst.getBBox()
            grown = (level.to_um(box.xMin()) - halo, level.to_um(box.yMin()) - halo,
                     level.to_um(box.xMax()) + halo, level.to_um(box.yMax()) + halo)
            clipped = (max(grown[0], core_box[0]), max(grown[1], core_box[1]),
                       min(grown[2], core_box[2]), min(grown[3], core_box[3]))
            if clipped[0] < clipped[2] and clipped[1] < clipped[3]:
                keepouts.append(clipped)
            continue
        if master.getType() in PHYSICAL_ONLY:
            continue
        if not inst.isPlaced():
            unplaced += 1
        flavour = next((flavour for suffix, flavour in FLAVOURS.items() if master.getName().endswith(suffix)), "other")
        cells[flavour][0] += 1
        cells[flavour][1] += level.to_um(master.getWidth()) * level.to_um(master.getHeight())

    core_area = (core_box[2] - core_box[0]) * (core_box[3] - core_box[1])
    free_area = core_area - union_area(keepouts)
    cell_count = sum(count for count, _ in cells.values())
    cell_area = sum(area for _, area in cells.values())
    figures = {
        "level": name,
        "odb": odb_path,
        "core_area_um2": core_area,
        "macro_keepout_area_um2": core_area - free_area,
        "macro_halo_um": halo,
        "macros": len(keepouts),
        "cell_count": cell_count,
        "cell_area_um2": cell_area,
        "unplaced_cells": unplaced,
        "utilization": cell_area / free_area if free_area > 0 else None,
        "utilization_start": float(level.setting("utilization", "0")) or None,
        "utilization_placed_max": float(level.setting("utilization_placed_max")),
        "flavours": {flavour: {"count": count, "area_um2": area} for flavour, (count, area) in cells.items()},
    }
    print("FIGURES " + json.dumps(figures))


main()
