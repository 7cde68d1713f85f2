import fnmatch
import os
import sys

import odb
from openroad import Design, Tech

source, target = sys.argv[1:3]
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def microns(value):
    return value / dbu


def find_macro(master_name, pattern):
    found = [inst for inst in block.getInsts()
             if inst.getMaster().getName() == master_name and fnmatch.fnmatch(inst.getName(), pattern)]
    if len(found) != 1:
        sys.exit(f"FLOORPLAN error: {len(found)} instances of {master_name} match {pattern}")
    return found[0]


def snap_down(value, pitch, origin=0):
    return origin + (value - origin) // pitch * pitch


def place(inst, x, y, orient):
    inst.setOrient(orient)
    inst.setLocation(x, y)
    box = inst.getBBox()
    inst.setLocation(2 * x - box.xMin(), 2 * y - box.yMin())
    inst.setPlacementStatus("FIRM")
    box = inst.getBBox()
    # Keep-out: no cell within the halo, so the SRAM pins keep their access and rows stay tap-legal
    odb.dbBlockage_create(block, box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo)
    print(f"FLOORPLAN macro {inst.getName()} {orient} at ({microns(box.xMin()):.3f}, {microns(box.yMin()):.3f}) "
          f"to ({microns(box.xMax()):.3f}, {microns(box.yMax()):.3f})")


# MACROS BY QUERY
projection = find_macro("fakeram_256x128", "u_proj.*u_macro")
factor = find_macro("fakeram_256x128", "u_whiten.*u_macro")
sample = find_macro("fakeram_256x128", "u_sample_buf.*u_macro")
covariance = [find_macro("fakeram7_64x256", "u_cov.*u_cov0.u_macro"),
              find_macro("fakeram7_64x256", "u_cov.*u_cov1.u_macro")]

core = block.getCoreArea()
site = block.getRows()[0].getSite()
site_width = site.getWidth()
# The macros' M4 pins sit on the 48 nm track grid when the macro's origin does
track_pitch = int(0.048 * dbu)
channel = int(float(os.environ["MACRO_PIN_CHANNEL"]) * dbu)
halo = int(float(os.environ["MACRO_HALO"]) * dbu)

# NORTH ROW
# PRJ, FAC and SMP are mirrored so that their pins face east toward their own logic. COV0 and COV1 stand on the
# east edge with their pins facing west, so the channel in front of SMP serves both sides.
north = [projection, factor, sample]
narrow_width = projection.getMaster().getWidth()
wide_width = covariance[0].getMaster().getWidth()
free_width = core.dx() - len(north) * narrow_width - wide_width
# Each pin edge first gets its open rows, and the rest goes by the size of the logic in each channel
needed = [channel, channel, 2 * channel]
spare = free_width - sum(needed)
if spare < 0:
    sys.exit(f"FLOORPLAN error: {microns(free_width):.1f} um between macros, {microns(sum(needed)):.1f} um needed")
logic_share = [0.40, 0.30, 0.30]
channels = [least + int(spare * share) for least, share in zip(needed, logic_share)]

x = core.xMin()
for inst, gap in zip(north, channels):
    height = inst.getMaster().getHeight()
    place(inst, snap_down(x, site_width, core.xMin()), snap_down(core.yMax() - height, track_pitch), "MY")
    x += narrow_width + gap

# EAST COLUMN
x = snap_down(core.xMax() - wide_width, site_width, core.xMin())
y = snap_down(core.yMax() - covariance[0].getMaster().getHeight(), track_pitch)
# COV0 and COV1 stand 0.96 um apart: abutted, the router reached COV1's top pin only by breaking M4 spacing
# to COV0
stack_gap = 20 * track_pitch
for inst in covariance:
    place(inst, x, y, "R0")
    y -= inst.getMaster().getHeight() + stack_gap

for inst, gap in zip(north, channels):
    print(f"FLOORPLAN channel east of {inst.getName()}: {microns(gap):.2f} um")

design.writeDb(target)
