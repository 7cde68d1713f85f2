import os
import sys

import odb
from openroad import Design, Tech

source, target = sys.argv[1:3]
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
db = design.getDb()

# FLOP TO SCAN FLOP
# Flops with a scan twin are swapped in place. The reset synchronizers' flops have an asynchronous clear and
# no twin, so they stay off the chains.
twin = {}
for pair in os.environ["SCAN_FLOP_MAP"].split():
    plain, scan = pair.split(":")
    for vt in ("L", "R", "SL"):
        twin[f"{plain}_ASAP7_75t_{vt}"] = db.findMaster(f"{scan}_ASAP7_75t_{vt}")

scan_enable = block.findBTerm("scan_en").getNet()
swapped = 0
kept = {}
for inst in list(block.getInsts()):
    master = inst.getMaster()
    name = master.getName()
    if name in twin:
        # swapMaster refuses a master with more pins, so the flop is rebuilt under its own name
        instance_name = inst.getName()
        connections = {term.getMTerm().getName(): term.getNet() for term in inst.getITerms() if term.getNet()}
        odb.dbInst_destroy(inst)
        scan_flop = odb.dbInst_create(block, twin[name], instance_name)
        for pin, net in connections.items():
            scan_flop.findITerm(pin).connect(net)
        scan_flop.findITerm("SE").connect(scan_enable)
        swapped += 1
    elif master.isSequential() and not master.isBlock():
        kept[name] = kept.get(name, 0) + 1

print(f"FLOORPLAN scan swap: {swapped} flops swapped, kept {kept}")
design.writeDb(target)
