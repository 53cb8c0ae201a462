# Writes a copy of a placed eland_subcore with one floorplan target broken (openroad -python)
import sys

import odb
from openroad import Design, Tech

source, target, fault = sys.argv[1:4]
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()

if fault == "rotated_macro":
    # turn one accumulator SRAM around in place, so its pins face the wrong way
    inst = next(inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeregfile_128x64")
    box = inst.getBBox()
    inst.setPlacementStatus("PLACED")
    inst.setOrient("R180" if inst.getOrient() == "R0" else "R0")
    inst.setLocation(box.xMin(), box.yMin())
    inst.setPlacementStatus("FIRM")
    print(f"{inst.getName()} turned to {inst.getOrient()}")
elif fault == "pin_side":
    # move one issue pin from the north edge to the south edge
    term = block.findBTerm("issue_op[0]")
    die = block.getDieArea()
    for pin in term.getBPins():
        for box in pin.getBoxes():
            height = box.yMax() - box.yMin()
            layer = box.getTechLayer()
            x1, x2 = box.xMin(), box.xMax()
        odb.dbBPin_destroy(pin)
    pin = odb.dbBPin_create(term)
    odb.dbBox_create(pin, layer, x1, die.yMin(), x2, die.yMin() + height)
    pin.setPlacementStatus("PLACED")
    print("issue_op[0] moved to the south edge")
else:
    raise SystemExit(f"unknown fault {fault}")

design.writeDb(target)
