import os
import sys

from openroad import Design, Tech

source, target = sys.argv[1:3]
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
horizontal = os.environ["PIN_LAYER_HORIZONTAL"]
vertical = os.environ["PIN_LAYER_VERTICAL"]
halo = float(os.environ["MACRO_HALO"])


def microns(value):
    return value / dbu


def bus(name, width):
    return [f"{name}[{bit}]" for bit in range(width)]


def pitch_for(count, span, track, widest):
    pitch = min(widest, span / count)
    pitch = int(pitch / track + 1e-6) * track
    if pitch < 2 * track:
        sys.exit(f"FLOORPLAN error: {count} pins do not fit in {span:.1f} um")
    return pitch


def place(name, layer, x, y):
    if block.findBTerm(name) is None:
        sys.exit(f"FLOORPLAN error: no port {name}")
    design.evalTclString(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} "
                         "-force_to_die_boundary")


macros = {inst.getName(): inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()}
west_macro = min(macros.values(), key=lambda box: box.xMin())
east_macro = min((box for box in macros.values() if box.xMax() >= core.xMax() - dbu), key=lambda box: box.yMin())
north_row = sorted((box for box in macros.values() if box.xMax() < core.xMax() - dbu), key=lambda box: box.xMin())

# EAST AND WEST EDGES
# chain_in and bcast_in share heights with chain_out and bcast_out, so abutting nodes connect straight across.
# clk enters between the broadcast and chain groups, beside the chain_out registers.
east_groups = [
    ["cov_valid", "cov_ready"] + bus("cov_data", 64),
    ["bcast_out_valid"] + bus("bcast_out_data", 64),
    ["clk"],
    ["chain_out_valid"] + bus("chain_out_data", 48),
]
low = microns(core.yMin()) + 2.0
high = min(microns(east_macro.yMin()), microns(west_macro.yMin())) - halo - 1.0
count = sum(len(group) for group in east_groups) + 2 * (len(east_groups) - 1)
step = pitch_for(count, high - low, 0.048, 0.24)
heights = {}
y = low
for group in east_groups:
    for name in group:
        heights[name] = y
        y += step
    y += 2 * step
east_x = microns(die.xMax())
for name, height in heights.items():
    place(name, horizontal, east_x, height)
for name, height in heights.items():
    for outgoing, incoming in (("chain_out", "chain_in"), ("bcast_out", "bcast_in")):
        if name.startswith(outgoing):
            place(name.replace(outgoing, incoming), horizontal, microns(die.xMin()), height)
print(f"FLOORPLAN east and west pins from {low:.2f} to {y:.2f} um at {step:.3f} um")

# SOUTH EDGE
south_groups = [["ant_valid"] + bus("ant_data", 128), ["rec_valid"] + bus("rec_data", 128)]
left = microns(core.xMin()) + 4.0
right = microns(core.xMax()) - 4.0
count = sum(len(group) for group in south_groups) + 8
step = pitch_for(count, right - left, 0.048, 0.576)
x = left
for group in south_groups:
    for name in group:
        place(name, vertical, x, microns(die.yMin()))
        x += step
    x += 8 * step
print(f"FLOORPLAN south pins from {left:.2f} to {x:.2f} um at {step:.3f} um")

# NORTH EDGE
# The ring enters in the channel east of PRJ, resets and core scan in the next one
north_groups = [
    ["ring_clk", "ring_rst_n", "ring_in_valid"] + bus("ring_in_data", 8) + ["ring_out_valid"]
    + bus("ring_out_data", 8) + ["scan_in[8]", "scan_out[8]"],
    ["rst_n", "scan_en", "scan_mode"] + bus("scan_in", 8) + bus("scan_out", 8),
]
for group, (west, east) in zip(north_groups, zip(north_row, north_row[1:])):
    start = microns(west.xMax()) + halo
    end = microns(east.xMin()) - halo
    step = pitch_for(len(group), end - start, 0.048, 0.48)
    x = (start + end) / 2 - step * (len(group) - 1) / 2
    for name in group:
        place(name, vertical, x, microns(die.yMax()))
        x += step
    print(f"FLOORPLAN north pins in channel {start:.2f} to {end:.2f} um at {step:.3f} um")

unplaced = [term.getName() for term in block.getBTerms() if term.getFirstPinPlacementStatus() == "NONE"]
if unplaced:
    sys.exit(f"FLOORPLAN error: ports left unplaced: {' '.join(unplaced)}")

design.writeDb(target)
