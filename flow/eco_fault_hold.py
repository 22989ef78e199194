import sys

import odb

source, target, held_list = sys.argv[1:4]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()

# Each routed signal net becomes a special net with its shapes as special wires,
# and without guides, so that the detailed router takes it as fixed. It keeps its own wires, which
# come back when flow/eco_fault_route.tcl makes it ordinary again.
held = []
boxes = 0
for net in block.getNets():
    wire = net.getWire()
    if net.isSpecial() or wire is None:
        continue
    swire = odb.dbSWire_create(net, "ROUTED")
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                x, y = shape.getViaXY()
                odb.dbSBox_create(swire, via, x, y, "NONE")
            else:
                odb.dbSBox_create(swire, shape.getTechLayer(), shape.xMin(), shape.yMin(),
                                  shape.xMax(), shape.yMax(), "NONE")
            boxes += 1
    net.clearGuides()
    net.setSpecial()
    held.append(net.getName())

with open(held_list, "w") as names:
    names.write("\n".join(held) + "\n")
odb.write_db(db, target)
print("held nets: %d, special shapes: %d" % (len(held), boxes))
