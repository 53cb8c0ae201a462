"""Where the top's DRC markers of one rule lie: inside which partition copy,
and whether over one of its SRAMs.

Usage: openroad -python sram_markers.py TOP.odb PARTITION.odb violations.txt RULE
"""
import sys

import odb


def block_of(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    top_path, partition_path, violations, rule = sys.argv[1:]
    top = block_of(top_path)
    partition = block_of(partition_path)
    dbu = top.getDbUnitsPerMicron()
    copies = [inst for inst in top.getInsts() if inst.getMaster().getName() == partition.getName()]
    srams = [inst.getBBox() for inst in partition.getInsts() if inst.getMaster().isBlock()]
    if not copies or not srams:
        sys.exit(f"no {partition.getName()} copy in the top or no SRAM in it")

    markers = []
    with open(violations) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0] == rule:
                x1, y1, x2, y2 = map(float, fields[1:5])
                markers.append((round((x1 + x2) / 2 * dbu), round((y1 + y2) / 2 * dbu)))
    if not markers:
        sys.exit(f"no {rule} marker in {violations}")

    over_sram = 0
    outside = []
    for x, y in markers:
        for copy in copies:
            box = copy.getBBox()
            if box.xMin() <= x <= box.xMax() and box.yMin() <= y <= box.yMax():
                if copy.getOrient() != "R0":
                    sys.exit(f"{copy.getName()} is not in R0")
                local_x, local_y = x - box.xMin(), y - box.yMin()
                if any(s.xMin() <= local_x <= s.xMax() and s.yMin() <= local_y <= s.yMax() for s in srams):
                    over_sram += 1
                else:
                    outside.append((x / dbu, y / dbu))
                break
        else:
            outside.append((x / dbu, y / dbu))
    print(f"{rule}: {len(markers)} markers, {over_sram} over an SRAM inside a {partition.getName()} copy, "
          f"{len(outside)} elsewhere {outside[:5]}")
    sys.exit(1 if outside else 0)


if __name__ == "__main__":
    main()
