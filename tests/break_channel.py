# Writes a copy of a top database with u_subcore1 moved 8 um east, for the channel check's own test (openroad -python)
import sys

from openroad import Design, Tech

source, target = sys.argv[1:3]
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
instance = block.findInst("u_subcore1")
dbu = block.getDbUnitsPerMicron()
instance.setPlacementStatus("PLACED")
x, y = instance.getLocation()
instance.setLocation(x + 8 * dbu, y)
design.writeDb(target)
