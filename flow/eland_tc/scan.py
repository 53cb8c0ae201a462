# eland_tc scan insertion on the placed database (openroad -python)
import os
import re
import sys

import odb
from openroad import Design, Tech

build_dir = os.environ["TOP_BUILD"]
flow_dir = os.environ["TOP_FLOW"]
chain_file = f"{build_dir}/scan_chains.tsv"
chain_ports = list(range(32, 42))
strip_height = 2.16
asynchronous_ports = {"rst_n", "reg_rst_n"}

# The top's 8,959 flops of its own fill ten chains of about 900.
chain_limit = 1000

tech = Tech()
design = Design(tech)
tcl = design.evalTclString
tcl(f"source {flow_dir}/backend.tcl")


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def is_buffer(master):
    return re.match(r"(BUF|HB)\w*_ASAP7_75t_", master.getName()) is not None


def is_inverter(master):
    return re.match(r"INV\w*_ASAP7_75t_", master.getName()) is not None


def is_sequential(master):
    return master.isBlock() or re.match(r"(DFF|SDF|DHL|DLL|ASYNC|ICG)", master.getName()) is not None


def is_scan_flop(inst):
    return inst.getMaster().getName().startswith("SDFH")


# Synthesis splits the port buses, so a port bit's name carries escaped brackets.
def plain(name):
    return name.replace("\\", "")


def find_port(block, name):
    return block.findBTerm(name) or block.findBTerm(name.replace("[", "\\[").replace("]", "\\]"))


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


def data_iterm(inst):
    return inst.findITerm("D")


def through_repeaters(net):
    """The net behind any buffers and inverters that drive this one."""
    hops = 0
    while net is not None and not net.getBTerms() and hops < 50:
        driver = net.getFirstOutput()
        if driver is None or not (is_buffer(driver.getInst().getMaster()) or is_inverter(driver.getInst().getMaster())):
            break
        net = input_iterm(driver.getInst()).getNet()
        hops += 1
    return net


def clock_root(inst, pin="CLK"):
    """Clock port behind a register's clock pin, through gates and buffers."""
    net = inst.findITerm(pin).getNet()
    hops = 0
    while net is not None and hops < 100:
        for bterm in net.getBTerms():
            return bterm.getName()
        driver = net.getFirstOutput()
        if driver is None:
            return None
        cell = driver.getInst()
        net = cell.findITerm("CLK").getNet() if cell.getMaster().getName().startswith("ICG") \
            else input_iterm(cell).getNet()
        hops += 1
    return None


# Synchronizers by structure, since synthesis renames the flops: a first
# stage takes data from another clock or from an asynchronous reset pin,
# and all its output goes to one flop of its own clock, the second stage.
source_memo = {}


def net_sources(net):
    """Clock domains and asynchronous ports in the combinational fan-in of a net."""
    if net is None:
        return frozenset()
    key = net.getId()
    if key in source_memo:
        return source_memo[key]
    found = set()
    stack = [net]
    seen = set()
    while stack:
        current = stack.pop()
        if current.getId() in seen:
            continue
        seen.add(current.getId())
        if current.getId() in source_memo and current is not net:
            found |= source_memo[current.getId()]
            continue
        for bterm in current.getBTerms():
            if bterm.getIoType() == "INPUT":
                name = plain(bterm.getName())
                found.add(name if name in asynchronous_ports else "port")
        driver = current.getFirstOutput()
        if driver is None:
            continue
        cell = driver.getInst()
        if is_sequential(cell.getMaster()):
            clock_pin = "clk" if cell.getMaster().isBlock() else "CLK"
            found.add(clock_root(cell, clock_pin) or "none")
            continue
        for iterm in cell.getITerms():
            if iterm.isInputSignal() and iterm.getNet() is not None:
                stack.append(iterm.getNet())
    source_memo[key] = frozenset(found)
    return source_memo[key]


def register_loads(inst):
    """Registers, ports and macros that the register's output reaches through logic."""
    loads = set()
    stack = [output_iterm(inst).getNet()]
    seen = set()
    while stack:
        net = stack.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        if net.getBTerms():
            loads.add("port")
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            cell = iterm.getInst()
            if is_sequential(cell.getMaster()):
                loads.add(cell.getName() if iterm.getMTerm().getName() in ("D", "SI") else "other")
            else:
                stack.append(output_iterm(cell).getNet())
    return loads


def synchronizer_pairs(flops, domains):
    pairs = {}
    for flop in flops:
        sources = net_sources(data_iterm(flop).getNet())
        foreign = {source for source in sources
                   if source in asynchronous_ports or (source not in ("port", "none") and source != domains[flop.getName()])}
        if not foreign:
            continue
        loads = register_loads(flop) - {flop.getName()}
        if len(loads) == 1:
            second = next(iter(loads))
            if second in domains and domains[second] == domains[flop.getName()]:
                pairs[flop.getName()] = second
    return pairs


def check_chain_ends(chains, pairs):
    """A synchronizer's first stage may only shift into its own second stage."""
    problems = []
    for chain, names in chains.items():
        for position, name in enumerate(names):
            if name not in pairs:
                continue
            following = names[position + 1] if position + 1 < len(names) else None
            if following != pairs[name]:
                problems.append(f"chain {chain}: synchronizer first stage {name} is followed by {following}")
    return problems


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
    """Follow every chain back from scan_out through repeaters, lockup latches and SI pins to scan_in."""
    problems = []
    for chain, entries in sorted(chains.items()):
        port = find_port(block, f"scan_out[{chain}]")
        net = port.getNet() if port else None
        found = []
        inversions = 0
        reached_input = False
        while net is not None and len(found) <= 2 * chain_limit:
            if any(bterm.getIoType() == "INPUT" for bterm in net.getBTerms()):
                reached_input = plain(net.getBTerms()[0].getName()) == f"scan_in[{chain}]"
                break
            driver = net.getFirstOutput()
            if driver is None:
                break
            inst = driver.getInst()
            master = inst.getMaster()
            if master.getName().startswith("SDFH") and driver.getMTerm().getName() == "QN":
                found.append((inst.getName(), inversions))
                net = inst.findITerm("SI").getNet()
            elif master.getName().startswith("DLL"):
                net = inst.findITerm("D").getNet()
            elif is_buffer(master) or is_inverter(master):
                inversions += 1 if is_inverter(master) else 0
                net = input_iterm(inst).getNet()
            else:
                break
        if not reached_input:
            problems.append(f"chain {chain}: scan_out[{chain}] does not trace back to scan_in[{chain}] "
                            f"({len(found)} flops found)")
            continue
        found.reverse()
        traced = [(name, (inversions - after + position) % 2) for position, (name, after) in enumerate(found)]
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


def self_test():
    pairs = {"_100_": "_101_", "_200_": "_201_"}
    bad = {32: ["_1_", "_100_"], 33: ["_200_", "_2_", "_201_"]}
    good = {32: ["_100_", "_101_", "_1_"], 33: ["_2_", "_200_", "_201_"]}
    found = check_chain_ends(bad, pairs)
    if len(found) != 2 or check_chain_ends(good, pairs):
        raise SystemExit(f"scan self-test failed: {found}")
    print("scan self-test: synchronizer rule rejects both bad chains and passes the good ones")


def domains_of(flops):
    return {flop.getName(): clock_root(flop) for flop in flops}


# SCAN_SELF_TEST runs the synchronizer rule on made-up chains. SCAN_CHECK
# names a database whose chains are traced against the list and whose
# synchronizers are found again, and nothing is changed.
if os.environ.get("SCAN_SELF_TEST"):
    self_test()
    sys.exit(0)

if os.environ.get("SCAN_CHECK"):
    design.readDb(os.environ["SCAN_CHECK"])
    block = design.getBlock()
    chains = read_chains(chain_file)
    problems = trace_chains(block, chains)
    scan_flops = [inst for inst in block.getInsts() if is_scan_flop(inst)]
    pairs = synchronizer_pairs(scan_flops, domains_of(scan_flops))
    problems += check_chain_ends({chain: [entry[0] for entry in entries] for chain, entries in chains.items()}, pairs)
    for problem in problems[:40]:
        print(f"FAIL {problem}")
    if problems:
        print(f"scan check: {len(problems)} problems in {os.environ['SCAN_CHECK']}")
        sys.exit(1)
    print(f"scan check: {len(chains)} chains, {sum(len(e) for e in chains.values())} flops and "
          f"{len(pairs)} synchronizers traced in {os.environ['SCAN_CHECK']}")
    sys.exit(0)

tcl(f"open_stage {build_dir}/place.odb")
block = design.getBlock()
database = block.getDataBase()
dbu = block.getDbUnitsPerMicron()
vt_suffix = tcl("set ::top_vt_suffix")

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


# The partitions' chains pass one top register on the way in and one on the
# way out. Those 64 registers already shift as they are and stay out of the
# top's chains: the first take D from scan_in[0..31], the second from a
# partition's scan_out pin.
def pipeline_register(flop):
    net = through_repeaters(data_iterm(flop).getNet())
    if net is None:
        return False
    for bterm in net.getBTerms():
        match = re.fullmatch(r"scan_in\[(\d+)\]", plain(bterm.getName()))
        if match and int(match.group(1)) < chain_ports[0]:
            return True
    driver = net.getFirstOutput()
    return driver is not None and driver.getInst().getMaster().getName() == "eland_subcore" \
        and driver.getMTerm().getName().startswith("scan_out")


pipeline = [flop for flop in flops if pipeline_register(flop)]
if len(pipeline) != 2 * chain_ports[0]:
    raise SystemExit(f"found {len(pipeline)} partition chain registers, expected {2 * chain_ports[0]}")
members = [flop for flop in flops if not pipeline_register(flop)]
domains = domains_of(members)
unclocked = [name for name, domain in domains.items() if domain not in ("clk", "reg_clk")]
if unclocked:
    raise SystemExit(f"flops on neither clk nor reg_clk: {unclocked[:10]}")
pairs = synchronizer_pairs(members, domains)
for first, second in sorted(pairs.items()):
    print(f"scan: synchronizer {first} -> {second} on {domains[first]}")
print(f"scan: {len(members)} flops for {len(chain_ports)} chains, {len(pipeline)} partition chain registers left out")
if len(members) > len(chain_ports) * chain_limit:
    print(f"scan: {len(members)} flops exceed {len(chain_ports)} chains of {chain_limit}")


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)


def pin_location(port_name):
    box = find_port(block, port_name).getBBox()
    return (box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu


def serpentine(group, northward):
    strips = {}
    for inst in group:
        x, y = centre(inst)
        strips.setdefault(int(y // strip_height), []).append((x, inst))
    order = []
    for index, strip in enumerate(sorted(strips, reverse=not northward)):
        eastward = index % 2 == 0
        order += [inst for x, inst in sorted(strips[strip], key=lambda item: item[0], reverse=not eastward)]
    return order


# Flops behind one clock gate stay together, ordered by their mean height,
# so that neighbours in a chain share most of their clock path.
def walk(group, northward):
    gates = {}
    for inst in group:
        net = inst.findITerm("CLK").getNet()
        gates.setdefault(net.getName() if net else "", []).append(inst)
    order = []
    for gated in sorted(gates.values(), key=lambda gated: sum(centre(inst)[1] for inst in gated) / len(gated),
                        reverse=not northward):
        order += serpentine(gated, northward)
    return order


# Chain ends. Every flop of the top's own lies far west of the scan pins on
# the east edge, so a chain begins and ends on the flops of its band nearest
# its pins, and the long wire is on the port nets. Those are false for setup
# in the functional mode, whereas an SI path is timed there at the core
# period once the flow frees the enable. The ends avoid flops behind clock
# gates where the band has others, because with scan_en at 1 the timer cuts
# each gate's clock arc and would leave the port path untimed in shift.
core_flops = [flop for flop in members if domains[flop.getName()] == "clk"]
register_flops = [flop for flop in members if domains[flop.getName()] == "reg_clk"]
synchronized = set(pairs) | set(pairs.values())


def behind_gate(inst):
    net = through_repeaters(inst.findITerm("CLK").getNet())
    driver = net.getFirstOutput() if net is not None else None
    return driver is not None and driver.getInst().getMaster().getName().startswith("ICG")


def nearest(candidates, port_name, taken):
    px, py = pin_location(port_name)
    free = [flop for flop in candidates if flop.getName() not in taken and flop.getName() not in synchronized]
    best = min([flop for flop in free if not behind_gate(flop)] or free,
               key=lambda flop: abs(centre(flop)[0] - px) + abs(centre(flop)[1] - py))
    taken.add(best.getName())
    return best


body = sorted(core_flops, key=lambda inst: centre(inst))

# The register-clock flops go into the middle of the last chain, so that
# every scan port stays on the core clock and the chain changes clock twice.
total = len(members)
sizes = [total // len(chain_ports) + (1 if index < total % len(chain_ports) else 0)
         for index in range(len(chain_ports))]
chains = {}
start = 0
for index, port in enumerate(chain_ports):
    last = port == chain_ports[-1]
    band = body[start:] if last else body[start:start + sizes[index]]
    start += len(band)
    taken = set()
    head = nearest(band, f"scan_in[{port}]", taken)
    tail = nearest(band, f"scan_out[{port}]", taken)
    band = [flop for flop in band if flop.getName() not in taken]
    half = len(band) // 2
    middle = walk(register_flops, False) if last else []
    chains[port] = [head] + walk(band[:half], True) + middle + walk(band[half:], False) + [tail]
if start != len(body):
    raise SystemExit(f"chain bands took {start} of {len(body)} flops")

# Each synchronizer's second stage follows its first, in the first's chain.
# Captures of handshake data that feed a single flop are kept so as well.
located = {inst.getName(): (port, inst) for port, order in chains.items() for inst in order}
for first, second in pairs.items():
    first_port, first_inst = located[first]
    second_port, second_inst = located[second]
    chains[second_port].remove(second_inst)
    order = chains[first_port]
    order.insert(order.index(first_inst) + 1, second_inst)
problems = check_chain_ends({port: [inst.getName() for inst in order] for port, order in chains.items()}, pairs)
problems += [f"chain {port}: {len(order)} flops, more than {chain_limit}"
             for port, order in chains.items() if len(order) > chain_limit]
if problems:
    raise SystemExit("\n".join(problems))


# scan enable: the net behind the scan_en port buffer. A port without its
# own buffer gets one, and every load of the port moves behind it.
enable_port = block.findBTerm("scan_en").getNet()
port_loads = [iterm for iterm in enable_port.getITerms() if iterm.isInputSignal()]
if len(port_loads) == 1 and is_buffer(port_loads[0].getInst().getMaster()):
    scan_enable = output_iterm(port_loads[0].getInst()).getNet()
else:
    port_buffer = odb.dbInst_create(block, database.findMaster("BUFx4" + vt_suffix), "scan_enable_port_buffer")
    box = block.findBTerm("scan_en").getBBox()
    port_buffer.setLocation(block.getCoreArea().xMax() - 2 * dbu, (box.yMin() + box.yMax()) // 2)
    port_buffer.setPlacementStatus("PLACED")
    scan_enable = odb.dbNet_create(block, "scan_enable")
    for iterm in port_loads:
        iterm.connect(scan_enable)
    input_iterm(port_buffer).connect(enable_port)
    output_iterm(port_buffer).connect(scan_enable)

gates = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("ICG")]
for gate in gates:
    if through_repeaters(gate.findITerm("SE").getNet()) not in (enable_port, scan_enable):
        raise SystemExit(f"clock gate {gate.getName()} has SE off scan_en")
print(f"scan: {len(gates)} clock gates have SE on scan_en")


# The scan enable reaches every flop through a two-level tree of clusters
# cut by recursive bisection, as in the partition.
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


scan_flops = [flop for order in chains.values() for flop in order] + pipeline
leaves = [(location_of(flop.findITerm("SE")), flop.findITerm("SE")) for flop in scan_flops]
leaf_buffers = drive_clusters(scan_enable, leaves, 48, database.findMaster("BUFx6f" + vt_suffix), "leaf")
trunk_buffers = drive_clusters(scan_enable, leaf_buffers, 16, database.findMaster("BUFx12f" + vt_suffix), "trunk")
print(f"scan: scan enable tree of {len(trunk_buffers)} trunk and {len(leaf_buffers)} leaf buffers")

# The partition chain registers shift through their D pins and never use SI,
# so it is tied to their own D net.
for flop in pipeline:
    flop.findITerm("SI").connect(data_iterm(flop).getNet())


# Stitching: port buffer, flops, then the existing scan_out port buffer. A
# lockup latch, open while the launching clock is low, stands where a chain
# changes clock, so the next flop takes the bit half a cycle after it left.
def place_at(inst, x, y):
    inst.setLocation(int(x * dbu), int(y * dbu))
    inst.setPlacementStatus("PLACED")


buffer_master = database.findMaster("BUFx2" + vt_suffix)
latch_master = database.findMaster("DLLx1" + vt_suffix)
core = block.getCoreArea()
emptied = set()
lockups = 0
with open(chain_file, "w") as listing:
    listing.write("# scan chains of eland_tc's own flops, written by flow/eland_tc/scan.py\n"
                  "# chain (its scan_in and scan_out index), order from scan_in, flop, parity: the bit at\n"
                  "# the flop's SI is the bit shifted in at scan_in, inverted when parity is 1. Each SDFH\n"
                  "# stage inverts and a lockup latch does not, so scan_out gives the bit inverted when\n"
                  "# the chain's length is odd.\n")
    for port, order in chains.items():
        buffer = odb.dbInst_create(block, buffer_master, f"scan_in_buffer_{port}")
        x, y = pin_location(f"scan_in[{port}]")
        place_at(buffer, min(x, core.xMax() / dbu - 2.0), y)
        input_iterm(buffer).connect(find_port(block, f"scan_in[{port}]").getNet())
        net = odb.dbNet_create(block, f"scan_chain_{port}_in")
        output_iterm(buffer).connect(net)
        previous = None
        for position, flop in enumerate(order):
            if previous is not None and domains[previous.getName()] != domains[flop.getName()]:
                latch = odb.dbInst_create(block, latch_master, f"scan_lockup_{port}_{position}")
                x, y = centre(previous)
                place_at(latch, x, y)
                latch.findITerm("CLK").connect(previous.findITerm("CLK").getNet())
                latch.findITerm("D").connect(net)
                net = odb.dbNet_create(block, f"scan_chain_{port}_lockup_{position}")
                latch.findITerm("Q").connect(net)
                lockups += 1
            flop.findITerm("SI").connect(net)
            listing.write(f"{port}\t{position}\t{flop.getName()}\t{position % 2}\n")
            net = flop.findITerm("QN").getNet()
            if net is None:
                net = odb.dbNet_create(block, f"scan_chain_{port}_stage_{position}")
                flop.findITerm("QN").connect(net)
            previous = flop
        out_net = find_port(block, f"scan_out[{port}]").getNet()
        out_buffer = out_net.getFirstOutput().getInst()
        if not is_buffer(out_buffer.getMaster()):
            raise SystemExit(f"scan_out[{port}] is driven by {out_buffer.getName()}, not a port buffer")
        emptied.add(input_iterm(out_buffer).getNet())
        input_iterm(out_buffer).connect(net)
        head_x, head_y = centre(order[0])
        tail_x, tail_y = centre(order[-1])
        print(f"scan: chain {port}: {len(order)} flops, {'inverting' if len(order) % 2 else 'non-inverting'}, "
              f"first at ({head_x:.1f}, {head_y:.1f}), last at ({tail_x:.1f}, {tail_y:.1f})")
print(f"scan: {lockups} lockup latches")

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

# Slew and load, the scan enable's fanout among them, then legalization.
# The top's long buses were left to this step, as the placement stage does
# no buffering of its own.
tcl("estimate_parasitics -placement")
tcl("repair_design -max_utilization 80")
tcl("global_connect")
tcl("detailed_placement -max_displacement {200 100}")
tcl("optimize_mirroring")
tcl(f"check_placement -verbose -report_file_name {build_dir}/scan_check.rpt")

problems = trace_chains(block, read_chains(chain_file))
if problems:
    raise SystemExit("\n".join(problems[:40]))

tcl("estimate_parasitics -placement")
tcl(f"report_corner_timing {build_dir}/scan_timing.rpt {{slow fast}}")
tcl(f"report_area {build_dir}/scan_area.rpt")
tcl("report_design_area")
tcl(f"write_db {build_dir}/scan.odb")
