import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("nominal", help="timing model written by write_timing_model")
parser.add_argument("derated", help="derated arcs timed in the same session")
parser.add_argument("sdc", help="functional constraints, for the cell derates")
parser.add_argument("corner")
parser.add_argument("early", help="library to write for the hold analysis")
parser.add_argument("late", help="library to write for the setup analysis")
parser.add_argument("--margins", required=True, help="table of the margins that were folded in")
arguments = parser.parse_args()


def fail(message):
    print(f"VIEW_LIBERTY FAIL {arguments.corner}: {message}")
    sys.exit(1)


# CELL DERATES OF THE BLOCK
sdc_text = open(arguments.sdc).read()
derates = {}
for side in ("early", "late"):
    found = re.findall(rf"^set_timing_derate -{side} (\S+) -cell_delay\s*$", sdc_text, re.M)
    if len(found) != 1:
        fail(f"expected one {side} cell derate for every cell in {arguments.sdc}, found {len(found)}")
    derates[side] = float(found[0])

# DERATED ARCS
checks = {}
outputs = {}
bounds = set()
setup_slew = None
for number, line in enumerate(open(arguments.derated), 1):
    fields = line.split()
    if fields and fields[0] == "slew" and len(fields) == 2:
        setup_slew = float(fields[1])
    elif fields and fields[0] == "bound" and len(fields) == 2:
        bounds.add(fields[1])
    elif fields and fields[0] == "check" and len(fields) == 6:
        _, pin, clock, kind, transition, value = fields
        checks[(pin, clock, kind, transition)] = float(value)
    elif fields and fields[0] == "output" and len(fields) == 7:
        _, pin, clock, transition, side, load, value = fields
        outputs[(pin, clock, transition, side, float(load))] = float(value)
    else:
        fail(f"line {number} of {arguments.derated} is not an arc: {line.strip()}")

if setup_slew is None:
    fail(f"{arguments.derated} gives no input edge for the setup arcs")

# NOMINAL MODEL
# The model is OpenSTA's own output, one statement a line. Each values() line is read with the pin, related pin,
# timing type and table that enclose it.
lines = open(arguments.nominal).read().split("\n")
check_tables = {("hold_rising", "rise_constraint"): ("hold", "rise"), ("hold_rising", "fall_constraint"): ("hold", "fall"),
                ("setup_rising", "rise_constraint"): ("setup", "rise"), ("setup_rising", "fall_constraint"): ("setup", "fall")}
output_tables = {"cell_rise": "rise", "cell_fall": "fall"}
margins = {}
used = set()
kept = set()


def note_margin(group, kind, margin):
    low, high = margins.get((group, kind), (margin, margin))
    margins[(group, kind)] = (min(low, margin), max(high, margin))


def port_group(pin):
    name = re.sub(r"\[\d+\]$", "", pin)
    for prefix in ("chain_in", "chain_out", "bcast_in", "bcast_out", "ring_in", "ring_out", "ant", "rec", "cov",
                   "scan"):
        if name.startswith(prefix):
            return prefix
    return name


def rewrite(side):
    written = []
    pin = related = timing_type = table = index = None
    for line in lines:
        match = re.match(r'\s*pin\("(.+)"\) \{', line)
        if match:
            pin = match.group(1)
        match = re.match(r'\s*related_pin : "(.+)";', line)
        if match:
            related = match.group(1)
        match = re.match(r"\s*timing_type : (\w+);", line)
        if match:
            timing_type = match.group(1)
        match = re.match(r"\s*(\w+)\((scalar|template_\d+)\) \{", line)
        if match:
            table = match.group(1)
        match = re.match(r'\s*index_1\("(.+)"\);', line)
        if match:
            index = [float(value) for value in match.group(1).split(",")]
        match = re.match(r'(\s*)values\("(.+)"\);', line)
        if match and pin is not None:
            indent, values = match.group(1), [float(value) for value in match.group(2).split(",")]
            if (timing_type, table) in check_tables:
                kind, transition = check_tables[(timing_type, table)]
                key = (pin, related, kind, transition)
                if key not in checks and kind == "setup" and pin in bounds:
                    # The reset inputs' only arcs are the max-delay bounds of their synchronizers, kept as written
                    kept.add((pin, related))
                    written.append(line)
                    continue
                if key not in checks:
                    fail(f"no derated {kind} arc for the {transition} of {pin} against {related}")
                used.add(("check",) + key)
                note_margin(port_group(pin), kind, checks[key] - values[0])
                values = [checks[key]]
            elif timing_type == "rising_edge" and table in output_tables:
                transition = output_tables[table]
                derated = []
                for load, value in zip(index, values):
                    key = (pin, related, transition, side, load)
                    if key not in outputs:
                        fail(f"no {side} clock-to-output arc for the {transition} of {pin} at {load} fF")
                    used.add(("output",) + key)
                    note_margin(port_group(pin), f"clock_to_output_{side}", outputs[key] - value)
                    derated.append(outputs[key])
                values = derated
            elif timing_type in ("min_clock_tree_path", "max_clock_tree_path"):
                factor = derates["early" if timing_type.startswith("min") else "late"]
                values = [value * factor for value in values]
            elif timing_type is not None and table not in ("rise_transition", "fall_transition"):
                fail(f"arc {timing_type} {table} of {pin} is not handled")
            line = indent + 'values("' + ",".join(f"{value:.5f}" for value in values) + '");'
        match = re.match(r"(\s*)direction : input;", line)
        if match and pin not in ("clk", "ring_clk"):
            written.append(line)
            line = f"{match.group(1)}max_transition : {setup_slew:.3f};"
        if re.match(r"\s*timing\(\) \{", line):
            timing_type = related = table = None
        if side == "early" and re.match(r'\s*comment\s*: "";', line):
            line = line.replace('""', '"early arcs for hold analysis, generated by flow/view_liberty.py"')
        elif side == "late" and re.match(r'\s*comment\s*: "";', line):
            line = line.replace('""', '"late arcs for setup analysis, generated by flow/view_liberty.py"')
        written.append(line)
    return written


header = ("/* Generated by flow/view_liberty.py from the nominal model that write_timing_model gave at {corner}.\n"
          "   Setup and hold arcs and {side} clock-to-output arcs are the block's derated timing, without uncertainty,\n"
          "   from an ideal clock edge at the clock pins. Hold arcs hold for any input edge, setup arcs for input\n"
          "   edges up to {slew:.1f} ps. Read this library with read_liberty -{flag}, and its {other} twin with\n"
          "   -{other_flag}. */\n")
for side, path in (("early", arguments.early), ("late", arguments.late)):
    written = rewrite(side)
    name = f"library (irc_node_{arguments.corner}_{side})"
    if not written[0].startswith("library (irc_node_"):
        fail("the model does not begin with its library statement")
    written[0] = name + " {"
    flag, other, other_flag = ("min", "late", "max") if side == "early" else ("max", "early", "min")
    with open(path, "w") as output:
        output.write(header.format(corner=arguments.corner, side=side, slew=setup_slew, flag=flag, other=other,
                                   other_flag=other_flag))
        output.write("\n".join(written))

# Every derated arc must have met an arc of the model. Outputs are timed at the loads of every template, so an
# output arc counts as met once the model's table of that pin, clock, edge and side took it at its own loads.
unused = [key for key in checks if ("check",) + key not in used]
met_outputs = {key[1:5] for key in used if key[0] == "output"}
unused += [key for key in outputs if key[:4] not in met_outputs]
if unused:
    fail(f"{len(unused)} derated arcs have no arc in the model, the first {unused[0]}")

with open(arguments.margins, "w") as table:
    for (group, kind), (low, high) in sorted(margins.items()):
        table.write(f"{arguments.corner} {group} {kind} {low:.1f} {high:.1f}\n")
print(f"VIEW_LIBERTY {arguments.corner}: {len(checks)} check arcs and {len(outputs)} clock-to-output points folded in, "
      f"the max-delay bounds of {' '.join(sorted(pin for pin, related in kept))} kept as written")
