# Holds a placed eland_subcore to its floorplan and scan targets, and eland_tc to its pin edges (openroad -python)
import fnmatch
import re
import sys

import odb
from openroad import Design, Tech

if len(sys.argv) != 2:
    raise SystemExit("usage: openroad -python -exit scripts/check_floorplan.py DATABASE")

tech = Tech()
design = Design(tech)
tcl = design.evalTclString
design.readDb(sys.argv[1])
block = design.getBlock()
technology = block.getDataBase().getTech()
dbu = block.getDbUnitsPerMicron()
failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def finish(passed):
    if failures:
        print(f"check_floorplan: {len(failures)} failures")
        sys.exit(1)
    print(f"check_floorplan: {passed}")
    sys.exit(0)


def um(value):
    return value / dbu


def area(box):
    return um(box.xMax() - box.xMin()) * um(box.yMax() - box.yMin())


die = block.getDieArea()
core = block.getCoreArea()


def sides(box):
    touched = []
    if box.yMax() == die.yMax():
        touched.append("north")
    if box.yMin() == die.yMin():
        touched.append("south")
    if box.xMax() == die.xMax():
        touched.append("east")
    if box.xMin() == die.xMin():
        touched.append("west")
    return touched


# eland_tc: the register port and scan on the east end, the fill port over
# the banks to the north, and the command and result ports, clock and reset
# to the south
top_edges = {
    "north": (["fill_*"], "M5"),
    "south": (["cmd_*", "res_*", "clk", "rst_n"], "M5"),
    "east": (["reg_*", "scan_*"], "M4"),
}


def on_track(box, layer, side):
    grid = block.findTrackGrid(layer)
    if grid is None:
        return False
    if side in ("east", "west"):
        centre = (box.yMin() + box.yMax()) // 2
        patterns = [grid.getGridPatternY(i) for i in range(grid.getNumGridPatternsY())]
    else:
        centre = (box.xMin() + box.xMax()) // 2
        patterns = [grid.getGridPatternX(i) for i in range(grid.getNumGridPatternsX())]
    return any(0 <= centre - origin < count * step and (centre - origin) % step == 0
               for origin, count, step in patterns)


def check_top_pins():
    placed = {side: [] for side in top_edges}
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        name = term.getName()
        wanted = [side for side, (patterns, _) in top_edges.items()
                  if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
        if len(wanted) != 1:
            fail(f"pin {name} belongs to {len(wanted)} edge groups")
            continue
        side = wanted[0]
        layer = technology.findLayer(top_edges[side][1])
        boxes = [box for pin in term.getBPins() for box in pin.getBoxes()]
        if not boxes:
            fail(f"pin {name} is not placed")
        for box in boxes:
            touched = sides(box)
            if side not in touched:
                fail(f"pin {name} is on the {touched[0] if touched else 'inside'} side, expected {side}")
                continue
            if box.getTechLayer().getName() != layer.getName():
                fail(f"pin {name} is on {box.getTechLayer().getName()}, expected {layer.getName()}")
                continue
            width = min(box.xMax() - box.xMin(), box.yMax() - box.yMin())
            if width < layer.getWidth() or area(box) < layer.getArea():
                fail(f"pin {name} is {um(width):.3f} um wide and {area(box):.4f} um2, "
                     f"under the minimum of {layer.getName()}")
            if not on_track(box, layer, side):
                fail(f"pin {name} is off the {layer.getName()} tracks")
            placed[side].append((name, box))

    # neighbours on one edge keep the layer's spacing
    for side, pins in placed.items():
        if not pins:
            fail(f"no pins on the {side} edge")
            continue
        layer = technology.findLayer(top_edges[side][1])
        along = (lambda box: (box.yMin(), box.yMax())) if side == "east" else (lambda box: (box.xMin(), box.xMax()))
        pins.sort(key=lambda item: along(item[1]))
        gaps = []
        for (first, a), (second, b) in zip(pins, pins[1:]):
            gap = along(b)[0] - along(a)[1]
            gaps.append(gap)
            if gap < 0:
                fail(f"pins {first} and {second} overlap on {layer.getName()}")
            elif gap < layer.getSpacing():
                fail(f"pins {first} and {second} are {um(gap):.3f} um apart on {layer.getName()}, "
                     f"under its spacing of {um(layer.getSpacing()):.3f} um")
        low, high = along(pins[0][1])[0], along(pins[-1][1])[1]
        closest = f", closest {um(min(gaps)):.3f} um apart" if gaps else ""
        print(f"pins {side}: {len(pins)} on {layer.getName()} from {um(low):.3f} to {um(high):.3f} um{closest}")


if block.getName() == "eland_tc":
    check_top_pins()
    finish("all pin edges of eland_tc met")

tcl("source flow/eland_subcore/config.tcl")


def setting(name):
    return tcl(f"set {name}")


def number(name):
    return float(setting(name))


macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]

# utilization against the routed target
target = number("target_utilization")
cell_area = sum(area(inst.getBBox()) for inst in cells)
macro_area = sum(area(inst.getBBox()) for inst in macros)
utilization = (cell_area + macro_area) / area(core)
print(f"utilization {100 * utilization:.1f}% (cells {cell_area:.0f} um2, SRAMs {macro_area:.0f} um2, "
      f"core {area(core):.0f} um2), target {100 * target:.0f}% when routed")
if utilization > target:
    fail(f"utilization {100 * utilization:.1f}% is over the routed target of {100 * target:.0f}%")
if utilization < target - 0.20:
    fail(f"utilization {100 * utilization:.1f}% leaves the core oversized for a {100 * target:.0f}% target")

# macro keep-outs: no row and no cell within the halo
halo = int(round(number("macro_halo") * dbu))
keepouts = []
for inst in macros:
    box = inst.getBBox()
    keepouts.append((inst.getName(), box.xMin() - halo + 1, box.yMin() - halo + 1,
                     box.xMax() + halo - 1, box.yMax() + halo - 1))


def overlaps(box, keepout):
    _, x1, y1, x2, y2 = keepout
    return box.xMin() < x2 and box.xMax() > x1 and box.yMin() < y2 and box.yMax() > y1


for row in block.getRows():
    for keepout in keepouts:
        if overlaps(row.getBBox(), keepout):
            fail(f"row {row.getName()} enters the keep-out of {keepout[0]}")
for inst in cells:
    for keepout in keepouts:
        if inst.isPlaced() and overlaps(inst.getBBox(), keepout):
            fail(f"cell {inst.getName()} is inside the keep-out of {keepout[0]}")

# macros: inside the core, on the placement grid, apart, and facing the logic
grid_x = int(round(number("macro_grid_x") * dbu))
grid_y = int(round(0.048 * dbu))
for inst in macros:
    box = inst.getBBox()
    name = inst.getName()
    if inst.getPlacementStatus() not in ("FIRM", "LOCKED"):
        fail(f"{name} is not fixed ({inst.getPlacementStatus()})")
    if box.xMin() < core.xMin() or box.yMin() < core.yMin() or box.xMax() > core.xMax() or box.yMax() > core.yMax():
        fail(f"{name} is outside the core")
    if (box.xMin() - die.xMin()) % grid_x or (box.yMin() - die.yMin()) % grid_y:
        fail(f"{name} at {um(box.xMin()):.3f} {um(box.yMin()):.3f} is off the placement grid")
for index, first in enumerate(macros):
    for second in macros[index + 1:]:
        a = first.getBBox()
        b = second.getBBox()
        if a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax():
            fail(f"{first.getName()} overlaps {second.getName()}")


def pin_side(inst):
    # the side of the instance that its signal pins are on, after orientation
    box = inst.getBBox()
    xs = []
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        shape = iterm.getBBox()
        xs.append((shape.xMin() + shape.xMax()) / 2)
    centre = (box.xMin() + box.xMax()) / 2
    return "west" if sum(xs) / len(xs) < centre else "east"


accumulators = [inst for inst in macros if inst.getMaster().getName() == setting("accumulator_master")]
spills = [inst for inst in macros if inst.getMaster().getName() == setting("spill_master")]
if len(accumulators) != 4 or len(spills) != 1:
    fail(f"expected 4 accumulator SRAMs and 1 spill SRAM, found {len(accumulators)} and {len(spills)}")
else:
    boxes = [inst.getBBox() for inst in accumulators]
    block_x = (min(b.xMin() for b in boxes) + max(b.xMax() for b in boxes)) / 2
    block_y = (min(b.yMin() for b in boxes) + max(b.yMax() for b in boxes)) / 2
    core_x = (core.xMin() + core.xMax()) / 2
    core_y = (core.yMin() + core.yMax()) / 2
    if abs(block_x - core_x) > 2 * grid_x or abs(block_y - core_y) > 2 * dbu:
        fail("the accumulator block is not at the centre of the core")
    for inst, box in zip(accumulators, boxes):
        west = (box.xMin() + box.xMax()) / 2 < block_x
        expected = ("R0", "west") if west else ("MY", "east")
        found = (inst.getOrient(), pin_side(inst))
        if found != expected:
            fail(f"{inst.getName()} is {found[0]} with pins {found[1]}, expected {expected[0]} with pins {expected[1]}")
        neighbours = [other for other in boxes if other is not box and other.yMin() == box.yMin()]
        if len(neighbours) != 1 or max(neighbours[0].xMin() - box.xMax(), box.xMin() - neighbours[0].xMax()) > grid_x:
            fail(f"{inst.getName()} is not back to back with its partner")
    spill = spills[0]
    if spill.getBBox().xMin() != core.xMin():
        fail(f"{spill.getName()} is not on the west edge of the core")
    if spill.getOrient() != "MY" or pin_side(spill) != "east":
        fail(f"{spill.getName()} is {spill.getOrient()} with pins {pin_side(spill)}, expected MY with pins east")

# pin sides per group
groups = {"north": setting("north_pins").split(), "south": setting("south_pins").split()}
for term in block.getBTerms():
    if term.getSigType() in ("POWER", "GROUND"):
        continue
    name = term.getName()
    wanted = [side for side, patterns in groups.items() if any(fnmatch.fnmatchcase(name, p) for p in patterns)]
    if len(wanted) != 1:
        fail(f"pin {name} belongs to {len(wanted)} edge groups")
        continue
    pins = term.getBPins()
    if not pins:
        fail(f"pin {name} is not placed")
        continue
    for pin in pins:
        for box in pin.getBoxes():
            side = "north" if box.yMax() == die.yMax() else "south" if box.yMin() == die.yMin() else "inside"
            if side != wanted[0]:
                fail(f"pin {name} is on the {side} side, expected {wanted[0]}")

# routing layers
top_layer = technology.findLayer(setting("max_routing_layer"))
limit = top_layer.getRoutingLevel()
if limit > technology.findLayer("M6").getRoutingLevel():
    fail(f"the flow routes up to {top_layer.getName()}, above M6")
for term in block.getBTerms():
    for pin in term.getBPins():
        for box in pin.getBoxes():
            if box.getTechLayer().getRoutingLevel() > limit:
                fail(f"pin {term.getName()} is on {box.getTechLayer().getName()}")
for net in block.getNets():
    for swire in net.getSWires():
        for shape in swire.getWires():
            layer = shape.getTechLayer()
            if layer is not None and layer.getRoutingLevel() > limit:
                fail(f"supply net {net.getName()} has a shape on {layer.getName()}")
                break
    wire = net.getWire()
    if wire is not None:
        shapes = odb.dbWireShapeItr()
        shape = odb.dbShape()
        shapes.begin(wire)
        while shapes.next(shape):
            layer = shape.getTechLayer()
            if layer is not None and layer.getRoutingLevel() > limit:
                fail(f"net {net.getName()} is routed on {layer.getName()}")
                break

# scan chains, once the flops are stitched: scan_in[c] through scan inputs to scan_out[c]
scan_flops = {inst.getName(): inst for inst in cells if inst.getMaster().getName().startswith("SDF")}
if not scan_flops:
    print("scan: no scan flops yet, chains not checked")
else:
    chains = len([term for term in block.getBTerms() if term.getName().startswith("scan_in[")])
    seen = set()
    for chain in range(chains):
        term = block.findBTerm(f"scan_in[{chain}]")
        out = block.findBTerm(f"scan_out[{chain}]")
        if term is None or out is None:
            fail(f"chain {chain} has no scan_in or scan_out port")
            continue
        net = term.getNet()
        length = 0
        while net is not None and net != out.getNet():
            following = None
            for iterm in net.getITerms():
                if iterm.getMTerm().getName() == "SI" and iterm.getInst().getName() in scan_flops:
                    following = iterm.getInst()
                    break
                if iterm.isInputSignal() and len([t for t in iterm.getInst().getITerms() if t.isOutputSignal()]) == 1 \
                        and len([t for t in iterm.getInst().getITerms() if t.isInputSignal()]) == 1:
                    following = iterm.getInst()
            if following is None or following.getName() in seen:
                break
            if following.getName() in scan_flops:
                seen.add(following.getName())
                length += 1
            outputs = [t for t in following.getITerms() if t.isOutputSignal() and t.getNet() is not None]
            net = outputs[0].getNet() if outputs else None
        if net is None or net != out.getNet():
            fail(f"chain {chain} does not reach scan_out[{chain}] ({length} flops traced)")
        else:
            print(f"scan: chain {chain} has {length} flops")
    loose = len(scan_flops) - len(seen)
    if loose:
        fail(f"{loose} scan flops are on no chain")

finish("all floorplan targets met")
