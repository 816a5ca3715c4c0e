import sys

import odb
from openroad import Design, Tech

source, target, fault = sys.argv[1:4]
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()

if fault == "macro":
    # Turn the west data macro round, so that its pins face the core edge.
    macro = next(inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram_256x128" and inst.getOrient() == "MY")
    location = macro.getLocation()
    macro.setPlacementStatus("PLACED")
    macro.setOrient("R0")
    macro.setLocation(*location)
    macro.setPlacementStatus("FIRM")
elif fault == "scan":
    # Break one chain in the middle.
    flop = next(inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH"))
    flop.findITerm("SI").disconnect()
elif fault == "pin":
    # Move one port to the wrong layer.
    bterm = next(bterm for bterm in block.getBTerms() if bterm.getSigType() == "SIGNAL" and list(bterm.getBPins()))
    pin = list(bterm.getBPins())[0]
    box = list(pin.getBoxes())[0]
    rect = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
    odb.dbBPin.destroy(pin)
    pin = odb.dbBPin.create(bterm)
    odb.dbBox.create(pin, block.getTech().findLayer("M2"), *rect)
    pin.setPlacementStatus("FIRM")

design.writeDb(target)
