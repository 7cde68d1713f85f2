import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("table", help="instance table of checks/power_reports.tcl (POWER_INSTANCES)")
parser.add_argument("--period-ns", type=float, default=1.0, help="clock period of the run")
parser.add_argument("--gates", type=int, default=25, help="clock gates listed one by one, the most power first")
parser.add_argument("--groups", type=int, default=30, help="register groups listed one by one, the most power first")
arguments = parser.parse_args()

CLASSES = ("register", "clock gate", "clock buffer", "hold buffer", "buffer", "logic")
REGISTER = re.compile(r"^(DFF|SDF|ASYNC|DHL|DLL)")
BUFFER = re.compile(r"^(BUF|INV|HB)")
HOLD_NAME = re.compile(r"^(hold\d+|chain_in_hold_\d+)$")


def fail(message):
    print(f"POWER_BREAKDOWN FAIL: {message}")
    sys.exit(1)


def number(text):
    return None if text == "-" else float(text)


# INSTANCE TABLE
cells = {}
try:
    with open(arguments.table) as table:
        header = table.readline().rstrip("\n").split("\t")
        for line_number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{arguments.table}:{line_number}: {len(fields)} fields, expected {len(header)}")
            cell = dict(zip(header, fields))
            for key in ("name", "load", "driver"):
                cell[key] = cell[key].replace("\\", "")
            cells[cell["name"]] = cell
except OSError as error:
    fail(f"cannot read {arguments.table}: {error}")
if not cells:
    fail(f"{arguments.table} holds no cell")
for cell in cells.values():
    for key in ("internal", "switching", "leakage", "total"):
        cell[key] = float(cell[key]) * 1e3
    for key in ("clock_density", "output_density", "enable_duty"):
        cell[key] = number(cell[key])


# CLASS OF EACH CELL
def class_of(cell):
    master = cell["master"]
    if master.startswith("ICG"):
        return "clock gate"
    if REGISTER.match(master):
        return "register"
    if BUFFER.match(master):
        if cell["net_type"] == "CLOCK":
            return "clock buffer"
        if HOLD_NAME.match(cell["name"]):
            return "hold buffer"
        return "buffer"
    return "logic"


for cell in cells.values():
    cell["class"] = class_of(cell)


# UNIT OF EACH CELL
# Cells that the flow inserted have no hierarchy in their names and take the unit of the cell that they drive
def own_unit(name):
    match = re.match(r"^(u_[a-z_0-9]+)[./]", name)
    return match.group(1) if match else None


def unit_of(name):
    seen = set()
    while name in cells and name not in seen:
        seen.add(name)
        unit = own_unit(name)
        if unit:
            return unit
        name = cells[name]["load"]
    return own_unit(name) or "top"


for cell in cells.values():
    cell["unit"] = unit_of(cell["name"])


# REGISTER GROUP OF EACH CELL
# The register bank, with lane and bit indices taken out, that a cell's output reaches first
def group_key(name):
    name = re.sub(r"\[\d+\]", "[*]", name)
    name = re.sub(r"\$_[A-Z0-9_]+_$", "", name)
    return re.sub(r"(\[\*\])+$", "", name)


def group_of(name):
    seen = set()
    while name in cells and name not in seen:
        seen.add(name)
        if cells[name]["class"] in ("register", "clock gate"):
            return group_key(name)
        name = cells[name]["load"]
    return "port " + name if name != "-" else "unloaded"


for cell in cells.values():
    cell["group"] = group_of(cell["name"]) if cell["class"] not in ("clock buffer",) else "clock tree"


def mw(value):
    return f"{value:.3f}"


def table(title, columns, rows):
    print(title)
    print()
    widths = [max(len(str(row[i])) for row in [columns] + rows) for i in range(len(columns))]
    print("  ".join(str(c).ljust(w) for c, w in zip(columns, widths)))
    for row in rows:
        print("  ".join(str(c).rjust(w) if i else str(c).ljust(w) for i, (c, w) in enumerate(zip(row, widths))))
    print()


# POWER BY UNIT AND CLASS
power = collections.defaultdict(float)
for cell in cells.values():
    power[cell["unit"], cell["class"]] += cell["total"]
units = sorted({cell["unit"] for cell in cells.values()}, key=lambda u: -sum(power[u, c] for c in CLASSES))
rows = []
for unit in units:
    rows.append([unit] + [mw(power[unit, c]) for c in CLASSES] + [mw(sum(power[unit, c] for c in CLASSES))])
rows.append(["all"] + [mw(sum(power[u, c] for u in units)) for c in CLASSES] + [mw(sum(power.values()))])
table("Power by unit and class (mW)", ["unit"] + list(CLASSES) + ["total"], rows)

counts = collections.Counter(cell["class"] for cell in cells.values())
leakage = collections.defaultdict(float)
for cell in cells.values():
    leakage[cell["class"]] += cell["leakage"]
rows = [[c, counts[c], mw(sum(x["internal"] for x in cells.values() if x["class"] == c)),
         mw(sum(x["switching"] for x in cells.values() if x["class"] == c)), mw(leakage[c])] for c in CLASSES]
rows.append(["all", sum(counts.values()), mw(sum(x["internal"] for x in cells.values())),
             mw(sum(x["switching"] for x in cells.values())), mw(sum(leakage.values()))])
table("Cells and power by class (mW)", ["class", "cells", "internal", "switching", "leakage"], rows)


# CLOCK NETWORK
# Each clock element hangs under the nearest clock gate toward the root, or under none (the ungated trunk)
def gate_above(name):
    seen = set()
    name = cells[name]["driver"]
    while name in cells and name not in seen:
        seen.add(name)
        if cells[name]["class"] == "clock gate":
            return name
        name = cells[name]["driver"]
    return None


gates = {name: cell for name, cell in cells.items() if cell["class"] == "clock gate"}
leaves = collections.defaultdict(lambda: {"buffers": 0.0, "registers": 0, "register_power": 0.0, "gates": 0})
trunk_buffers = 0.0
trunk_registers = 0
trunk_register_power = 0.0
for name, cell in cells.items():
    if cell["class"] not in ("clock buffer", "register", "clock gate"):
        continue
    above = gate_above(name)
    if cell["class"] == "clock buffer":
        if above:
            leaves[above]["buffers"] += cell["total"]
        else:
            trunk_buffers += cell["total"]
    elif cell["class"] == "register":
        if above:
            leaves[above]["registers"] += 1
            leaves[above]["register_power"] += cell["total"]
        else:
            trunk_registers += 1
            trunk_register_power += cell["total"]
    elif above:
        leaves[above]["gates"] += 1

gate_power = sum(cell["total"] for cell in gates.values())
leaf_buffers = sum(leaf["buffers"] for leaf in leaves.values())
print("Clock network (mW)")
print()
print(f"  ungated trunk buffers          {mw(trunk_buffers)}")
print(f"  clock gates ({len(gates)}), own power    {mw(gate_power)}")
print(f"  buffers under the gates        {mw(leaf_buffers)}")
print(f"  registers on the trunk         {trunk_registers} registers, {mw(trunk_register_power)} mW")
print()

rows = []
by_unit = collections.defaultdict(lambda: [0, 0, 0.0, 0.0, 0.0, 0.0])
for name, cell in gates.items():
    leaf = leaves[name]
    unit = cell["unit"]
    entry = by_unit[unit]
    entry[0] += 1
    entry[1] += leaf["registers"]
    entry[2] += cell["enable_duty"] * max(leaf["registers"], 1) if cell["enable_duty"] is not None else 0.0
    entry[3] += cell["total"]
    entry[4] += leaf["buffers"]
    entry[5] += leaf["register_power"]
for unit in sorted(by_unit, key=lambda u: -(by_unit[u][3] + by_unit[u][4] + by_unit[u][5])):
    count, registers, weighted, own, buffers, register_power = by_unit[unit]
    rows.append([unit, count, registers, f"{weighted / max(registers, 1):.3f}", mw(own), mw(buffers), mw(register_power)])
table("Clock gates by unit: gates, registers under them, enable duty weighted by registers, and power (mW)",
      ["unit", "gates", "registers", "duty", "gates", "buffers", "registers"], rows)

rows = []
for name in sorted(gates, key=lambda n: -(gates[n]["total"] + leaves[n]["buffers"] + leaves[n]["register_power"])):
    cell = gates[name]
    leaf = leaves[name]
    duty = "-" if cell["enable_duty"] is None else f"{cell['enable_duty']:.3f}"
    rows.append([name, leaf["registers"], duty, mw(cell["total"]), mw(leaf["buffers"]), mw(leaf["register_power"])])
table(f"The {arguments.gates} clock gates with the most power below them (mW)",
      ["gate", "registers", "duty", "gate", "buffers", "registers"], rows[:arguments.gates])


# REGISTERS THAT HOLD THEIR VALUE
# A clock edge at which the output does not change is a held edge; its cost is taken as the register's
# internal power shared out over its edges
rows = []
held = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
held_groups = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
cycles_per_second = 1e9 / arguments.period_ns
for cell in cells.values():
    if cell["class"] != "register" or cell["clock_density"] is None:
        continue
    edges = cell["clock_density"] / 2 / cycles_per_second
    changes = min((cell["output_density"] or 0.0) / cycles_per_second, edges)
    for entry in (held[cell["unit"]], held_groups[group_key(cell["name"])]):
        entry[0] += 1
        entry[1] += edges
        entry[2] += edges - changes
        entry[3] += cell["total"]
        entry[4] += cell["internal"] * (edges - changes) / edges if edges > 0 else 0.0
    continue
    entry = held[cell["unit"]]
    entry[0] += 1
    entry[1] += edges
    entry[2] += edges - changes
    entry[3] += cell["total"]
    entry[4] += cell["internal"] * (edges - changes) / edges if edges > 0 else 0.0
for unit in sorted(held, key=lambda u: -held[u][4]):
    count, edges, unchanged, total, held_power = held[unit]
    rows.append([unit, count, f"{edges / count:.3f}", f"{unchanged / edges:.3f}" if edges else "-", mw(total), mw(held_power)])
total_edges = sum(entry[1] for entry in held.values())
rows.append(["all", sum(e[0] for e in held.values()), f"{total_edges / sum(e[0] for e in held.values()):.3f}",
             f"{sum(e[2] for e in held.values()) / total_edges:.3f}", mw(sum(e[3] for e in held.values())),
             mw(sum(e[4] for e in held.values()))])
table("Registers: clock edges a cycle, share of edges at which the output holds, power (mW)",
      ["unit", "registers", "edges", "held", "power", "held edges"], rows)
rows = []
for group in sorted(held_groups, key=lambda g: -held_groups[g][4])[:arguments.groups]:
    count, edges, unchanged, total, held_power = held_groups[group]
    rows.append([group, count, f"{edges / count:.3f}", f"{unchanged / edges:.3f}" if edges else "-", mw(total), mw(held_power)])
table(f"The {arguments.groups} register banks with the most power at held edges (mW)",
      ["bank", "registers", "edges", "held", "power", "held edges"], rows)


# REGISTER GROUPS
# Each register bank with the logic, buffers and gates whose outputs reach it first
groups = collections.defaultdict(lambda: collections.defaultdict(float))
for cell in cells.values():
    groups[cell["group"]][cell["class"]] += cell["total"]
    groups[cell["group"]]["cells"] += 1
rows = []
for group in sorted(groups, key=lambda g: -sum(groups[g][c] for c in CLASSES))[:arguments.groups]:
    entry = groups[group]
    rows.append([group, int(entry["cells"]), mw(entry["register"]), mw(entry["logic"] + entry["buffer"]),
                 mw(entry["hold buffer"]), mw(entry["clock gate"]), mw(sum(entry[c] for c in CLASSES))])
table(f"The {arguments.groups} register groups with the most power, with the cells in front of them (mW)",
      ["group", "cells", "registers", "logic", "hold", "gates", "total"], rows)


# MULTIPLIER OPERANDS
# Toggles of each lane's operand registers against the cycles in which the lane's operand gate is open
OPERANDS = re.compile(r"^(u_[a-z]+)\.g_lane\[(\d+)\]\.(operand_[a-z_]+)\[\d+\]")
operands = collections.defaultdict(lambda: [0, 0.0])
for cell in cells.values():
    match = OPERANDS.match(cell["name"])
    if cell["class"] == "register" and match and match.group(3) != "operand_subtract":
        entry = operands[match.group(1), match.group(3)]
        entry[0] += 1
        entry[1] += (cell["output_density"] or 0.0) / cycles_per_second
duties = collections.defaultdict(list)
for name, cell in gates.items():
    match = re.match(r"^(u_[a-z]+)\.g_lane\[\d+\]\.u_operand_gate", name)
    if match and cell["enable_duty"] is not None:
        duties[match.group(1)].append(cell["enable_duty"])
rows = []
for (unit, operand), (bits, toggles) in sorted(operands.items()):
    duty = sum(duties[unit]) / len(duties[unit]) if duties[unit] else None
    rows.append([unit, operand, bits, f"{toggles / bits:.3f}", "-" if duty is None else f"{duty:.3f}",
                 "-" if not duty else f"{toggles / bits / duty:.3f}"])
table("Multiplier operands: bits, toggles a bit a cycle, operand gate duty, toggles a bit a load",
      ["unit", "operand", "bits", "toggles", "duty", "a load"], rows)
