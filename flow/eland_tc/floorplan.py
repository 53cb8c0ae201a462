"""Floorplan of eland_tc: outline, rows, partitions, staging banks and pins.

Run with openroad -python. Macros are found by master, the bank index from the
instance path and the partition index from u_subcore<s>, so the script follows
the netlist rather than fixed instance names.
"""

import os
import re
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import floorplan_plan  # noqa: E402

FLOW = os.path.dirname(os.path.abspath(__file__))
BUILD = os.environ["TOP_BUILD"]

tech = Tech()
design = Design(tech)
tcl = design.evalTclString
tcl(f"source {FLOW}/views.tcl")
tcl("read_top_lefs")
tcl(f"read_verilog {BUILD}/synth.v")
tcl("link_design eland_tc")

plan = floorplan_plan.plan()
print(floorplan_plan.report(plan))

block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def to_dbu(value):
    return int(round(value * dbu))


# outline and rows
x0, y0, x1, y1 = plan["core"]
tcl(f"initialize_floorplan -die_area {{0 0 {plan['width']} {plan['height']}}} "
    f"-core_area {{{x0} {y0} {x1} {y1}}} -site asap7sc7p5t")
tcl("source $::asap7_dir/openRoad/make_tracks.tcl")

# partitions
subcores = {}
banks = {}
for inst in block.getInsts():
    master = inst.getMaster().getName()
    name = inst.getName()
    if master == "eland_subcore":
        match = re.search(r"u_subcore(\d+)", name)
        if not match:
            sys.exit(f"partition {name} has no index in its name")
        subcores[int(match.group(1))] = inst
    elif master == "fakeram_256x128":
        numbers = re.findall(r"\d+", name.replace("256x128", ""))
        if not numbers:
            sys.exit(f"staging bank {name} has no index in its path")
        banks[int(numbers[0])] = inst

if sorted(subcores) != [0, 1, 2, 3]:
    sys.exit(f"expected u_subcore0..3, found {sorted(subcores)}")
if sorted(banks) != list(range(8)):
    sys.exit(f"expected eight staging banks, found {sorted(banks)}")

for s, inst in sorted(subcores.items()):
    inst.setOrient("R0")
    inst.setLocation(to_dbu(plan["subcore_x"][s]), to_dbu(plan["subcore_y"]))
    inst.setPlacementStatus("FIRM")

for b, inst in sorted(banks.items()):
    x, y, orient = plan["banks"][b]
    inst.setOrient(orient)
    # a mirrored master keeps its lower-left corner at the location given
    inst.setLocation(to_dbu(x), to_dbu(y))
    inst.setPlacementStatus("FIRM")

# pins
layer_h = tech.getDB().getTech().findLayer("M4")
layer_v = tech.getDB().getTech().findLayer("M5")
W = to_dbu(plan["width"])
H = to_dbu(plan["height"])
PIN_LENGTH = to_dbu(0.192)
PIN_WIDTH = to_dbu(0.024)


def bus_key(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def track(value, offset, pitch):
    return offset + round((value - offset) / pitch) * pitch


def chain_key(name):
    base, index = bus_key(name)
    return (index, base)


def place_pins(names, edge, start, end):
    step = (end - start) / max(len(names), 1)
    for i, name in enumerate(names):
        bterm = block.findBTerm(name)
        position = start + (i + 0.5) * step
        bpin = odb.dbBPin_create(bterm)
        if edge in ("N", "S"):
            x = to_dbu(track(position, 0.012, 0.048))
            ylo = H - PIN_LENGTH if edge == "N" else 0
            odb.dbBox_create(bpin, layer_v, x - PIN_WIDTH // 2, ylo, x + PIN_WIDTH // 2, ylo + PIN_LENGTH)
        else:
            y = to_dbu(track(position, 0.012, 0.048))
            xlo = W - PIN_LENGTH if edge == "E" else 0
            odb.dbBox_create(bpin, layer_h, xlo, y - PIN_WIDTH // 2, xlo + PIN_LENGTH, y + PIN_WIDTH // 2)
        bpin.setPlacementStatus("FIRM")


ports = [bterm.getName() for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]


def group(prefixes):
    return [p for p in ports if any(p.startswith(prefix) for prefix in prefixes)]


bank_west = plan["banks"][0][0]
bank_east = plan["banks"][7][0] + floorplan_plan.BANK_WIDTH
fill = group(["fill_"])
command_result = group(["cmd_", "res_"])
register = group(["reg_"])
scan = group(["scan_"])
clock_reset = ["clk", "rst_n"]
placed = set(fill + command_result + register + scan + clock_reset)
missing = [p for p in ports if p not in placed]
if missing:
    sys.exit(f"ports without a place: {missing}")

place_pins(sorted(fill, key=bus_key), "N", bank_west, bank_east)
place_pins(sorted(command_result, key=bus_key), "S", bank_west, bank_east)
centre = plan["width"] / 2
place_pins(sorted(clock_reset, key=bus_key), "S", centre - 1.0, centre + 1.0)

# east edge: scan to the south and the register port above it, at one pitch
# The scan nets turn into the south strip towards the partitions' scan pins,
# and the register bus has its tracks in the north strip. Each chain's
# scan_in and scan_out stand together, in chain order from the south. They
# are not put beside reg_clk and reg_rst_n, because no chain begins or ends
# at the register port's synchronizers.
east = sorted(scan, key=chain_key) + sorted(register, key=bus_key)
place_pins(east, "E", 2.0, plan["height"] - 2.0)


# spacing of neighbouring pins on each edge, for the log
def pin_centre(name, edge):
    box = block.findBTerm(name).getBPins()[0].getBoxes()[0]
    return (box.xMin() + box.xMax()) / 2 if edge in ("N", "S") else (box.yMin() + box.yMax()) / 2


for edge, names in (("N", fill), ("S", command_result + clock_reset), ("E", east)):
    centres = sorted(pin_centre(name, edge) for name in names)
    gaps = [b - a for a, b in zip(centres, centres[1:])]
    layer = layer_v if edge in ("N", "S") else layer_h
    print(f"pins {edge}: {len(names)} on {layer.getName()}, {centres[0] / dbu:.3f} to {centres[-1] / dbu:.3f} um, "
          f"closest {min(gaps) / dbu:.3f} um apart")

# taps, with rows cut around every macro
tap = "TAPCELL" + tcl("asap7_cell_suffix [lindex $::asap7_synth_vts 0]")
tcl(f"tapcell -distance 25 -tapcell_master {tap} -endcap_master {tap} "
    "-halo_width_x 2 -halo_width_y 2")

odb.write_db(design.getBlock().getDataBase(), f"{BUILD}/floorplan.odb")
tcl(f"write_def {BUILD}/floorplan.def")
print(f"floorplan: {len(subcores)} partitions, {len(banks)} banks, {len(ports)} pins")
