# Holds a database to the specification's targets that the sign-off does not measure (openroad -python)
#   partition: SLVT share of cells and utilization with SRAMs
#   top: SLVT share of its own cells and the channels between partitions
import sys

from openroad import Design, Tech

SLVT_LIMIT = 0.25
UTILIZATION_TARGET = 0.54
CHANNEL_LIMIT_UM = 10.0
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")

if len(sys.argv) != 3 or sys.argv[1] not in ("partition", "top"):
    raise SystemExit("usage: openroad -python -exit scripts/check_targets.py partition|top DATABASE")
level, database = sys.argv[1:]

tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
failures = []


def area(box):
    return (box.xMax() - box.xMin()) * (box.yMax() - box.yMin()) / dbu / dbu


instances = list(block.getInsts())
macros = [inst for inst in instances if inst.getMaster().isBlock()]
cells = [inst for inst in instances
         if not inst.getMaster().isBlock() and not inst.getMaster().getName().startswith(PHYSICAL)]
if not cells:
    raise SystemExit(f"FAIL {database} holds no standard cells")

# SLVT share
slvt = sum(1 for inst in cells if inst.getMaster().getName().endswith("_SL"))
share = slvt / len(cells)
print(f"slvt_share {100 * share:.1f}% ({slvt} of {len(cells)} cells), limit {100 * SLVT_LIMIT:.0f}%")
if share > SLVT_LIMIT:
    failures.append("slvt_share")

# partition utilization with SRAMs, taps and fill aside
if level == "partition":
    used = sum(area(inst.getBBox()) for inst in cells) + sum(area(inst.getBBox()) for inst in macros)
    utilization = used / area(block.getCoreArea())
    print(f"utilization {100 * utilization:.2f}% with SRAMs, target {100 * UTILIZATION_TARGET:.0f}% to the nearest point")
    if round(100 * utilization) != round(100 * UTILIZATION_TARGET):
        failures.append("partition_utilization")

# channels between neighbouring partitions, west to east
if level == "top":
    partitions = sorted((inst for inst in macros if inst.getMaster().getName() == "eland_subcore"),
                        key=lambda inst: inst.getBBox().xMin())
    if len(partitions) != 4:
        raise SystemExit(f"FAIL expected four partitions, found {len(partitions)}")
    for west, east in zip(partitions, partitions[1:]):
        channel = (east.getBBox().xMin() - west.getBBox().xMax()) / dbu
        print(f"channel {west.getName()} to {east.getName()} {channel:.3f} um, limit {CHANNEL_LIMIT_UM:.0f} um")
        if channel > CHANNEL_LIMIT_UM or channel < 0:
            failures.append("channel_width")

if failures:
    print("FAIL " + " ".join(sorted(set(failures))))
    sys.exit(1)
print("PASS")
