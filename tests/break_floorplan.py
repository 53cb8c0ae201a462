# Writes a copy of a placed eland_subcore or eland_tc with one floorplan target broken (openroad -python)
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
elif fault == "scan_pin_south":
    # put scan_in[0] back on the south edge, on M5 where the scan pins once were
    term = block.findBTerm("scan_in[0]")
    layer = block.getDataBase().getTech().findLayer("M5")
    dbu = block.getDbUnitsPerMicron()
    offset, pitch = round(0.012 * dbu), round(0.048 * dbu)
    x = offset + round((250 * dbu - offset) / pitch) * pitch
    half_width = layer.getWidth() // 2
    bottom = block.getDieArea().yMin()
    for pin in term.getBPins():
        odb.dbBPin_destroy(pin)
    pin = odb.dbBPin_create(term)
    odb.dbBox_create(pin, layer, x - half_width, bottom, x + half_width, bottom + round(0.192 * dbu))
    pin.setPlacementStatus("FIRM")
    print(f"scan_in[0] moved to the south edge at x = {x / dbu:.3f} um")
elif fault == "pin_overlap":
    # put scan_out[0] on the track of its neighbour scan_in[0]
    neighbour = block.findBTerm("scan_in[0]").getBPins()[0].getBoxes()[0]
    term = block.findBTerm("scan_out[0]")
    layer = neighbour.getTechLayer()
    for pin in term.getBPins():
        odb.dbBPin_destroy(pin)
    pin = odb.dbBPin_create(term)
    odb.dbBox_create(pin, layer, neighbour.xMin(), neighbour.yMin(), neighbour.xMax(), neighbour.yMax())
    pin.setPlacementStatus("FIRM")
    print("scan_out[0] moved onto the track of scan_in[0]")
else:
    raise SystemExit(f"unknown fault {fault}")

design.writeDb(target)
