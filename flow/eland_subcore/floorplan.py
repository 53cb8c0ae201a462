# eland_subcore floorplan: core, SRAM placement, pins, rows and taps (openroad -python)
import os
import re

import odb
from openroad import Design, Tech

build_dir = os.environ["BUILD_DIR"]
tech = Tech()
design = Design(tech)
tcl = design.evalTclString

tcl("source flow/common/platform.tcl")
tcl("source flow/eland_subcore/config.tcl")


def setting(name):
    return tcl(f"set {name}")


def number(name):
    return float(setting(name))


tcl("read_lefs $macros")
tcl("read_libraries $macros slow")
tcl(f"read_verilog {build_dir}/synth.v")
tcl("link_design $design")

block = design.getBlock()
technology = block.getDataBase().getTech()
dbu = block.getDbUnitsPerMicron()


def to_dbu(value):
    return int(round(value * dbu))


def snap(value, grid):
    return round(round(value / grid) * grid, 6)


# core and die
margin = number("core_margin")
core_width = number("core_width")
core_height = number("core_height")
die_width = core_width + 2 * margin
die_height = core_height + 2 * margin
tcl(f"initialize_floorplan -site asap7sc7p5t -die_area {{0 0 {die_width} {die_height}}} "
    f"-core_area {{{margin} {margin} {margin + core_width} {margin + core_height}}}")
tcl("source $::asap7_dir/openRoad/make_tracks.tcl")


# SRAMs, found by master name
def natural_key(inst):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", inst.getName())]


def instances_of(master_name):
    found = [inst for inst in block.getInsts() if inst.getMaster().getName() == master_name]
    return sorted(found, key=natural_key)


accumulators = instances_of(setting("accumulator_master"))
spills = instances_of(setting("spill_master"))
if len(accumulators) != 4 or len(spills) != 1:
    raise SystemExit(f"expected 4 accumulator and 1 spill SRAM, found {len(accumulators)} and {len(spills)}")

grid_x = number("macro_grid_x")
grid_y = number("macro_grid_y")


def place(inst, x, y, orientation):
    inst.setOrient(orientation)
    inst.setLocation(to_dbu(x), to_dbu(y))
    inst.setPlacementStatus("FIRM")
    box = inst.getBBox()
    print(f"macro {inst.getName()} {inst.getMaster().getName()} {orientation} "
          f"at {box.xMin() / dbu:.3f} {box.yMin() / dbu:.3f} to {box.xMax() / dbu:.3f} {box.yMax() / dbu:.3f}")


# The accumulators form two columns of two at the centre of the core. The
# west column keeps its pins on the west edge (R0) and the east column is
# mirrored (MY), so each column faces the dot-product units that it serves.
# Unit d = 2r + c, taken from the index in the instance path, goes to
# column c and row r counted from the north.
ram_width = accumulators[0].getMaster().getWidth() / dbu
ram_height = accumulators[0].getMaster().getHeight() / dbu
column_pitch = snap(ram_width + grid_x / 2, grid_x)
block_width = column_pitch + ram_width
block_height = 2 * ram_height
block_x = snap(margin + (core_width - block_width) / 2, grid_x)
block_y = snap(margin + (core_height - block_height) / 2, grid_y)
for unit, inst in enumerate(accumulators):
    row, column = divmod(unit, 2)
    x = block_x + column * column_pitch
    y = block_y + (1 - row) * ram_height
    place(inst, x, y, "MY" if column else "R0")

# The spill SRAM sits on the west edge of the core, mirrored so that its
# pins face east towards the accumulators.
spill = spills[0]
spill_height = spill.getMaster().getHeight() / dbu
place(spill, margin, snap(margin + (core_height - spill_height) / 2, grid_y), "MY")


# Pins in bus order. B column 0 and the results of units 0 and 2 take the
# west half of their edge, B column 1 and units 1 and 3 the east half, next
# to the accumulator columns that use them. A and the controls sit between.
def port_names(pattern):
    names = [term.getName() for term in block.getBTerms()]
    return [name for name in names if re.fullmatch(pattern, name)]


def bits(bus, low, high):
    return [f"{bus}[{index}]" for index in range(low, high + 1)]


north = (bits("issue_b_data", 0, 127) + bits("issue_b_scale", 0, 7)
         + port_names(r"issue_(op|row|column)(\[\d+\])?")
         + port_names(r"issue_(clear|sparse|a_select|a_load|a_buffer)")
         + port_names(r"issue_[ab]_format\[\d+\]")
         + bits("issue_a_data", 0, 63) + bits("issue_a_index", 0, 31) + bits("issue_a_scale", 0, 7)
         + bits("issue_a_data", 64, 127) + bits("issue_a_index", 32, 63) + bits("issue_a_scale", 8, 15)
         + bits("issue_b_scale", 8, 15) + bits("issue_b_data", 128, 255))
south = (bits("result_data", 0, 63) + bits("result_data", 128, 191)
         + ["result_valid", "status_busy", "rst", "clk", "scan_en"]
         + bits("scan_in", 0, 7) + bits("scan_out", 0, 7)
         + bits("result_data", 64, 127) + bits("result_data", 192, 255))

all_ports = {term.getName() for term in block.getBTerms()} - {"VDD", "VSS"}
placed = north + south
missing = all_ports - set(placed)
unknown = set(placed) - all_ports
if missing or unknown or len(placed) != len(set(placed)):
    raise SystemExit(f"pin lists do not match the ports: missing {sorted(missing)}, unknown {sorted(unknown)}")

pin_layer = technology.findLayer(setting("pin_layer_vertical"))
pin_width = pin_layer.getWidth()
pin_length = to_dbu(0.192)
track_pitch = pin_layer.getPitch()
track_offset = to_dbu(0.012)


def place_edge(names, y_low, y_high):
    # spread evenly between the core's corners, each pin on a track
    start = to_dbu(margin + 1.0)
    span = to_dbu(core_width - 2.0)
    step = span / len(names)
    for index, name in enumerate(names):
        centre = start + step * (index + 0.5)
        centre = track_offset + int(round((centre - track_offset) / track_pitch)) * track_pitch
        term = block.findBTerm(name)
        pin = odb.dbBPin_create(term)
        odb.dbBox_create(pin, pin_layer, centre - pin_width // 2, y_low, centre + pin_width // 2, y_high)
        pin.setPlacementStatus("PLACED")


die_top = to_dbu(die_height)
place_edge(north, die_top - pin_length, die_top)
place_edge(south, 0, pin_length)

# rows cut around the SRAMs, then taps and end caps
halo = number("macro_halo")
tap = "TAPCELL" + tcl("asap7_cell_suffix [lindex $::asap7_synth_vts 0]")
tcl(f"tapcell -distance {number('tap_distance')} -tapcell_master {tap} -endcap_master {tap} "
    f"-halo_width_x {halo} -halo_width_y {halo}")

tcl(f"write_db {build_dir}/floorplan.odb")
