import sys

import odb

# Routed length of the nets listed one a line, or half the perimeter of the pins of an unrouted net.
database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
units = block.getDbUnitsPerMicron()
routed = 0.0
estimated = 0.0
for name in open(sys.argv[2]).read().split("\n"):
    if not name:
        continue
    net = block.findNet(name)
    if net is None:
        sys.exit(f"no net {name}")
    wire = net.getWire()
    if wire is not None:
        routed += wire.getLength() / units
    else:
        box = net.getTermBBox()
        estimated += (box.dx() + box.dy()) / units
print(f"CLOCK WIRE routed {routed:.0f} estimated {estimated:.0f}")
