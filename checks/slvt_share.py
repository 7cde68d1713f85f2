import argparse
import sys

from openroad import Design, Tech

parser = argparse.ArgumentParser(prog="openroad -python checks/slvt_share.py")
parser.add_argument("database")
parser.add_argument("--limit", type=float, default=32.0, help="largest SLVT share of cells, percent")
parser.add_argument("--bad", action="store_true", help="first swap every second cell to its SLVT twin, in memory")
arguments = parser.parse_args()


def fail(message):
    print(f"SLVT_SHARE FAIL: {message}")
    sys.exit(1)


tech = Tech()
design = Design(tech)
try:
    design.readDb(arguments.database)
except Exception as error:
    fail(f"cannot read {arguments.database}: {error}")
block = design.getBlock()
if block is None:
    fail(f"{arguments.database} holds no block")
db = design.getDb()

# CELLS
# Taps, fillers and decaps serve no function and are left out, as are the macros
physical_only = ("TAPCELL", "FILLER", "DECAP")
cells = [inst for inst in block.getInsts()
         if not inst.getMaster().isBlock() and not inst.getMaster().getName().startswith(physical_only)]
if not cells:
    fail("no standard cells in the database")
unplaced = [inst for inst in cells if not inst.isPlaced()]
if unplaced:
    fail(f"{len(unplaced)} of {len(cells)} cells are not placed, for example {unplaced[0].getName()}")

if arguments.bad:
    swapped = 0
    for inst in cells[::2]:
        name = inst.getMaster().getName()
        if name.endswith(("_L", "_R")):
            twin = db.findMaster(name.rsplit("_", 1)[0] + "_SL")
            if twin is not None and inst.swapMaster(twin):
                swapped += 1
    print(f"SLVT_SHARE bad input: {swapped} cells swapped to SLVT")

# SHARE
vt_names = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
counts = {}
areas = {}
unknown = []
for inst in cells:
    master = inst.getMaster()
    suffix = master.getName().rsplit("_", 1)[-1]
    if "_ASAP7_75t_" not in master.getName() or suffix not in vt_names:
        unknown.append(master.getName())
        continue
    vt = vt_names[suffix]
    counts[vt] = counts.get(vt, 0) + 1
    areas[vt] = areas.get(vt, 0) + master.getWidth() * master.getHeight()
if unknown:
    fail(f"{len(unknown)} cells of unknown Vt, for example {unknown[0]}")

total_count = sum(counts.values())
total_area = sum(areas.values())
for vt in ("LVT", "RVT", "SLVT"):
    print(f"SLVT_SHARE {vt:4} {counts.get(vt, 0):7d} cells {100 * counts.get(vt, 0) / total_count:5.1f}%"
          f"  area {100 * areas.get(vt, 0) / total_area:5.1f}%")
share = 100 * counts.get("SLVT", 0) / total_count
if share > arguments.limit:
    fail(f"SLVT share {share:.1f}% of {total_count} cells is above {arguments.limit:.0f}%")
print(f"SLVT_SHARE PASS: SLVT share {share:.1f}% of {total_count} cells, limit {arguments.limit:.0f}%")
