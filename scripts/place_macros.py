import fnmatch
import sys

from physical import Level, snap

# M4 pin tracks of the SRAMs repeat every 0.048 um, so macro rows snap to that pitch.
MACRO_Y_STEP = 0.048
MACRO_X_STEP = 0.054
# A partition's pins sit on its own M3 tracks, so at the top each partition also
# goes on the M3 track grid (0.036 um) as well as the site grid. A bank half a
# track off left the router no access point on its clk pin (DRT-0073).
PARTITION_X_STEP = 0.108


def place(level, inst, x, y, orient):
    inst.setOrient(orient)
    inst.setLocation(level.um(snap(x, MACRO_X_STEP)), level.um(snap(y, MACRO_Y_STEP)))
    inst.setPlacementStatus("FIRM")
    box = inst.getBBox()
    print(f"{inst.getName()}: {inst.getMaster().getName()} {orient} at "
          f"({level.to_um(box.xMin()):.3f}, {level.to_um(box.yMin()):.3f})")


def instances_of(level, master):
    found = [inst for inst in level.block.getInsts() if inst.getMaster().getName() == master]
    return sorted(found, key=lambda inst: inst.getName())


def size(level, inst):
    master = inst.getMaster()
    return level.to_um(master.getWidth()), level.to_um(master.getHeight())


def place_bank(level):
    core = level.core()
    x0, y0 = level.to_um(core.xMin()), level.to_um(core.yMin())
    x1, y1 = level.to_um(core.xMax()), level.to_um(core.yMax())
    halo = float(level.setting("macro_halo"))

    # DATA MACROS
    # Both stand in the north corners with their pin edge towards the centre. The LEF
    # has its pins on the west edge, so the west macro is mirrored.
    data = instances_of(level, level.setting("data_macro"))
    if len(data) != 2:
        raise SystemExit(f"expected two data macros, found {len(data)}")
    west_pattern = level.setting("data_macro_west")
    data.sort(key=lambda inst: not fnmatch.fnmatch(inst.getName(), west_pattern))
    width, height = size(level, data[0])
    place(level, data[0], x0, y1 - height, "MY")
    place(level, data[1], x1 - width, y1 - height, "R0")

    # TAGS AND FIFO
    # The tag macros stand back to back above the input registers, pins facing out,
    # and the FIFO sits on top of them in the middle.
    tags = instances_of(level, level.setting("tag_macro"))
    fifos = instances_of(level, level.setting("fifo_macro"))
    if len(tags) != 2 or len(fifos) != 1:
        raise SystemExit(f"expected two tag macros and one FIFO, found {len(tags)} and {len(fifos)}")
    middle = (x0 + x1) / 2
    tag_width, tag_height = size(level, tags[0])
    tag_y = y0 + float(level.setting("tag_lift"))
    place(level, tags[0], middle - halo / 2 - tag_width, tag_y, "R0")
    place(level, tags[1], middle + halo / 2, tag_y, "MY")
    fifo_width, _ = size(level, fifos[0])
    place(level, fifos[0], middle - fifo_width / 2, tag_y + tag_height + 2 * halo, "R0")


def place_top(level):
    core = level.core()
    x0, y0 = level.to_um(core.xMin()), level.to_um(core.yMin())
    x1, y1 = level.to_um(core.xMax()), level.to_um(core.yMax())

    # PARTITIONS
    # One row west to east with the sequencer in the middle, above the strip that
    # holds the top's own logic, and equal channels between them.
    banks = instances_of(level, level.setting("bank_block"))
    sequencers = instances_of(level, level.setting("seq_block"))
    row = banks[:2] + sequencers + banks[2:]
    widths = [size(level, inst)[0] for inst in row]
    channel = (x1 - x0 - sum(widths)) / (len(row) + 1)
    limit = float(level.setting("channel_max"))
    if channel > limit:
        channel = limit
    x = (x0 + x1 - sum(widths) - channel * (len(row) - 1)) / 2
    strip = float(level.setting("logic_strip"))
    for inst, width in zip(row, widths):
        place(level, inst, round(x / PARTITION_X_STEP) * PARTITION_X_STEP, y0 + strip, "R0")
        x += width + channel
    print(f"channels {channel:.2f} um")


def main():
    level_name, source, target = sys.argv[1:4]
    level = Level(level_name, source)
    if level_name == "tps_bank":
        place_bank(level)
    elif level_name == "tps_top":
        place_top(level)
    level.write(target)


main()
