# Counts hold delay cells (HB*) by the paths they sit on (openroad -python)
#   input: between an input port and the first register or macro
#   partition: between the last register and a partition's input pin (top only)
#   other: every other delay cell
import collections
import sys

from openroad import Design, Tech

if len(sys.argv) != 2:
    raise SystemExit("usage: openroad -python -exit scripts/delay_cells.py DATABASE")

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()


def is_delay(inst):
    return inst.getMaster().getName().startswith("HB")


def is_stop(inst):
    master = inst.getMaster()
    return master.isBlock() or master.isSequential() or master.getName().startswith("ICG")


def signal(net):
    return net is not None and net.getSigType() not in ("POWER", "GROUND", "CLOCK")


def forward(nets):
    """Combinational cells reached from these nets, up to registers and macros."""
    seen, work = set(), list(nets)
    while work:
        net = work.pop()
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if not iterm.isInputSignal() or is_stop(inst) or inst.getName() in seen:
                continue
            seen.add(inst.getName())
            work.extend(out.getNet() for out in inst.getITerms()
                        if out.isOutputSignal() and signal(out.getNet()))
    return seen


def backward(nets):
    """Combinational cells that drive these nets, back to registers and macros."""
    seen, work = set(), list(nets)
    while work:
        net = work.pop()
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if not iterm.isOutputSignal() or is_stop(inst) or inst.getName() in seen:
                continue
            seen.add(inst.getName())
            work.extend(into.getNet() for into in inst.getITerms()
                        if into.isInputSignal() and signal(into.getNet()))
    return seen


inputs = [bterm.getNet() for bterm in block.getBTerms()
          if bterm.getIoType() == "INPUT" and signal(bterm.getNet())]
on_input = forward(inputs)

pins = [iterm.getNet() for inst in block.getInsts() if inst.getMaster().isBlock()
        and inst.getMaster().getName() == "eland_subcore"
        for iterm in inst.getITerms() if iterm.isInputSignal() and signal(iterm.getNet())]
on_partition = backward(pins)

counts = collections.Counter()
cells = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.getName().startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    cells += 1
    if not is_delay(inst):
        continue
    name = inst.getName()
    if name in on_input:
        counts["input"] += 1
    elif name in on_partition:
        counts["partition"] += 1
    else:
        counts["other"] += 1

total = sum(counts.values())
print(f"delay cells {total} of {cells} placed cells: on input-port paths {counts['input']}, "
      f"on paths into partition pins {counts['partition']}, elsewhere {counts['other']}")
