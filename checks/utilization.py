import argparse
import re
import sys

from openroad import Design, Tech

parser = argparse.ArgumentParser(prog="openroad -python checks/utilization.py")
parser.add_argument("database")
parser.add_argument("--target", type=float, help="starting utilization in percent, default CORE_UTILIZATION of flow/config.mk")
parser.add_argument("--tolerance", type=float, default=1.0, help="allowed distance from the target, points")
parser.add_argument("--max", type=float, help="judge a later stage against this ceiling instead of the target")
parser.add_argument("--bad", action="store_true", help="first remove every second standard cell, in memory")
arguments = parser.parse_args()


def fail(message):
    print(f"UTILIZATION FAIL: {message}")
    sys.exit(1)


if arguments.target is None and arguments.max is None:
    settings = open("flow/config.mk").read()
    match = re.search(r"^CORE_UTILIZATION\s*[?:]?=\s*([0-9.]+)", settings, re.M)
    if not match:
        fail("no CORE_UTILIZATION in flow/config.mk")
    arguments.target = float(match.group(1))

tech = Tech()
design = Design(tech)
try:
    design.readDb(arguments.database)
except Exception as error:
    fail(f"cannot read {arguments.database}: {error}")
block = design.getBlock()
if block is None:
    fail(f"{arguments.database} holds no block")
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
core_area = core.dx() * core.dy() / dbu / dbu
if core_area <= 0:
    fail("the database has no core area")

# AREAS
physical_only = ("TAPCELL", "FILLER", "DECAP")
insts = list(block.getInsts())
if arguments.bad:
    standard = [inst for inst in insts if not inst.getMaster().isBlock()]
    for inst in standard[::2]:
        inst.destroy(inst)
    insts = list(block.getInsts())
    print(f"UTILIZATION bad input: {len(standard[::2])} cells removed")


def area(inst):
    master = inst.getMaster()
    return master.getWidth() * master.getHeight() / dbu / dbu


macro_area = sum(area(inst) for inst in insts if inst.getMaster().isBlock())
cell_area = sum(area(inst) for inst in insts
                if not inst.getMaster().isBlock() and not inst.getMaster().getName().startswith(physical_only))
physical_area = sum(area(inst) for inst in insts
                    if not inst.getMaster().isBlock() and inst.getMaster().getName().startswith(physical_only))
if cell_area == 0:
    fail("no standard cells in the database")

# Taps and end caps come after sizing, so the judged figure leaves them out
utilization = 100 * (cell_area + macro_area) / core_area
print(f"UTILIZATION core {core_area:.1f} um2, cells {cell_area:.1f} um2, macros {macro_area:.1f} um2, "
      f"taps and fill {physical_area:.1f} um2")
print(f"UTILIZATION {utilization:.2f}% without taps, {100 * (cell_area + macro_area + physical_area) / core_area:.2f}% with them")
if arguments.max is not None:
    if utilization > arguments.max:
        fail(f"utilization {utilization:.1f}% is above {arguments.max:.1f}%")
    print(f"UTILIZATION PASS: {utilization:.1f}%, at most {arguments.max:.1f}%")
else:
    if abs(utilization - arguments.target) > arguments.tolerance:
        fail(f"utilization {utilization:.1f}% is not within {arguments.tolerance:.1f} of {arguments.target:.0f}%")
    print(f"UTILIZATION PASS: {utilization:.1f}% against {arguments.target:.0f}% +- {arguments.tolerance:.1f}")
