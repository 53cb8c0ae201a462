# eland_subcore scan insertion on the placed database (openroad -python)
import os
import re
import sys

import odb
from openroad import Design, Tech

build_dir = os.environ["BUILD_DIR"]
chain_count = 8
chain_limit = 1000
strip_height = 2.16
chain_file = f"{build_dir}/scan_chains.tsv"

# first stage of an eland_sync synchronizer, and its second stage
sync_first = re.compile(r"^(.*sync[^/]*)/meta(\$\S*)?$")

tech = Tech()
design = Design(tech)
tcl = design.evalTclString
tcl("source flow/common/platform.tcl")
tcl("source flow/eland_subcore/config.tcl")


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def is_buffer(master):
    return re.match(r"(BUF|HB)\w*_ASAP7_75t_", master.getName()) is not None


def is_inverter(master):
    return re.match(r"INV\w*_ASAP7_75t_", master.getName()) is not None


def output_iterm(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def input_iterm(inst):
    for iterm in inst.getITerms():
        if iterm.isInputSignal():
            return iterm
    return None


def read_chains(path):
    chains = {}
    with open(path) as listing:
        for line in listing:
            if line.startswith("#") or not line.strip():
                continue
            chain, order, name, parity = line.rstrip("\n").split("\t")
            chains.setdefault(int(chain), []).append((int(order), name, int(parity)))
    return {chain: [entry[1:] for entry in sorted(entries)] for chain, entries in chains.items()}


def trace_chains(block, chains):
    """Follow every chain back from scan_out through repeaters and SI pins to scan_in."""
    problems = []
    for chain, entries in sorted(chains.items()):
        port = block.findBTerm(f"scan_out[{chain}]")
        net = port.getNet() if port else None
        found = []
        inversions = 0
        reached_input = False
        while net is not None and len(found) <= 2 * chain_limit:
            if any(bterm.getIoType() == "INPUT" for bterm in net.getBTerms()):
                reached_input = net.getBTerms()[0].getName() == f"scan_in[{chain}]"
                break
            driver = net.getFirstOutput()
            if driver is None:
                break
            inst = driver.getInst()
            master = inst.getMaster()
            if master.getName().startswith("SDFH") and driver.getMTerm().getName() == "QN":
                found.append((inst.getName(), inversions))
                net = inst.findITerm("SI").getNet()
            elif is_buffer(master) or is_inverter(master):
                inversions += 1 if is_inverter(master) else 0
                net = input_iterm(inst).getNet()
            else:
                break
        if not reached_input:
            problems.append(f"chain {chain}: scan_out[{chain}] does not trace back to scan_in[{chain}] "
                            f"({len(found)} flops found)")
            continue
        # parity at each SI: inversions between scan_in and that pin
        found.reverse()
        traced = [(name, (inversions - after + position) % 2)
                  for position, (name, after) in enumerate(found)]
        if len(traced) != len(entries):
            problems.append(f"chain {chain}: traced {len(traced)} flops, listed {len(entries)}")
        for position, (actual, listed) in enumerate(zip(traced, entries)):
            if actual[0] != listed[0]:
                problems.append(f"chain {chain} position {position}: found {actual[0]}, listed {listed[0]}")
                break
            if actual[1] != listed[1]:
                problems.append(f"chain {chain} position {position}: parity {actual[1]}, listed {listed[1]}")
                break
    return problems


def check_chain_ends(chains):
    """A synchronizer's first stage may only shift into its own second stage."""
    problems = []
    for chain, names in chains.items():
        for position, name in enumerate(names):
            match = sync_first.match(name)
            if not match:
                continue
            following = names[position + 1] if position + 1 < len(names) else None
            if following is None or not following.startswith(match.group(1) + "/q"):
                problems.append(f"chain {chain}: synchronizer first stage {name} is followed by {following}")
    return problems


def self_test():
    bad = {0: ["u_a/x", "u_reset_sync/meta$_SDFF_PP0_"], 1: ["u_b_sync/meta", "u_c/y"]}
    good = {0: ["u_reset_sync/meta$_SDFF_PP0_", "u_reset_sync/q$_SDFF_PP0_", "u_a/x"]}
    found = check_chain_ends(bad)
    if len(found) != 2 or check_chain_ends(good):
        raise SystemExit(f"scan self-test failed: {found}")
    print("scan self-test: synchronizer rule rejects both bad chains and passes the good one")


# SCAN_SELF_TEST runs the synchronizer rule on made-up chains. SCAN_CHECK
# names a database whose chains are traced against the list, and nothing
# is changed.
if os.environ.get("SCAN_SELF_TEST"):
    self_test()
    sys.exit(0)

if os.environ.get("SCAN_CHECK"):
    design.readDb(os.environ["SCAN_CHECK"])
    block = design.getBlock()
    chains = read_chains(chain_file)
    problems = trace_chains(block, chains)
    problems += check_chain_ends({chain: [entry[0] for entry in entries] for chain, entries in chains.items()})
    for problem in problems[:40]:
        print(f"FAIL {problem}")
    if problems:
        print(f"scan check: {len(problems)} problems in {os.environ['SCAN_CHECK']}")
        sys.exit(1)
    print(f"scan check: {len(chains)} chains, {sum(len(e) for e in chains.values())} flops traced "
          f"in {os.environ['SCAN_CHECK']}")
    sys.exit(0)

design.readDb(f"{build_dir}/place.odb")
block = design.getBlock()
database = block.getDataBase()
dbu = block.getDbUnitsPerMicron()
tcl("read_libraries $macros {slow fast}")
tcl("set ::eland_scan_en_free 1")
tcl("read_sdc constraints/$design.func.sdc")
tcl("set_dont_use_cells")
tcl("set_wire_parasitics")
tcl("set_routing_layers_from $min_routing_layer $max_routing_layer $min_clock_layer")

# Scan flop swap, keeping name, place and connections. SDFH has only QN, as
# the DFFHQN it replaces, so every stage of a chain inverts.
swap = re.compile(r"^DFFHQN(x\d)_ASAP7_75t_(L|R|SL)$")
flops = []
for inst in sorted(block.getInsts(), key=lambda inst: natural_key(inst.getName())):
    match = swap.match(inst.getMaster().getName())
    if not match:
        continue
    master = database.findMaster(f"SDFH{match.group(1)}_ASAP7_75t_{match.group(2)}")
    name = inst.getName()
    x, y = inst.getLocation()
    orientation = inst.getOrient()
    connections = {iterm.getMTerm().getName(): iterm.getNet() for iterm in inst.getITerms()}
    odb.dbInst_destroy(inst)
    scan_flop = odb.dbInst_create(block, master, name)
    scan_flop.setOrient(orientation)
    scan_flop.setLocation(x, y)
    scan_flop.setPlacementStatus("PLACED")
    for pin, net in connections.items():
        if net is not None:
            scan_flop.findITerm(pin).connect(net)
    flops.append(scan_flop)

left_over = [inst.getName() for inst in block.getInsts()
             if re.match(r"(DFF|DHL|DLL|ASYNC)", inst.getMaster().getName())]
if left_over:
    raise SystemExit(f"flops without a scan twin: {left_over[:10]}")
print(f"scan: {len(flops)} flops swapped")
if len(flops) > chain_count * chain_limit:
    raise SystemExit(f"{len(flops)} flops exceed {chain_count} chains of {chain_limit}")


# Chain order by placement. The flops are cut into eight bands of equal
# count from west to east, and each band again at its median x. The west
# half is walked north and the east half south, in strips that alternate
# direction, so a chain starts and ends near the scan pins on the south edge.
def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)


def serpentine(members, northward):
    strips = {}
    for inst in members:
        x, y = centre(inst)
        strips.setdefault(int(y // strip_height), []).append((x, inst))
    order = []
    for index, strip in enumerate(sorted(strips, reverse=not northward)):
        eastward = index % 2 == 0
        order += [inst for x, inst in sorted(strips[strip], key=lambda item: item[0], reverse=not eastward)]
    return order


# Flops behind one clock gate stay together, ordered by their mean height,
# so that neighbours in a chain share most of their clock path. Shift paths
# between clock domains took two or three hold buffers each.
def walk(members, northward):
    domains = {}
    for inst in members:
        net = inst.findITerm("CLK").getNet()
        domains.setdefault(net.getName() if net else "", []).append(inst)
    order = []
    for group in sorted(domains.values(), key=lambda group: sum(centre(inst)[1] for inst in group) / len(group),
                        reverse=not northward):
        order += serpentine(group, northward)
    return order


by_x = sorted(flops, key=lambda inst: centre(inst))
chains = {}
start = 0
for chain in range(chain_count):
    size = len(by_x) // chain_count + (1 if chain < len(by_x) % chain_count else 0)
    band = by_x[start:start + size]
    start += size
    half = len(band) // 2
    chains[chain] = walk(band[:half], True) + walk(band[half:], False)

# keep each synchronizer's stages adjacent, first stage before the second
for chain, members in chains.items():
    for inst in [inst for inst in members if sync_first.match(inst.getName())]:
        prefix = sync_first.match(inst.getName()).group(1)
        partner = [other for other in members if other.getName().startswith(prefix + "/q")]
        if partner:
            members.remove(partner[0])
            members.insert(members.index(inst) + 1, partner[0])
problems = check_chain_ends({chain: [inst.getName() for inst in members] for chain, members in chains.items()})
if problems:
    raise SystemExit("\n".join(problems))


# scan enable: the net behind the scan_en port buffer, which already feeds
# the clock gates' SE pins. A port without its own buffer gets one, and
# every load of the port moves behind it.
vt_suffix = tcl("asap7_cell_suffix [lindex $::asap7_synth_vts 0]")
enable_port = block.findBTerm("scan_en").getNet()
port_loads = [iterm for iterm in enable_port.getITerms() if iterm.isInputSignal()]
if len(port_loads) == 1 and is_buffer(port_loads[0].getInst().getMaster()):
    scan_enable = output_iterm(port_loads[0].getInst()).getNet()
else:
    port_buffer = odb.dbInst_create(block, database.findMaster("BUFx4" + vt_suffix), "scan_enable_port_buffer")
    box = block.findBTerm("scan_en").getBBox()
    port_buffer.setLocation((box.xMin() + box.xMax()) // 2, block.getCoreArea().yMin())
    port_buffer.setPlacementStatus("PLACED")
    scan_enable = odb.dbNet_create(block, "scan_enable")
    for iterm in port_loads:
        iterm.connect(scan_enable)
    input_iterm(port_buffer).connect(enable_port)
    output_iterm(port_buffer).connect(scan_enable)

gates = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("ICG")]
for gate in gates:
    net = gate.findITerm("SE").getNet()
    # follow the enable back through repair buffers to the port
    hops = 0
    while net is not None and net != enable_port and hops < 20:
        driver = net.getFirstOutput()
        net = input_iterm(driver.getInst()).getNet() if driver and is_buffer(driver.getInst().getMaster()) else None
        hops += 1
    if net != enable_port:
        raise SystemExit(f"clock gate {gate.getName()} has SE off scan_en")
print(f"scan: {len(gates)} clock gates have SE on scan_en")


# The scan enable reaches every flop through a two-level tree of clusters
# cut by recursive bisection. Left to repair_design, the net became a
# daisy chain of 15 buffers, 1.2 ns long.
def bisect(items, limit):
    if len(items) <= limit:
        return [items]
    xs = [location for location, _ in items]
    spread_x = max(x for x, _ in xs) - min(x for x, _ in xs)
    spread_y = max(y for _, y in xs) - min(y for _, y in xs)
    axis = 0 if spread_x >= spread_y else 1
    items = sorted(items, key=lambda item: item[0][axis])
    half = len(items) // 2
    return bisect(items[:half], limit) + bisect(items[half:], limit)


def drive_clusters(source, loads, limit, master, level):
    """Put a buffer at the centre of each cluster of loads, fed from source."""
    buffers = []
    for index, cluster in enumerate(bisect(loads, limit)):
        x = sum(location[0] for location, _ in cluster) // len(cluster)
        y = sum(location[1] for location, _ in cluster) // len(cluster)
        buffer = odb.dbInst_create(block, master, f"scan_enable_buffer_{level}_{index}")
        buffer.setLocation(x, y)
        buffer.setPlacementStatus("PLACED")
        input_iterm(buffer).connect(source)
        net = odb.dbNet_create(block, f"scan_enable_{level}_{index}")
        output_iterm(buffer).connect(net)
        for _, iterm in cluster:
            iterm.connect(net)
        buffers.append(((x, y), input_iterm(buffer)))
    return buffers


def location_of(iterm):
    x, y = centre(iterm.getInst())
    return int(x * dbu), int(y * dbu)


leaves = [(location_of(flop.findITerm("SE")), flop.findITerm("SE")) for flop in flops]
leaf_buffers = drive_clusters(scan_enable, leaves, 48, database.findMaster("BUFx6f" + vt_suffix), "leaf")
trunk_buffers = drive_clusters(scan_enable, leaf_buffers, 16, database.findMaster("BUFx12f" + vt_suffix), "trunk")
print(f"scan: scan enable tree of {len(trunk_buffers)} trunk and {len(leaf_buffers)} leaf buffers")


# stitching: port buffer, flops, then the existing scan_out port buffer
def pin_location(port_name):
    box = block.findBTerm(port_name).getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


core = block.getCoreArea()
buffer_master = database.findMaster("BUFx2" + tcl("asap7_cell_suffix [lindex $::asap7_synth_vts 0]"))
emptied = set()
with open(chain_file, "w") as listing:
    listing.write("# scan chains of eland_subcore, written by flow/eland_subcore/scan.py\n"
                  "# chain, order from scan_in, flop, parity: the bit at the flop's SI is the bit\n"
                  "# shifted in at scan_in, inverted when parity is 1. Each SDFH stage inverts, so\n"
                  "# scan_out gives the bit inverted when the chain's length is odd.\n")
    for chain, members in chains.items():
        port = block.findBTerm(f"scan_in[{chain}]")
        buffer = odb.dbInst_create(block, buffer_master, f"scan_in_buffer_{chain}")
        x, y = pin_location(f"scan_in[{chain}]")
        buffer.setLocation(x, max(y, core.yMin()))
        buffer.setPlacementStatus("PLACED")
        input_iterm(buffer).connect(port.getNet())
        net = odb.dbNet_create(block, f"scan_chain_{chain}_in")
        output_iterm(buffer).connect(net)
        for order, flop in enumerate(members):
            flop.findITerm("SI").connect(net)
            listing.write(f"{chain}\t{order}\t{flop.getName()}\t{order % 2}\n")
            net = flop.findITerm("QN").getNet()
            if net is None:
                net = odb.dbNet_create(block, f"scan_chain_{chain}_stage_{order}")
                flop.findITerm("QN").connect(net)
        out_net = block.findBTerm(f"scan_out[{chain}]").getNet()
        out_buffer = out_net.getFirstOutput().getInst()
        if not is_buffer(out_buffer.getMaster()):
            raise SystemExit(f"scan_out[{chain}] is driven by {out_buffer.getName()}, not a port buffer")
        emptied.add(input_iterm(out_buffer).getNet())
        input_iterm(out_buffer).connect(net)
        print(f"scan: chain {chain}: {len(members)} flops, "
              f"{'inverting' if len(members) % 2 else 'non-inverting'}")

# the constant that drove scan_out, once it has no load
for net in emptied:
    loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    if not loads and not net.getBTerms():
        driver = net.getFirstOutput()
        if driver is not None and driver.getInst().getMaster().getName().startswith("TIE"):
            odb.dbInst_destroy(driver.getInst())
        odb.dbNet_destroy(net)

problems = trace_chains(block, read_chains(chain_file))
if problems:
    raise SystemExit("\n".join(problems[:40]))

# the scan enable's fanout, then legalization
tcl("estimate_parasitics -placement")
tcl("repair_design -max_utilization 80")
tcl("global_connect")
tcl("detailed_placement")
tcl("optimize_mirroring")
tcl(f"check_placement -verbose -report_file_name {build_dir}/scan_check.rpt")

problems = trace_chains(block, read_chains(chain_file))
if problems:
    raise SystemExit("\n".join(problems[:40]))

tcl("estimate_parasitics -placement")
tcl(f"report_stage_timing {build_dir}/scan_timing.rpt")
tcl(f"report_stage_area {build_dir}/scan_area.rpt")
tcl("report_design_area")
tcl(f"write_db {build_dir}/scan.odb")
