import sys

import odb
from openroad import Design, Tech

# A copy of a database with a supply stripe on M6 and a signal wire on M8, which the floorplan check must fail
source, target = sys.argv[1:3]
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
layers = block.getTech().getLayers()
m6 = next(layer for layer in layers if layer.getName() == "M6")
m8 = next(layer for layer in layers if layer.getName() == "M8")
core = block.getCoreArea()
x = (core.xMin() + core.xMax()) // 2
y = (core.yMin() + core.yMax()) // 2

# STRIPE
supply = block.findNet("VDD")
stripe = odb.dbSWire_create(supply, "ROUTED")
odb.dbSBox_create(stripe, m6, core.xMin(), y, core.xMax(), y + 120, "STRIPE")

# SIGNAL WIRE
net = next(net for net in block.getNets() if net.getSigType() == "SIGNAL" and net.getITermCount() > 1)
wire = net.getWire() or odb.dbWire_create(net)
encoder = odb.dbWireEncoder()
encoder.begin(wire)
encoder.newPath(m8, "ROUTED")
encoder.addPoint(x, y)
encoder.addPoint(x + 2000, y)
encoder.end()
print(f"stripe on M6 for VDD, wire on M8 for {net.getName()}")
design.writeDb(target)
