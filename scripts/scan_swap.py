import fnmatch
import re
import sys

import odb

from physical import Level

# Plain flop to scan flop of the same drive. The ASAP7 scan flops have only QN, like
# the plain ones that synthesis maps to, so function is kept.
SCAN_TWIN = {
    r"DFFHQNx(\d)_(ASAP7_75t_\w+)": r"SDFHx\1_\2",
    r"DFFLQNx(\d)_(ASAP7_75t_\w+)": r"SDFLx\1_\2",
}
NO_TWIN = r"DFFHQx4_.*|DFFLQx4_.*"


def scan_master(db, name):
    for pattern, twin in SCAN_TWIN.items():
        if re.fullmatch(pattern, name):
            return db.findMaster(re.sub(pattern, twin, name))
    return None


def main():
    level_name, source, target = sys.argv[1:4]
    level = Level(level_name, source)
    block = level.block
    db = block.getDb()
    excluded = level.setting("scan_exclude", "").split()

    scan_enable = block.findBTerm("scan_en")
    if scan_enable is None or scan_enable.getNet() is None:
        raise SystemExit("the netlist has no connected scan_en port")
    enable_net = scan_enable.getNet()

    unscannable = [inst.getName() for inst in block.getInsts()
                   if re.fullmatch(NO_TWIN, inst.getMaster().getName())]
    if unscannable:
        raise SystemExit(f"{len(unscannable)} flops have no scan twin (DFFHQx4 must be dont-use), "
                         f"for example {unscannable[:3]}")

    swapped = 0
    kept = []
    for inst in list(block.getInsts()):
        twin = scan_master(db, inst.getMaster().getName())
        if twin is None:
            continue
        name = inst.getName()
        if any(fnmatch.fnmatch(name, pattern) for pattern in excluded):
            kept.append(name)
            continue
        nets = {iterm.getMTerm().getName(): iterm.getNet() for iterm in inst.getITerms()
                if iterm.getNet() is not None}
        status = inst.getPlacementStatus()
        location = inst.getLocation()
        orient = inst.getOrient()
        odb.dbInst.destroy(inst)
        scan = odb.dbInst.create(block, twin, name)
        scan.setOrient(orient)
        scan.setLocation(*location)
        scan.setPlacementStatus(status)
        for pin, net in nets.items():
            scan.findITerm(pin).connect(net)
        scan.findITerm("SE").connect(enable_net)
        swapped += 1

    print(f"swapped {swapped} flops for scan flops, kept {len(kept)} by scan_exclude")
    level.write(target)


main()
