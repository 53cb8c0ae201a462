# Static IR of eland_tc with every partition's own grid and power map, by location (openroad -python)
import argparse
import csv
import hashlib
import json
import math
import os
import subprocess
import sys
import time
import tomllib

import numpy
import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import ir_map  # noqa: E402

USAGE = """openroad -python -exit -no_splash -threads 1 scripts/combined_ir.py
    --top TOP.odb --top-signoff DIR --partition PARTITION.odb --partition-signoff DIR
    --out DIR --picture MAP.png [--sources TOML] [--top-limits TOML]
    [--partition-limits TOML] [--threads N]"""

# The sign-off's power run and IR check both take the typical corner, because
# no [power] corner is set, so the drop is read against TT's 0.70 V.
CORNER = "TT"
SUPPLY = 0.70
RAILS = ("VDD", "VSS")
LIMIT_PCT = 3.0
MARGIN = 1.25

PIN_LAYER = "M6"
SOURCE_LAYER = "M9"
SOURCE_SIZE_UM = 2.0
LANDING_SIZE_UM = 0.5
SAMPLE_UM = 1.0
FEED = "combined_ir_feed"
POWER_TOLERANCE = 0.01


def fail(message):
    print(f"FAIL {message}", flush=True)
    sys.exit(1)


def readable(path, what):
    if not path or not os.path.isfile(path) or not os.access(path, os.R_OK):
        fail(f"cannot read {what} {path}")
    return path


def plain(name):
    return name.replace("\\", "")


def tcl(design, command):
    result = design.evalTclString(
        f"if {{[catch {{{command}}} message]}} {{set message \"TCL_ERROR $message\"}} else {{set message {{}}}}")
    if result.startswith("TCL_ERROR"):
        fail(f"{command.split()[0]}: {result[10:]}")


# sign-off power reports

def power_report(folder, database):
    table = readable(os.path.join(folder, "power", "instances.tsv"), "power report")
    report = readable(os.path.join(folder, "report.json"), "sign-off report")
    with open(report) as handle:
        try:
            summary = json.load(handle)
        except json.JSONDecodeError as error:
            fail(f"{report}: {error}")
    figure = summary.get("figures", {}).get("power_mw")
    if not isinstance(figure, (int, float)):
        fail(f"{report} gives no power_mw")

    # the report must be of this very database
    digest = hashlib.sha256()
    with open(database, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 24), b""):
            digest.update(block)
    if digest.hexdigest() not in summary.get("inputs", {}).values():
        fail(f"{report} was not made from {database} (no input has its checksum)")

    rows = {}
    with open(table, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{table}: unexpected header {header}")
        for number, row in enumerate(reader, 2):
            try:
                watts = float(row[5])
            except (IndexError, ValueError):
                fail(f"{table} line {number}: cannot read {row}")
            if not math.isfinite(watts) or watts < 0:
                fail(f"{table} line {number}: power {row[5]}")
            rows[row[0]] = (row[1], watts)
    if not rows:
        fail(f"{table} lists no instance")
    return rows, figure


def macro_power(limits):
    with open(readable(limits, "limits")) as handle:
        try:
            data = tomllib.loads(handle.read())
        except tomllib.TOMLDecodeError as error:
            fail(f"{limits}: {error}")
    return data.get("power", {}).get("macro_mw", {})


def instance_power(instances, rows, macro_mw, where, skip=()):
    """Watts for every instance of a database, the SRAM figure of the
    specification added to each macro, and a failure for any gap."""
    names = {plain(inst.getName()): inst for inst in instances}
    missing = sorted(set(names) - set(rows))
    extra = sorted(set(rows) - set(names))
    if missing:
        fail(f"{where}: no power figure for {len(missing)} instances, e.g. {missing[0]}")
    if extra:
        fail(f"{where}: the power report names {len(extra)} instances the database lacks, e.g. {extra[0]}")
    power = {}
    for name, inst in names.items():
        master = inst.getMaster()
        cell, watts = rows[name]
        if cell != master.getName():
            fail(f"{where}: {name} is {master.getName()} in the database and {cell} in the power report")
        if master.isBlock() and master.getName() not in skip:
            if master.getName() not in macro_mw:
                fail(f"{where}: cannot map {name}, no macro_mw figure for {master.getName()}")
            watts += macro_mw[master.getName()] * 1e-3
        power[inst.getName()] = watts
    return power


def power_commands(power):
    return "\n".join(f"set_pdnsim_inst_power -inst {{{name}}} -power {watts:.9e}"
                     for name, watts in power.items() if watts > 0) + "\n"


def check_resistance(block, nets):
    for name in nets:
        for wire in block.findNet(name).getSWires():
            for box in wire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    layer = via.getBottomLayer().getUpperLayer()
                else:
                    layer = box.getTechLayer()
                if layer.getResistance() <= 0:
                    fail(f"{block.getName()}: layer {layer.getName()} of {name} has no resistance")


# geometry

def affine(transform):
    """2 x 3 matrix in microns from an odb transform, taken from three points."""
    def image(x, y):
        point = odb.Point(x, y)
        transform.apply(point)
        return numpy.array([point.x(), point.y()], float)
    origin = image(0, 0)
    return numpy.column_stack([(image(1000, 0) - origin) / 1000, (image(0, 1000) - origin) / 1000, origin / 1000])


def apply(matrix, x, y):
    return matrix[0, 0] * x + matrix[0, 1] * y + matrix[0, 2], matrix[1, 0] * x + matrix[1, 1] * y + matrix[1, 2]


def nearest(x, y, sites_x, sites_y):
    result = numpy.empty(len(x), int)
    for start in range(0, len(x), 20000):
        stop = start + 20000
        distance = (x[start:stop, None] - sites_x[None, :]) ** 2 + (y[start:stop, None] - sites_y[None, :]) ** 2
        result[start:stop] = distance.argmin(axis=1)
    return result


def area_samples(box):
    x0, y0, x1, y1 = box
    across = max(1, round((x1 - x0) / SAMPLE_UM))
    up = max(1, round((y1 - y0) / SAMPLE_UM))
    grid_x, grid_y = numpy.meshgrid(x0 + (numpy.arange(across) + 0.5) * (x1 - x0) / across,
                                    y0 + (numpy.arange(up) + 0.5) * (y1 - y0) / up)
    return grid_x.ravel(), grid_y.ravel()


def microns(box, dbu):
    return [box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu]


def pin_rects(boxes):
    return sorted((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()) for box in boxes)


# partition: power map by location, read in the driver

def partition_map(args, work):
    rows, figure = power_report(args.partition_signoff, args.partition)
    macro_mw = macro_power(args.partition_limits)
    db = odb.dbDatabase.create()
    if odb.read_db(db, args.partition) is None:
        fail(f"cannot read {args.partition}")
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    instances = list(block.getInsts())
    power = instance_power(instances, rows, macro_mw, args.partition)
    total = sum(power.values())
    if abs(total * 1e3 - figure) > POWER_TOLERANCE * figure:
        fail(f"{args.partition}: the map holds {total * 1e3:.2f} mW, the sign-off's power run {figure:.2f} mW")

    # cells at their centre, macros spread over their area
    x, y, watts = [], [], []
    macros = []
    for inst in instances:
        share = power[inst.getName()]
        box = microns(inst.getBBox(), dbu)
        if inst.getMaster().isBlock():
            macros.append((inst.getName(), box))
            sample_x, sample_y = area_samples(box)
            x += list(sample_x)
            y += list(sample_y)
            watts += [share / len(sample_x)] * len(sample_x)
        elif share > 0:
            x.append((box[0] + box[2]) / 2)
            y.append((box[1] + box[3]) / 2)
            watts.append(share)
    numpy.savez(os.path.join(work, "partition_loads.npz"), x=numpy.array(x), y=numpy.array(y), watts=numpy.array(watts))

    pins = {}
    for rail in RAILS:
        net = block.findNet(rail)
        if net is None or not net.getBTerms():
            fail(f"{args.partition} has no {rail} pins")
        pins[rail] = pin_rects(box for term in net.getBTerms() for pin in term.getBPins() for box in pin.getBoxes())
    check_resistance(block, RAILS)
    with open(os.path.join(work, "partition_power.tcl"), "w") as handle:
        handle.write(power_commands(power))
    name = block.getName()
    odb.dbDatabase.destroy(db)
    return {"name": name, "pins": pins, "watts": total, "macros": macros}


# solver runs, each in an OpenROAD session of its own

def open_design(database):
    from openroad import Design, Tech
    tech = Tech()
    design = Design(tech)
    design.readDb(readable(database, "database"))
    return tech, design


def solve(design, work, rail, sources=None):
    voltage = os.path.join(work, f"{rail}.voltage.csv")
    errors = os.path.join(work, f"{rail}.errors.txt")
    for stale in (voltage, errors):
        if os.path.exists(stale):
            os.remove(stale)
    command = f"analyze_power_grid -net {rail} -voltage_file {voltage} -error_file {errors}"
    if sources:
        command += f" -vsrc {sources}"
    tcl(design, command)
    if os.path.exists(errors) and os.path.getsize(errors) > 0:
        fail(f"{rail}: the solver lists unconnected shapes or instances in {errors}")
    readable(voltage, f"{rail} voltages")


def solve_partition(job):
    """One solve for each copy, fed where the top's straps land on its pins.
    Whole pins taken as ideal would hide the drop along the M6 straps between
    the landings, which carry the accumulator SRAMs' current."""
    tech, design = open_design(job["partition"])
    with open(readable(os.path.join(job["work"], "top_map.json"), "top map")) as handle:
        top_map = json.load(handle)
    tcl(design, f"source {job['work']}/partition_power.tcl")
    tcl(design, f"set_pdnsim_net_voltage -net VDD -voltage {SUPPLY}")
    tcl(design, "set_pdnsim_net_voltage -net VSS -voltage 0.0")
    for instance, entry in top_map["partitions"].items():
        folder = os.path.join(job["work"], "partition", instance)
        os.makedirs(folder, exist_ok=True)
        matrix = numpy.array(entry["matrix"])
        for rail in RAILS:
            sites = entry["feeds"][rail]
            local = numpy.linalg.solve(matrix[:, :2], numpy.array([sites["x"], sites["y"]]) - matrix[:, 2:])
            with open(os.path.join(folder, f"{rail}.vsrc"), "w") as handle:
                for x, y in local.T:
                    handle.write(f"{x:.4f},{y:.4f},{LANDING_SIZE_UM},{SUPPLY if rail == 'VDD' else 0.0}\n")
            solve(design, folder, rail, os.path.join(folder, f"{rail}.vsrc"))


def crossings(block, rail, rects):
    """Every via of the top's rail from M7 down onto one of the partition's
    M6 pins, as the overlap of the via with the pin."""
    found = []
    for wire in block.findNet(rail).getSWires():
        for box in wire.getWires():
            if not box.isVia():
                continue
            via = box.getTechVia() or box.getBlockVia()
            if via.getBottomLayer().getName() != PIN_LAYER:
                continue
            overlaps = []
            for _, x0, y0, x1, y1 in rects:
                low_x, low_y = max(x0, box.xMin()), max(y0, box.yMin())
                high_x, high_y = min(x1, box.xMax()), min(y1, box.yMax())
                if high_x > low_x and high_y > low_y:
                    overlaps.append(((high_x - low_x) * (high_y - low_y), (low_x, low_y, high_x, high_y)))
            if overlaps:
                found.append(max(overlaps)[1])
    return found


def solve_top(job):
    tech, design = open_design(job["top"])
    block = design.getBlock()
    db = block.getDataBase()
    dbu = block.getDbUnitsPerMicron()
    work = job["work"]

    # The kit gives M8, M9 and V9 no resistance. They take M7's and V8's, as
    # in the sign-off's IR check, which is also what the grid was sized for.
    layers = db.getTech()
    for layer, like in (("M8", "M7"), ("M9", "M7"), ("V9", "V8")):
        if layers.findLayer(layer) is not None:
            layers.findLayer(layer).setResistance(layers.findLayer(like).getResistance())
    check_resistance(block, RAILS)

    # top cells and banks from the top's power run
    rows, _ = power_report(job["top_signoff"], job["top"])
    instances = list(block.getInsts())
    power = instance_power(instances, rows, macro_power(job["top_limits"]), job["top"], skip=(job["partition_name"],))

    # partitions
    partitions = sorted((inst for inst in instances if inst.getMaster().getName() == job["partition_name"]),
                        key=lambda inst: inst.getName())
    if not partitions:
        fail(f"{job['top']} holds no instance of {job['partition_name']}")
    loads = numpy.load(os.path.join(work, "partition_loads.npz"))
    feeds = []
    mapped = {}
    for inst in partitions:
        name = plain(inst.getName())
        matrix = affine(inst.getTransform())
        master = inst.getMaster()
        load_x, load_y = apply(matrix, loads["x"], loads["y"])
        mapped[name] = {"matrix": matrix.tolist(), "feeds": {}}
        for rail in RAILS:
            term = master.findMTerm(rail)
            if term is None:
                fail(f"cannot map {name}: its abstract has no {rail} pin")
            abstract = pin_rects(box for pin in term.getMPins() for box in pin.getGeometry())
            if abstract != [tuple(rect) for rect in job["pins"][rail]]:
                fail(f"cannot map {name}: the partition database's {rail} pins differ from the abstract's")
            placed = []
            for layer, x0, y0, x1, y1 in abstract:
                if layer != PIN_LAYER:
                    fail(f"cannot map {name}: {rail} pin on {layer}, expected {PIN_LAYER}")
                corner_x, corner_y = apply(matrix, numpy.array([x0, x1]) / dbu, numpy.array([y0, y1]) / dbu)
                placed.append((layer, round(corner_x.min() * dbu), round(corner_y.min() * dbu),
                               round(corner_x.max() * dbu), round(corner_y.max() * dbu)))
            sites = crossings(block, rail, placed)
            if not sites:
                fail(f"cannot map {name}: no top strap lands on its {rail} pins")
            centre_x = numpy.array([(s[0] + s[2]) / 2 / dbu for s in sites])
            centre_y = numpy.array([(s[1] + s[3]) / 2 / dbu for s in sites])
            share = numpy.bincount(nearest(load_x, load_y, centre_x, centre_y), weights=loads["watts"],
                                   minlength=len(sites))
            names = []
            for index, (site, watts) in enumerate(zip(sites, share)):
                names.append(f"{FEED}_{name}_{rail}_{index}")
                feeds.append((names[-1], rail, site, watts))
            mapped[name]["feeds"][rail] = {"names": names, "x": centre_x.tolist(), "y": centre_y.tolist()}
        mapped[name]["watts"] = float(loads["watts"].sum())
        power.pop(inst.getName())
        odb.dbInst.destroy(inst)

    # feed cells, one on each via, drawing the partition power nearest to it
    sizes = sorted({(rail, site[2] - site[0], site[3] - site[1]) for _, rail, site, _ in feeds})
    lef = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;']
    for rail, width, height in sizes:
        use = "POWER" if rail == "VDD" else "GROUND"
        lef += [f"MACRO {FEED}_{rail}_{width}_{height}", "  CLASS BLOCK ;", "  ORIGIN 0 0 ;",
                f"  SIZE {width / dbu:.4f} BY {height / dbu:.4f} ;",
                f"  PIN {rail}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT", f"      LAYER {PIN_LAYER} ;",
                f"        RECT 0 0 {width / dbu:.4f} {height / dbu:.4f} ;", "    END", f"  END {rail}",
                f"END {FEED}_{rail}_{width}_{height}"]
    lef.append("END LIBRARY")
    with open(os.path.join(work, "feeds.lef"), "w") as handle:
        handle.write("\n".join(lef) + "\n")
    tcl(design, f"read_lef -library {work}/feeds.lef")
    for name, rail, site, watts in feeds:
        master = db.findMaster(f"{FEED}_{rail}_{site[2] - site[0]}_{site[3] - site[1]}")
        inst = odb.dbInst.create(block, master, name)
        inst.setLocation(site[0], site[1])
        inst.setPlacementStatus("FIRM")
        inst.findITerm(rail).connect(block.findNet(rail))
        power[name] = float(watts)

    with open(os.path.join(work, "top_power.tcl"), "w") as handle:
        handle.write(power_commands(power))
    tcl(design, f"source {work}/top_power.tcl")
    tcl(design, f"set_pdnsim_net_voltage -net VDD -voltage {SUPPLY}")
    tcl(design, "set_pdnsim_net_voltage -net VSS -voltage 0.0")

    # bumps, each feed point on an M9 strap of its rail
    with open(readable(job["sources"], "sources")) as handle:
        try:
            sources = tomllib.loads(handle.read()).get("power", {}).get("sources", {})
        except tomllib.TOMLDecodeError as error:
            fail(f"{job['sources']}: {error}")
    top = os.path.join(work, "top")
    for rail in RAILS:
        points = sources.get(rail)
        if not points:
            fail(f"{job['sources']} gives no {rail} sources")
        straps = [box for wire in block.findNet(rail).getSWires() for box in wire.getWires()
                  if not box.isVia() and box.getTechLayer().getName() == SOURCE_LAYER]
        lines = []
        for layer, x, y in points:
            px, py = round(x * dbu), round(y * dbu)
            if layer != SOURCE_LAYER or not any(b.xMin() <= px <= b.xMax() and b.yMin() <= py <= b.yMax()
                                                for b in straps):
                fail(f"{rail} source {layer} ({x}, {y}) is not on a {SOURCE_LAYER} strap of {rail}")
            lines.append(f"{x},{y},{SOURCE_SIZE_UM},{SUPPLY if rail == 'VDD' else 0.0}")
        with open(os.path.join(top, f"{rail}.vsrc"), "w") as handle:
            handle.write("\n".join(lines) + "\n")

    own = sum(watts for name, watts in power.items() if not name.startswith(FEED))
    macros = [(inst.getName(), microns(inst.getBBox(), dbu)) for inst in block.getInsts()
              if inst.getMaster().isBlock() and not inst.getName().startswith(FEED)]
    with open(os.path.join(work, "top_map.json.new"), "w") as handle:
        json.dump({"partitions": mapped, "own_watts": own, "macros": macros,
                   "die": [block.getDieArea().xMax() / dbu, block.getDieArea().yMax() / dbu]}, handle)
    os.replace(os.path.join(work, "top_map.json.new"), os.path.join(work, "top_map.json"))
    for rail in RAILS:
        solve(design, top, rail, os.path.join(top, f"{rail}.vsrc"))


# combined drop

def voltages(path):
    names, x, y, volts = [], [], [], []
    with open(readable(path, "voltages"), newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or header[:1] != ["Instance"] or header[3:6] != ["X location", "Y location", "Voltage"]:
            fail(f"{path}: unexpected header {header}")
        for number, row in enumerate(reader, 2):
            try:
                x.append(float(row[3]))
                y.append(float(row[4]))
                volts.append(float(row[5]))
            except (IndexError, ValueError):
                fail(f"{path} line {number}: cannot read {row}")
            names.append(row[0])
    if not names:
        fail(f"{path} holds no voltage")
    return numpy.array(names), numpy.array(x), numpy.array(y), numpy.array(volts)


def drop_of(rail, volts):
    return SUPPLY - volts if rail == "VDD" else volts


def spread(names, x, y, drop, macros):
    """The solver gives a macro one node. We stand its drop over the macro's
    whole area, so that the map shows it and each part of it meets the pins
    nearest to that part."""
    more = [(names, x, y, drop)]
    for name, box in macros:
        found = numpy.flatnonzero(names == name)
        if len(found) != 1:
            fail(f"no solved voltage for macro {plain(name)}")
        sample_x, sample_y = area_samples(box)
        more.append((numpy.full(len(sample_x), name, dtype=names.dtype), sample_x, sample_y,
                     numpy.full(len(sample_x), drop[found[0]])))
    return [numpy.concatenate(part) for part in zip(*more)]


def combine(work, top_map, partition_macros):
    results = {}
    for rail in RAILS:
        names, x, y, volts = voltages(os.path.join(work, "top", f"{rail}.voltage.csv"))
        drop = drop_of(rail, volts)
        feed = numpy.char.startswith(names, FEED)
        feed_drop = dict(zip(names[feed], drop[feed]))
        names, x, y, drop = spread(names[~feed], x[~feed], y[~feed], drop[~feed], top_map["macros"])
        regions = {"top": (names, x, y, drop, numpy.zeros(len(drop)))}

        for instance, entry in top_map["partitions"].items():
            part_names, part_x, part_y, part_volts = voltages(
                os.path.join(work, "partition", instance, f"{rail}.voltage.csv"))
            part_names, part_x, part_y, part_drop = spread(part_names, part_x, part_y, drop_of(rail, part_volts),
                                                           partition_macros)
            sites = entry["feeds"][rail]
            missing = [name for name in sites["names"] if name not in feed_drop]
            if missing:
                fail(f"{rail}: no solved voltage for {missing[0]}")
            at_pins = numpy.array([feed_drop[name] for name in sites["names"]])
            mx, my = apply(numpy.array(entry["matrix"]), part_x, part_y)
            above = at_pins[nearest(mx, my, numpy.array(sites["x"]), numpy.array(sites["y"]))]
            regions[instance] = (part_names, mx, my, above + part_drop, above)
        results[rail] = regions
    return results


# pictures

GLYPHS = {
    "0": "01110 10001 10011 10101 11001 10001 01110", "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111", "3": "11110 00001 00001 01110 00001 00001 11110",
    "4": "00010 00110 01010 10010 11111 00010 00010", "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110", "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110", "9": "01110 10001 10001 01111 00001 00010 01100",
    ".": "00000 00000 00000 00000 00000 01100 01100", ",": "00000 00000 00000 00000 01100 00100 01000",
    ":": "00000 01100 01100 00000 01100 01100 00000", " ": "00000 00000 00000 00000 00000 00000 00000",
    "%": "11000 11001 00010 00100 01000 10011 00011", "x": "00000 00000 10001 01010 00100 01010 10001",
    "m": "00000 00000 11010 10101 10101 10001 10001", "V": "10001 10001 10001 10001 10001 01010 00100",
    "D": "11100 10010 10001 10001 10001 10010 11100", "S": "01111 10000 10000 01110 00001 00001 11110",
    "a": "00000 00000 01110 00001 01111 10001 01111", "t": "01000 01000 11100 01000 01000 01001 00110",
    "w": "00000 00000 10001 10001 10101 10101 01010", "o": "00000 00000 01110 10001 10001 10001 01110",
    "r": "00000 00000 10110 11001 10000 10000 10000", "s": "00000 00000 01110 10000 01110 00001 11110",
    "f": "00110 01001 01000 11100 01000 01000 01000", "l": "01100 00100 00100 00100 00100 00100 01110",
    "i": "00100 00000 01100 00100 00100 00100 01110", "e": "00000 00000 01110 10001 11111 10000 01110",
    "h": "10000 10000 10110 11001 10001 10001 10001", "c": "00000 00000 01110 10000 10000 10001 01110",
    "p": "00000 00000 11110 10001 11110 10000 10000", "k": "10000 10000 10010 10100 11000 10100 10010",
}


def text(canvas, left, top, words, size=2):
    for index, character in enumerate(words):
        for row, bits in enumerate(GLYPHS[character].split()):
            for column, bit in enumerate(bits):
                x = left + (index * 6 + column) * size
                if bit == "1" and x + size <= len(canvas[0]):
                    for dy in range(size):
                        canvas[top + row * size + dy][x:x + size] = [(0, 0, 0)] * size


def picture(path, rail, regions, die, scale):
    """Worst combined drop in each 1 um bin, red at the limit, with a scale in mV."""
    limit = LIMIT_PCT / 100 * SUPPLY * 1e3
    columns, rows = int(die[0]) + 1, int(die[1]) + 1
    grid = numpy.full((rows, columns), -1.0)
    worst = 0.0
    for _, x, y, drop, _ in regions.values():
        values = drop * scale * 1e3
        numpy.maximum.at(grid, (numpy.clip(y.astype(int), 0, rows - 1), numpy.clip(x.astype(int), 0, columns - 1)),
                         values)
        worst = max(worst, values.max())
    zoom = 2
    margin = 20
    width = columns * zoom + 2 * margin
    canvas = [[(255, 255, 255)] * width for _ in range(40)]
    text(canvas, margin, 12, f"{rail} at {scale:.2f}x: worst {worst:.2f} mV, {worst / SUPPLY / 10:.2f}% of {SUPPLY:.2f} V")
    for row in grid[::-1]:
        line = [(255, 255, 255)] * margin
        line += [pixel for value in row
                 for pixel in [(230, 230, 230) if value < 0 else ir_map.colour(value / limit)] * zoom]
        line += [(255, 255, 255)] * margin
        canvas.extend([line] * zoom)

    # scale from 0 to the limit
    bar = min(800, columns * zoom)
    canvas.extend([[(255, 255, 255)] * width for _ in range(14)])
    strip = [(255, 255, 255)] * margin + [ir_map.colour(i / (bar - 1)) for i in range(bar)]
    strip += [(255, 255, 255)] * (width - len(strip))
    canvas.extend([list(strip) for _ in range(16)])
    labels = [[(255, 255, 255)] * width for _ in range(34)]
    step = 5.0
    tick = 0.0
    while tick <= limit + 1e-9:
        position = margin + round(tick / limit * (bar - 1))
        for row in range(6):
            labels[row][position] = (0, 0, 0)
        words = f"{tick:.0f}"
        text(labels, max(0, position - len(words) * 6), 10, words)
        tick += step
    text(labels, margin + bar + 16, 10, f"{limit:.1f} mV, the {LIMIT_PCT:.0f}% limit")
    canvas.extend(labels)
    ir_map.write_png(path, canvas)


# driver

def run(args):
    started = time.time()
    work = os.path.abspath(args.out)
    for folder in (work, os.path.join(work, "partition"), os.path.join(work, "top")):
        os.makedirs(folder, exist_ok=True)
    for path, what in ((args.top, "top database"), (args.partition, "partition database"),
                       (args.sources, "sources"), (args.top_limits, "top limits")):
        readable(path, what)

    partition = partition_map(args, work)
    _, top_figure = power_report(args.top_signoff, args.top)
    job = {"work": work, "top": os.path.abspath(args.top), "partition": os.path.abspath(args.partition),
           "top_signoff": os.path.abspath(args.top_signoff), "top_limits": os.path.abspath(args.top_limits),
           "sources": os.path.abspath(args.sources), "partition_name": partition["name"], "pins": partition["pins"]}
    with open(os.path.join(work, "job.json"), "w") as handle:
        json.dump(job, handle)

    # The partition's solves start once the top's session has mapped the
    # partitions, and then run beside the top's, each with half the threads.
    openroad = os.environ.get("OPENROAD", "openroad")
    top_map_path = os.path.join(work, "top_map.json")
    if os.path.exists(top_map_path):
        os.remove(top_map_path)
    sessions = {}

    def start(stage):
        log = open(os.path.join(work, f"{stage}.log"), "w")
        sessions[stage] = (subprocess.Popen(
            [openroad, "-python", "-exit", "-no_splash", "-threads", str(args.threads // 2),
             os.path.abspath(__file__), stage, os.path.join(work, "job.json")],
            stdout=log, stderr=subprocess.STDOUT), log)

    start("solve-top")
    waiting = True
    while sessions:
        time.sleep(2)
        if waiting and os.path.exists(top_map_path):
            start("solve-partition")
            waiting = False
        for stage, (process, log) in list(sessions.items()):
            if process.poll() is None:
                continue
            log.close()
            del sessions[stage]
            if process.returncode != 0:
                for other, _ in sessions.values():
                    other.terminate()
                    other.wait()
                with open(log.name) as handle:
                    tail = [line.rstrip() for line in handle if not line.startswith("[WARNING")][-15:]
                print("\n".join(tail))
                fail(f"{stage} ended with exit {process.returncode}, see {log.name}")
        if waiting and not sessions:
            fail("the top's session ended without mapping the partitions")

    with open(readable(os.path.join(work, "top_map.json"), "top map")) as handle:
        top_map = json.load(handle)
    total = top_map["own_watts"] + sum(entry["watts"] for entry in top_map["partitions"].values())
    results = combine(work, top_map, partition["macros"])

    # report
    lines = [f"combined static IR of {args.top} with {len(top_map['partitions'])} copies of {args.partition}",
             f"corner {CORNER} ({SUPPLY:.2f} V), the corner of the sign-off's power run and IR check",
             f"workload power at 1.0x {total * 1e3:.1f} mW: top cells and banks {top_map['own_watts'] * 1e3:.1f} mW, "
             f"each partition {partition['watts'] * 1e3:.2f} mW; at {MARGIN}x {total * MARGIN * 1e3:.1f} mW "
             f"(the top's sign-off power run: {top_figure:.1f} mW)",
             f"{'rail':<5}{'region':<12}{'1.0x mV':>9}{'%':>7}{f'{MARGIN}x mV':>10}{'%':>7}"
             f"{'top at pins':>15}  worst point"]
    failed = []
    for rail in RAILS:
        worst = (-1.0, None)
        for region, (names, x, y, drop, above) in results[rail].items():
            index = int(drop.argmax())
            value = float(drop[index])
            pins = f"{above[index] * 1e3:.2f} mV" if region != "top" else "-"
            lines.append(f"{rail:<5}{region:<12}{value * 1e3:>9.2f}{100 * value / SUPPLY:>7.2f}"
                         f"{value * MARGIN * 1e3:>10.2f}{100 * value * MARGIN / SUPPLY:>7.2f}{pins:>15}  "
                         f"{plain(names[index])} ({x[index]:.1f}, {y[index]:.1f})")
            if value > worst[0]:
                worst = (value, region)
        value, region = worst
        lines.append(f"{rail:<5}{'worst':<12}{value * 1e3:>9.2f}{100 * value / SUPPLY:>7.2f}"
                     f"{value * MARGIN * 1e3:>10.2f}{100 * value * MARGIN / SUPPLY:>7.2f}{'':>15}  in {region}")
        if 100 * value * MARGIN / SUPPLY > LIMIT_PCT:
            failed.append(f"{rail} {100 * value * MARGIN / SUPPLY:.2f}% at {MARGIN}x in {region}, "
                          f"limit {LIMIT_PCT}% of {SUPPLY:.2f} V")
        stem, suffix = os.path.splitext(args.picture)
        path = f"{stem}_{rail}{suffix or '.png'}"
        os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
        picture(path, rail, results[rail], top_map["die"], MARGIN)
        lines.append(f"{rail:<5}map at {MARGIN}x: {path}")
    lines.append(f"run time {time.time() - started:.0f} s")
    lines += [f"FAIL {item}" for item in failed] or ["PASS"]
    with open(os.path.join(work, "summary.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines), flush=True)
    sys.exit(1 if failed else 0)


def main():
    if len(sys.argv) == 3 and sys.argv[1] in ("solve-partition", "solve-top"):
        with open(sys.argv[2]) as handle:
            job = json.load(handle)
        (solve_partition if sys.argv[1] == "solve-partition" else solve_top)(job)
        return
    parser = argparse.ArgumentParser(usage=USAGE)
    parser.add_argument("--top", required=True)
    parser.add_argument("--top-signoff", required=True)
    parser.add_argument("--partition", required=True)
    parser.add_argument("--partition-signoff", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--picture", required=True)
    parser.add_argument("--sources", default="signoff/eland_tc.power.toml")
    parser.add_argument("--top-limits", default="signoff/eland_tc.limits.toml")
    parser.add_argument("--partition-limits", default="signoff/eland_subcore.limits.toml")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    if args.threads < 2:
        fail("--threads must allow the two solver sessions one thread each")
    run(args)


main()
