import fnmatch
import re
import sys

import odb
from openroad import Design, Tech

database, settings_file = sys.argv[1:3]
failures = []


def check(condition, message):
    print(("pass  " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


# SETTINGS
settings = {}
text = open(settings_file).read().replace("\\\n", " ")
for line in text.splitlines():
    match = re.match(r"^([A-Z_]+)\s*[?:]?=\s*(.*)$", line)
    if match:
        settings[match.group(1)] = match.group(2).split("#")[0].strip()
needed = ["CORE_UTILIZATION", "CORE_ASPECT", "MACRO_HALO", "MACRO_PIN_CHANNEL", "MACRO_ORIENTATIONS",
          "PIN_SIDES", "SIGNAL_LAYERS", "RAIL_LAYERS", "STRAP_LAYERS", "POWER_LAYERS", "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER",
          "SCAN_CORE_CHAINS", "SCAN_CORE_CLOCK", "SCAN_RING_CLOCK"]
missing = [name for name in needed if name not in settings]
if missing:
    sys.exit(f"FAIL  settings file lacks {' '.join(missing)}")

tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
insts = list(block.getInsts())
macros = [inst for inst in insts if inst.getMaster().isBlock()]
cells = [inst for inst in insts if not inst.getMaster().isBlock()]


def microns(value):
    return value / dbu


def area(box):
    return microns(box.xMax() - box.xMin()) * microns(box.yMax() - box.yMin())


# UTILIZATION AND OUTLINE
# Taps and end caps come after sizing, so the start figure leaves them out
logic = [inst for inst in cells if not inst.getMaster().getName().startswith("TAPCELL")]
utilization = 100 * (sum(area(inst.getBBox()) for inst in logic + macros)) / area(core)
target = float(settings["CORE_UTILIZATION"])
row_height = block.getRows()[0].getSite().getHeight()
legal = all((cell.getLocation()[1] - core.yMin()) % row_height == 0 for cell in cells)
if legal:
    print(f"note  utilization {utilization:.1f}% after repair; the start figure is judged at global placement")
else:
    check(abs(utilization - target) <= 1.0, f"start utilization {utilization:.1f}% against {target:.0f}%")
aspect = (core.xMax() - core.xMin()) / (core.yMax() - core.yMin())
check(abs(aspect / float(settings["CORE_ASPECT"]) - 1) <= 0.01,
      f"core aspect {aspect:.3f} against {settings['CORE_ASPECT']}")

# MACROS
print(f"note  placement is {'legal' if legal else 'global only'}; cells in keep-outs are judged on legal placement")
orientations = settings["MACRO_ORIENTATIONS"].split()
halo = int(float(settings["MACRO_HALO"]) * dbu)
channel = int(float(settings["MACRO_PIN_CHANNEL"]) * dbu)
check(len(macros) == 5, f"{len(macros)} macros placed, 5 planned")
for macro in macros:
    box = macro.getBBox()
    name = macro.getName()
    orient = macro.getOrient()
    check(orient in orientations, f"{name} orientation {orient} in {orientations}")
    check(macro.getPlacementStatus() in ("FIRM", "LOCKED"), f"{name} is fixed")
    inside = box.xMin() >= core.xMin() and box.yMin() >= core.yMin() and box.xMax() <= core.xMax() \
        and box.yMax() <= core.yMax()
    check(inside, f"{name} inside the core")
    # The M4 pins land on their 48 nm tracks only when the macro's origin does
    check(macro.getLocation()[1] % round(0.048 * dbu) == 0, f"{name} pins on the M4 track grid")
    # The pins sit on the macro's west edge in R0, so MY turns them east
    facing_east = orient == "MY"
    reach = (box.xMax(), box.xMax() + channel) if facing_east else (box.xMin() - channel, box.xMin())
    blocked = [other.getName() for other in macros if other is not macro
               and other.getBBox().xMax() > reach[0] and other.getBBox().xMin() < reach[1]
               and other.getBBox().yMax() > box.yMin() and other.getBBox().yMin() < box.yMax()]
    inside_core = core.xMin() <= reach[0] and reach[1] <= core.xMax()
    check(inside_core and not blocked,
          f"{name} pin edge faces {settings['MACRO_PIN_CHANNEL']} um of open rows {'east' if facing_east else 'west'}")
    # Rows and a placement blockage make the keep-out; cells are judged once placement is legal
    reach_box = (box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo)
    rows_inside = [row.getName() for row in block.getRows()
                   if row.getBBox().xMax() > reach_box[0] and row.getBBox().xMin() < reach_box[2]
                   and row.getBBox().yMax() > reach_box[1] and row.getBBox().yMin() < reach_box[3]]
    covered = any(blockage.getBBox().xMin() <= reach_box[0] and blockage.getBBox().yMin() <= reach_box[1]
                  and blockage.getBBox().xMax() >= reach_box[2] and blockage.getBBox().yMax() >= reach_box[3]
                  for blockage in block.getBlockages())
    check(covered and not rows_inside,
          f"{name} keep-out of {settings['MACRO_HALO']} um has a blockage and no rows ({len(rows_inside)} rows)")
    if legal:
        keep_out = [cell.getName() for cell in cells
                    if cell.getBBox().xMax() > reach_box[0] and cell.getBBox().xMin() < reach_box[2]
                    and cell.getBBox().yMax() > reach_box[1] and cell.getBBox().yMin() < reach_box[3]]
        check(not keep_out, f"{name} keep-out holds no cell ({len(keep_out)} found)")
    for other in macros:
        if other.getName() > name:
            overlap = other.getBBox().xMax() > box.xMin() and other.getBBox().xMin() < box.xMax() \
                and other.getBBox().yMax() > box.yMin() and other.getBBox().yMin() < box.yMax()
            check(not overlap, f"{name} and {other.getName()} do not overlap")

# PINS
tech_layers = {layer.getName(): layer for layer in design.getTech().getDB().getTech().getLayers()}
signal_layers = settings["SIGNAL_LAYERS"].split()
power_layers = settings["POWER_LAYERS"].split()
sides = {}
for entry in settings["PIN_SIDES"].split():
    side, patterns = entry.split(":")
    for pattern in patterns.split(","):
        sides[pattern] = side
flush = {
    "west": [m.getBBox() for m in macros if m.getBBox().xMin() - core.xMin() < dbu],
    "east": [m.getBBox() for m in macros if core.xMax() - m.getBBox().xMax() < dbu],
    "north": [m.getBBox() for m in macros if core.yMax() - m.getBBox().yMax() < dbu],
    "south": [m.getBBox() for m in macros if m.getBBox().yMin() - core.yMin() < dbu],
}
wrong = []
for term in block.getBTerms():
    name = term.getName()
    if term.getSigType() in ("POWER", "GROUND"):
        layers = {box.getTechLayer().getName() for pin in term.getBPins() for box in pin.getBoxes()}
        check(layers and layers <= set(power_layers), f"supply pins of {name} on {sorted(layers)}")
        continue
    side = next((side for pattern, side in sides.items() if fnmatch.fnmatch(name, pattern)), None)
    boxes = [box for pin in term.getBPins() for box in pin.getBoxes()]
    if side is None or not boxes:
        wrong.append(f"{name} has no side or no pin")
        continue
    box = boxes[0]
    layer = box.getTechLayer()
    edge = {"west": box.xMin() == die.xMin(), "east": box.xMax() == die.xMax(),
            "south": box.yMin() == die.yMin(), "north": box.yMax() == die.yMax()}
    upright = side in ("north", "south")
    direction = "VERTICAL" if upright else "HORIZONTAL"
    if not edge[side]:
        wrong.append(f"{name} not on the {side} edge")
    elif layer.getName() not in signal_layers or layer.getDirection() != direction:
        wrong.append(f"{name} on {layer.getName()}, a {direction.lower()} signal layer wanted")
    for macro_box in flush[side]:
        if upright and macro_box.xMin() <= box.xMin() <= macro_box.xMax():
            wrong.append(f"{name} lies against a macro on the {side} edge")
        if not upright and macro_box.yMin() <= box.yMin() <= macro_box.yMax():
            wrong.append(f"{name} lies against a macro on the {side} edge")
check(not wrong, f"port sides and layers ({len(wrong)} wrong{': ' + '; '.join(wrong[:5]) if wrong else ''})")

# ROUTING LAYERS
routing = {settings["MIN_ROUTING_LAYER"], settings["MAX_ROUTING_LAYER"]}
check(routing <= set(signal_layers),
      f"router set to {settings['MIN_ROUTING_LAYER']} to {settings['MAX_ROUTING_LAYER']}, within the signal layers")
stray = set()
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
        continue
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    opcode = decoder.next()
    while opcode != odb.dbWireDecoder.END_DECODE:
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            stray.add(decoder.getLayer().getName())
        elif opcode in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
            via = decoder.getTechVia() if opcode == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            stray.update({via.getBottomLayer().getName(), via.getTopLayer().getName()})
        opcode = decoder.next()
routed = len(stray)
stray -= set(signal_layers)
check(not stray, f"signal wiring only on {signal_layers[0]} to {signal_layers[-1]} "
      f"({routed} layers routed{', stray ' + ' '.join(sorted(stray)) if stray else ''})")

# POWER GRID
# DRCFILL shapes are the minimum-area pads of the grid's via stacks
grid_layers = set()
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        for swire in net.getSWires():
            for shape in swire.getWires():
                if not shape.isVia() and shape.getWireShapeType() != "DRCFILL":
                    grid_layers.add(shape.getTechLayer().getName())
stated = set(settings["RAIL_LAYERS"].split() + settings["STRAP_LAYERS"].split()) | set(power_layers)
check(grid_layers == stated, f"supply grid on {sorted(stated)} (grid layers {sorted(grid_layers)})")

# SCAN CHAINS
scan_flops = [inst for inst in cells if inst.getMaster().getName().startswith("SDFH")]
plain_flops = [inst for inst in cells if inst.getMaster().isSequential() and not inst.getMaster().getName().startswith(("SDFH", "ICG", "DFFASRHQN"))]
check(not plain_flops, f"every flop without asynchronous clear is a scan flop ({len(plain_flops)} plain)")
synchronizer_flops = [inst for inst in cells if inst.getMaster().getName().startswith("DFFASRHQN")]
check(all("reset_stage" in inst.getName() for inst in synchronizer_flops),
      f"only reset synchronizer flops stay off the chains ({len(synchronizer_flops)})")
scan_enable = block.findBTerm("scan_en").getNet()


def follow(net, depth=0):
    """Steps from a chain net to the next scan input, through the buffers and inverters that repair adds."""
    for term in net.getITerms():
        if term.isInputSignal() and term.getMTerm().getName() == "SI":
            return term.getInst()
    if depth > 8:
        return None
    for term in net.getITerms():
        inst = term.getInst()
        if term.isInputSignal() and inst.getMaster().getName().startswith(("BUF", "HB", "INV")):
            output = next(t for t in inst.getITerms() if t.isOutputSignal())
            found = follow(output.getNet(), depth + 1) if output.getNet() else None
            if found is not None:
                return found
    return None


def reaches_port(net, name, depth=0):
    if any(term.getName() == name for term in net.getBTerms()):
        return True
    if depth > 8:
        return False
    for term in net.getITerms():
        inst = term.getInst()
        if term.isInputSignal() and inst.getMaster().getName().startswith(("BUF", "HB", "INV")):
            output = next(t for t in inst.getITerms() if t.isOutputSignal())
            if output.getNet() and reaches_port(output.getNet(), name, depth + 1):
                return True
    return False


chains = int(settings["SCAN_CORE_CHAINS"]) + 1
visited = set()
lengths = []
for index in range(chains):
    port = block.findBTerm(f"scan_in[{index}]")
    flop = follow(port.getNet()) if port and port.getNet() else None
    chain = []
    while flop is not None and flop.getName() not in visited:
        visited.add(flop.getName())
        chain.append(flop)
        flop = follow(flop.findITerm("QN").getNet())
    lengths.append(len(chain))
    if not chain:
        check(False, f"chain {index} starts at scan_in[{index}]")
        continue
    tail_net = chain[-1].findITerm("QN").getNet()
    ends_at_port = reaches_port(tail_net, f"scan_out[{index}]")
    check(ends_at_port, f"chain {index} ends at scan_out[{index}] ({len(chain)} flops)")
    check("sync_stage1" not in chain[-1].getName(), f"chain {index} does not end on a synchronizer's first stage")
check(len(visited) == len(scan_flops), f"every scan flop on a chain ({len(visited)} of {len(scan_flops)})")
core_lengths = lengths[:-1]
check(core_lengths and max(core_lengths) - min(core_lengths) <= 1, f"core chains balanced ({core_lengths})")
enables = sum(1 for inst in scan_flops if inst.findITerm("SE").getNet() is not None)
check(enables == len(scan_flops), f"scan enable reaches every scan flop ({enables} of {len(scan_flops)})")

print(f"{'FLOORPLAN CHECK FAILED' if failures else 'FLOORPLAN CHECK PASSED'}: {len(failures)} failures")
sys.exit(1 if failures else 0)
