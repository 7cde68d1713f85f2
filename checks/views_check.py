import argparse
import fnmatch
import json
import os
import re
import subprocess
import sys
import tomllib

# A model arc may be kinder than the block's derated timing of the same arc by this much, which covers the
# rounding of the Liberty text
TOLERANCE_PS = 0.01

parser = argparse.ArgumentParser(prog="python3 checks/views_check.py")
parser.add_argument("views", help="folder written by make views")
parser.add_argument("--database", required=True, help="routed database the views were written from")
parser.add_argument("--def", dest="def_file", required=True, help="DEF of that database, for the die outline")
parser.add_argument("--lef", help="abstract to judge instead of the one in the views folder")
parser.add_argument("--work", required=True, help="folder for the timing session's log")
parser.add_argument("--corners", default="ss tt ff")
parser.add_argument("--layout-only", action="store_true", help="judge the files, ports, pins and outline only")
parser.add_argument("--liberty", help="models to judge instead of the views, as a pattern with {corner} and {side}")
parser.add_argument("--openroad", default="openroad")
parser.add_argument("--yosys", default="yosys")
parser.add_argument("--threads", default="4")
arguments = parser.parse_args()

corners = arguments.corners.split()
lef_file = arguments.lef or os.path.join(arguments.views, "irc_node.lef")
results = []
try:
    modes = {mode["name"]: mode["sdc"] for mode in tomllib.load(open("signoff/irc_node.toml", "rb"))["mode"]}
    model_source = modes["func"][0]
except (OSError, KeyError, IndexError, tomllib.TOMLDecodeError) as error:
    sys.exit(f"VIEWS_CHECK FAIL settings: no functional mode in signoff/irc_node.toml ({error})")


class CheckError(Exception):
    pass


def item(name, judge):
    try:
        passed, text = judge()
    except (CheckError, OSError, ValueError, KeyError, IndexError) as error:
        passed, text = False, f"{type(error).__name__}: {error}"
    results.append(passed)
    print(f"VIEWS_CHECK {'PASS' if passed else 'FAIL'} {name}: {text}")


def expand(ports):
    bits = {}
    for name, (direction, msb, lsb) in ports.items():
        if msb is None:
            bits[name] = direction
        else:
            for index in range(min(msb, lsb), max(msb, lsb) + 1):
                bits[f"{name}[{index}]"] = direction
    return bits


def base_name(bit):
    return bit.split("[")[0]


def compare_bits(expected, found, what):
    missing = sorted(set(expected) - set(found))
    extra = sorted(set(found) - set(expected))
    turned = sorted(bit for bit in set(expected) & set(found) if expected[bit] != found[bit])
    problems = []
    if missing:
        problems.append(f"{len(missing)} missing from the {what} ({', '.join(missing[:4])})")
    if extra:
        problems.append(f"{len(extra)} not in the RTL ({', '.join(extra[:4])})")
    if turned:
        problems.append(f"{len(turned)} with another direction ({', '.join(turned[:4])})")
    if problems:
        return False, "; ".join(problems)
    return True, f"{len(found)} bits of {len({base_name(bit) for bit in found})} ports match the RTL"


# SETTINGS
settings = {}
text = open("flow/config.mk").read().replace("\\\n", " ")
for line in text.splitlines():
    match = re.match(r"^([A-Z_]+)\s*[?:]?=\s*(.*)$", line)
    if match:
        settings[match.group(1)] = match.group(2).split("#")[0].strip()
for name in ("PIN_SIDES", "SIGNAL_LAYERS", "POWER_LAYERS"):
    if not settings.get(name) or "$(" in settings[name]:
        sys.exit(f"VIEWS_CHECK FAIL settings: no plain {name} in flow/config.mk")
sides = {}
for entry in settings["PIN_SIDES"].split():
    side, patterns = entry.split(":")
    for pattern in patterns.split(","):
        sides[pattern] = side
signal_layers = settings["SIGNAL_LAYERS"].split()
supply_layer = settings["POWER_LAYERS"].split()[-1]


# RTL PORTS
def read_rtl_ports():
    design = json.load(open("design.json"))
    libraries = os.environ["SLOW_LIBS"].split() + os.environ["MACRO_LIBS"].split()
    script = "".join(f"read_liberty -lib {library}; " for library in libraries)
    script += f"read_slang -D SYNTHESIS --ignore-assertions --top {design['top']} {' '.join(design['files'])}; "
    script += f"portlist {design['top']}"
    run = subprocess.run([arguments.yosys, "-p", script], capture_output=True, text=True)
    if run.returncode != 0:
        raise CheckError(f"yosys could not read the RTL: {(run.stderr or run.stdout).strip()[-300:]}")
    lines = run.stdout.splitlines()
    if f"module {design['top']}" not in lines:
        raise CheckError("yosys printed no port list")
    ports = {}
    for line in lines[lines.index(f"module {design['top']}") + 1:]:
        match = re.fullmatch(r"(input|output|inout) \[(\d+):(\d+)\] (\w+)", line)
        if not match:
            break
        direction, msb, lsb, name = match.groups()
        scalar = msb == lsb == "0"
        ports[name] = (direction, None if scalar else int(msb), None if scalar else int(lsb))
    if not ports:
        raise CheckError("yosys listed no ports")
    return ports


try:
    rtl_bits = expand(read_rtl_ports())
except (CheckError, OSError, KeyError) as error:
    print(f"VIEWS_CHECK FAIL rtl_ports: {error}")
    sys.exit(1)


# FILES
def judge_files():
    names = ["irc_node.gds", "irc_node.lef", "irc_node.v", "irc_node_model.sdc"]
    names += [os.path.basename(sdc) for files in modes.values() for sdc in files]
    names += [f"irc_node_{corner}_{side}.lib" for corner in corners for side in ("early", "late")]
    names += [f"irc_node_{corner}.spef" for corner in corners]
    missing = [name for name in names
               if not os.path.isfile(os.path.join(arguments.views, name))
               or os.path.getsize(os.path.join(arguments.views, name)) == 0]
    if missing:
        return False, f"missing or empty: {' '.join(missing)}"
    return True, f"{len(names)} files present"


def judge_sdc():
    problems = []
    for files in modes.values():
        for sdc in files:
            if open(os.path.join(arguments.views, os.path.basename(sdc))).read() != open(sdc).read():
                problems.append(f"{os.path.basename(sdc)} differs from {sdc}")
    source = open(model_source).read().split("\n")
    model = [line for line in source if not re.match(r"^\s*set_driving_cell\s", line)]
    if len(source) - len(model) != 1:
        problems.append(f"{model_source} does not hold exactly one set_driving_cell line")
    if open(os.path.join(arguments.views, "irc_node_model.sdc")).read() != "\n".join(model):
        problems.append(f"irc_node_model.sdc is not {model_source} without set_driving_cell")
    if problems:
        return False, "; ".join(problems)
    text = ", ".join(f"{name} {' '.join(os.path.basename(sdc) for sdc in files)}" for name, files in modes.items())
    return True, f"modes as signed off ({text}), the model's SDC without set_driving_cell"


item("files", judge_files)
item("sdc", judge_sdc)


# NETLIST
def judge_netlist():
    ports = {}
    with open(os.path.join(arguments.views, "irc_node.v")) as netlist:
        header = False
        for line in netlist:
            if line.startswith("module irc_node "):
                header = True
                continue
            if not header:
                continue
            match = re.fullmatch(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);\s*", line)
            if match:
                direction, msb, lsb, name = match.groups()
                ports[name] = (direction, None if msb is None else int(msb), None if lsb is None else int(lsb))
            elif re.match(r"\s*(wire|[A-Za-z]\w*\s+\S+\s*\()", line):
                break
    if not header:
        raise CheckError("no module irc_node in the netlist")
    return compare_bits(rtl_bits, expand(ports), "netlist")


item("netlist_ports", judge_netlist)


# LAYOUT ABSTRACT
def read_lef(path):
    words = open(path).read().replace(";", " ; ").split()
    macro = {"size": None, "pins": {}}
    position = 0
    inside = False
    while position < len(words):
        word = words[position]
        if word == "MACRO":
            if words[position + 1] != "irc_node":
                raise CheckError(f"macro {words[position + 1]} instead of irc_node")
            inside = True
        elif inside and word == "SIZE":
            if words[position + 2] != "BY":
                raise CheckError("unreadable SIZE")
            macro["size"] = (float(words[position + 1]), float(words[position + 3]))
        elif inside and word == "PIN":
            name = words[position + 1]
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            layer = None
            position += 2
            while not (words[position] == "END" and words[position + 1] == name):
                if words[position] == "DIRECTION":
                    pin["direction"] = words[position + 1].lower()
                elif words[position] == "USE":
                    pin["use"] = words[position + 1]
                elif words[position] == "LAYER":
                    layer = words[position + 1]
                elif words[position] == "RECT":
                    corners_um = [float(value) for value in words[position + 1:position + 5]]
                    pin["shapes"].append((layer, corners_um))
                elif words[position] in ("POLYGON", "VIA"):
                    raise CheckError(f"pin {name} has a {words[position]} shape, which this check does not judge")
                position += 1
            macro["pins"][name] = pin
            position += 1
        elif inside and word == "END" and words[position + 1] == "irc_node":
            break
        position += 1
    if macro["size"] is None or not macro["pins"]:
        raise CheckError(f"no irc_node macro with a size and pins in {path}")
    return macro


lef = None


def judge_lef_ports():
    global lef
    lef = read_lef(lef_file)
    found = {name: pin["direction"] for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    return compare_bits(rtl_bits, found, "LEF")


def judge_pin_sides():
    if lef is None:
        raise CheckError("no abstract was read")
    width, height = lef["size"]
    grain = 0.0005
    wrong = []
    counts = {}
    for name, pin in sorted(lef["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        wanted = {side for pattern, side in sides.items() if fnmatch.fnmatch(base_name(name), pattern)}
        if len(wanted) != 1:
            wrong.append(f"{name} matches {len(wanted)} sides of PIN_SIDES")
            continue
        wanted = wanted.pop()
        found = set()
        for layer, (x1, y1, x2, y2) in pin["shapes"]:
            touched = {side for side, on_edge in (("west", x1 <= grain), ("east", x2 >= width - grain),
                                                  ("south", y1 <= grain), ("north", y2 >= height - grain)) if on_edge}
            found |= touched if len(touched) == 1 else {"none"}
        if found != {wanted}:
            wrong.append(f"{name} on {'/'.join(sorted(found)) or 'no shape'}, wanted {wanted}")
        else:
            counts[wanted] = counts.get(wanted, 0) + 1
    if wrong:
        return False, f"{len(wrong)} pins: {'; '.join(wrong[:4])}"
    return True, ", ".join(f"{side} {count}" for side, count in sorted(counts.items()))


def judge_pin_layers():
    if lef is None:
        raise CheckError("no abstract was read")
    wrong = []
    used = set()
    supplies = {}
    for name, pin in sorted(lef["pins"].items()):
        layers = {layer for layer, _ in pin["shapes"]}
        if pin["use"] in ("POWER", "GROUND"):
            supplies[name] = pin["use"]
            if layers != {supply_layer}:
                wrong.append(f"supply {name} on {'/'.join(sorted(layers)) or 'no shape'}, wanted {supply_layer}")
        elif not layers or not layers <= set(signal_layers):
            wrong.append(f"{name} on {'/'.join(sorted(layers)) or 'no shape'}")
        else:
            used |= layers
    if supplies != {"VDD": "POWER", "VSS": "GROUND"}:
        wrong.append(f"supply pins {supplies}, wanted VDD as POWER and VSS as GROUND")
    if wrong:
        return False, f"{len(wrong)} problems: {'; '.join(wrong[:4])}"
    return True, f"signal pins on {'/'.join(sorted(used))}, VDD and VSS on {supply_layer}"


def judge_outline():
    if lef is None:
        raise CheckError("no abstract was read")
    units = None
    die_area = None
    with open(arguments.def_file) as def_file:
        for line in def_file:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            die_area = re.match(r"\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", line)
            if die_area or re.match(r"\s*(COMPONENTS|PINS|NETS)\b", line):
                break
    if units is None or not die_area:
        raise CheckError("no UNITS and rectangular DIEAREA in the DEF header")
    x1, y1, x2, y2 = (int(value) for value in die_area.groups())
    die = ((x2 - x1) / units, (y2 - y1) / units)
    size = lef["size"]
    text = f"LEF {size[0]:.3f} x {size[1]:.3f} um, routed die {die[0]:.3f} x {die[1]:.3f} um"
    return abs(die[0] - size[0]) < 0.0005 and abs(die[1] - size[1]) < 0.0005, text


item("lef_ports", judge_lef_ports)
item("pin_sides", judge_pin_sides)
item("pin_layers", judge_pin_layers)
item("outline", judge_outline)


# LIBERTY
def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    pattern = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|\n|[^\s(){}:;,"]+|[ \t\r]+')
    tokens = []
    position = 0
    while position < len(text):
        match = pattern.match(text, position)
        if not match:
            raise CheckError(f"unreadable Liberty text at {text[position:position + 30]!r}")
        token = match.group(0)
        if token.strip(" \t\r"):
            tokens.append(token)
        position = match.end()
    return tokens


def parse_liberty(tokens):
    position = 0

    def skip_lines():
        nonlocal position
        while position < len(tokens) and tokens[position] == "\n":
            position += 1

    def body():
        nonlocal position
        statements = []
        while True:
            skip_lines()
            if position >= len(tokens):
                return statements
            if tokens[position] == "}":
                return statements
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                position += 1
                value = []
                while tokens[position] not in (";", "\n", "}"):
                    value.append(tokens[position].strip('"'))
                    position += 1
                if tokens[position] != "}":
                    position += 1
                statements.append(("attribute", name, " ".join(value), None))
            elif tokens[position] == "(":
                position += 1
                arguments_found = []
                while tokens[position] != ")":
                    if tokens[position] not in (",", "\n"):
                        arguments_found.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                skip_lines()
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    inner = body()
                    if position >= len(tokens) or tokens[position] != "}":
                        raise CheckError(f"group {name} is not closed")
                    position += 1
                    statements.append(("group", name, arguments_found, inner))
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    statements.append(("complex", name, arguments_found, None))
            else:
                raise CheckError(f"unexpected {tokens[position]!r} after {name}")

    statements = body()
    if position != len(tokens):
        raise CheckError(f"text left after the library at token {position}")
    return statements


def groups(statements, name):
    return [statement for statement in statements if statement[0] == "group" and statement[1] == name]


def attribute(statements, name):
    found = [statement[2] for statement in statements if statement[0] == "attribute" and statement[1] == name]
    return found[0] if found else None


def numbers(statements, name):
    found = [statement[2] for statement in statements if statement[0] == "complex" and statement[1] == name]
    if not found:
        raise CheckError(f"no {name}")
    return [float(value) for value in ",".join(found[0]).split(",") if value.strip()]


def read_liberty(path):
    library = parse_liberty(liberty_tokens(open(path).read()))
    cells = groups(groups(library, "library")[0][3], "cell")
    cell = [group for group in cells if group[2] == ["irc_node"]]
    if len(cell) != 1:
        raise CheckError(f"no single cell irc_node in {path}")
    pins = {}
    statements = cell[0][3]
    for pin in groups(statements, "pin") + [pin for bus in groups(statements, "bus") for pin in groups(bus[3], "pin")]:
        arcs = []
        for timing in groups(pin[3], "timing"):
            tables = {}
            for table in ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint",
                          "fall_constraint"):
                found = groups(timing[3], table)
                if found:
                    index = numbers(found[0][3], "index_1") if found[0][2] != ["scalar"] else None
                    tables[table] = (index, numbers(found[0][3], "values"))
            arcs.append({"related": attribute(timing[3], "related_pin"), "type": attribute(timing[3], "timing_type"),
                         "tables": tables})
        pins[pin[2][0]] = {"direction": attribute(pin[3], "direction"), "arcs": arcs,
                           "max_transition": attribute(pin[3], "max_transition")}
    return pins


def lookup(table, load):
    index, values = table
    if index is None:
        return values[0]
    if len(index) != len(values) or len(index) < 2:
        raise CheckError("a delay table with a shape this check does not read")
    segment = 0
    while segment < len(index) - 2 and load > index[segment + 1]:
        segment += 1
    x1, x2 = index[segment], index[segment + 1]
    y1, y2 = values[segment], values[segment + 1]
    return y1 + (y2 - y1) * (load - x1) / (x2 - x1)


def model_arc(pins, name, related, timing_type, table):
    if name not in pins:
        raise CheckError(f"no pin {name}")
    arcs = [arc for arc in pins[name]["arcs"] if arc["related"] == related and arc["type"] == timing_type]
    if len(arcs) != 1 or table not in arcs[0]["tables"]:
        raise CheckError(f"{name} has no single {timing_type} arc from {related} with {table}")
    return arcs[0]["tables"][table]


# TIMING OF THE ROUTED DATABASE
if arguments.layout_only:
    print("VIEWS_CHECK NOT RUN liberty: --layout-only was given, so no model was compared")
    print(f"VIEWS_CHECK {'PASS' if all(results) else 'FAIL'} layout items, {results.count(False)} of {len(results)} failed")
    sys.exit(0 if all(results) else 1)


def liberty_path(corner, side):
    pattern = arguments.liberty or os.path.join(arguments.views, "irc_node_{corner}_{side}.lib")
    return pattern.format(corner=corner, side=side)


models = {}
for corner in corners:
    for side in ("early", "late"):
        try:
            models[(corner, side)] = read_liberty(liberty_path(corner, side))
        except (CheckError, OSError, ValueError, KeyError, IndexError) as error:
            models[(corner, side)] = error


# Outputs of different drive strength have load indices of their own, so the block is timed at all of them
def model_loads(corner):
    pins = models[(corner, "late")]
    if isinstance(pins, Exception):
        return None
    loads = set()
    for pin in pins.values():
        for arc in pin["arcs"]:
            if arc["type"] == "rising_edge" and "cell_rise" in arc["tables"]:
                loads.update(arc["tables"]["cell_rise"][0])
    return sorted(loads) or None


# The slowest edge of the node's own chain_out outputs into the 10 fF of the port budgets, the input edge at
# which the views state their setup arcs
BUDGET_LOAD_FF = 10.0


def setup_slew(corner):
    pins = models[(corner, "late")]
    slews = [lookup(arc["tables"][table], BUDGET_LOAD_FF) for name, pin in pins.items()
             if base_name(name).startswith("chain_out_") for arc in pin["arcs"] if arc["type"] == "rising_edge"
             for table in ("rise_transition", "fall_transition") if table in arc["tables"]]
    return max(slews) if slews else None


# One session a corner, all at once, on the routed database with the views' wires and the model's constraints
os.makedirs(arguments.work, exist_ok=True)
constraints = [os.path.join(arguments.views, "irc_node_model.sdc")]
constraints += [os.path.join(arguments.views, os.path.basename(sdc)) for sdc in modes["func"][1:]]
sessions = {}
slews = {}
for corner in corners:
    loads = model_loads(corner)
    if not loads:
        continue
    slews[corner] = setup_slew(corner)
    if not slews[corner]:
        continue
    environment = dict(os.environ, VIEWS_DIR=arguments.views, VIEWS_DB=arguments.database, VIEWS_CORNER=corner,
                       VIEWS_SDC=" ".join(constraints), VIEWS_LOADS=" ".join(f"{load:.5f}" for load in loads),
                       VIEWS_SETUP_SLEW=f"{slews[corner]:.3f}",
                       VIEWS_ARCS=os.path.join(arguments.work, f"block_{corner}.txt"))
    log = open(os.path.join(arguments.work, f"views_timing_{corner}.log"), "w")
    sessions[corner] = (subprocess.Popen([arguments.openroad, "-no_init", "-no_splash", "-exit", "-threads",
                                          arguments.threads, "flow/view_arcs.tcl"], stdout=log,
                                         stderr=subprocess.STDOUT, env=environment), log)
for session, log in sessions.values():
    session.wait()
    log.close()


def read_block_arcs(corner):
    if corner not in sessions:
        raise CheckError(f"the late model of {corner} gave no load index or chain_out edge, so no timing session ran")
    session = sessions[corner][0]
    log_path = os.path.join(arguments.work, f"views_timing_{corner}.log")
    if session.returncode != 0:
        raise CheckError(f"the timing session failed with status {session.returncode}, see {log_path}")
    arcs = {}
    for line in open(os.path.join(arguments.work, f"block_{corner}.txt")):
        fields = line.split()
        if fields[:1] == ["slew"] and len(fields) == 2:
            continue
        if fields[:1] == ["bound"] and len(fields) == 2:
            arcs[("bound", fields[1])] = None
        elif fields[:1] == ["check"] and len(fields) == 6:
            arcs[("check",) + tuple(fields[1:5])] = float(fields[5])
        elif fields[:1] == ["output"] and len(fields) == 7:
            arcs[("output",) + tuple(fields[1:5]) + (float(fields[5]),)] = float(fields[6])
        else:
            raise CheckError(f"unparsed line in block_{corner}.txt: {line.strip()}")
    if not arcs:
        raise CheckError(f"no arcs in block_{corner}.txt")
    return arcs


def port_group(pin):
    name = base_name(pin)
    for prefix in ("chain_in", "chain_out", "bcast_in", "bcast_out", "ring_in", "ring_out", "ant", "rec", "cov",
                   "scan"):
        if name.startswith(prefix):
            return prefix
    return name


# MODEL ARCS AGAINST THE BLOCK'S DERATED ARCS
# A hold or setup arc is kinder when it is smaller, an early clock-to-output arc when it is later and a late one
# when it is earlier. Both libraries of a corner must hold the same setup and hold arcs.
check_tables = {"hold_rising": ("hold", {"rise": "rise_constraint", "fall": "fall_constraint"}),
                "setup_rising": ("setup", {"rise": "rise_constraint", "fall": "fall_constraint"})}
for corner in corners:
    def judge_liberty_ports():
        for side in ("early", "late"):
            if isinstance(models[(corner, side)], Exception):
                raise CheckError(f"{liberty_path(corner, side)}: {models[(corner, side)]}")
        problems = []
        for side in ("early", "late"):
            found = {name: pin["direction"] for name, pin in models[(corner, side)].items()
                     if name not in ("VDD", "VSS")}
            passed, text = compare_bits(rtl_bits, found, f"{side} Liberty")
            if not passed:
                problems.append(text)
        return (False, "; ".join(problems)) if problems else (True, "early and late models hold the RTL's ports")

    item(f"liberty_{corner} ports", judge_liberty_ports)

    def judge_input_edge():
        if corner not in slews or not slews[corner]:
            raise CheckError("no chain_out edge at the budget load in the late model")
        wrong = [f"{name} in the {side} model" for side in ("early", "late")
                 for name, pin in models[(corner, side)].items()
                 if pin["direction"] == "input" and name not in ("clk", "ring_clk")
                 and (pin["max_transition"] is None or abs(float(pin["max_transition"]) - slews[corner]) > 0.01)]
        if wrong:
            return False, f"{len(wrong)} inputs without the setup arcs' edge as max_transition, the first {wrong[0]}"
        return True, f"every data input limits its edge to {slews[corner]:.1f} ps, the setup arcs' input edge"

    item(f"liberty_{corner} input edge", judge_input_edge)

    comparisons = {}
    bounded = set()
    try:
        block = read_block_arcs(corner)
        for side in ("early", "late"):
            pins = models[(corner, side)]
            if isinstance(pins, Exception):
                raise CheckError(f"{liberty_path(corner, side)} could not be read: {pins}")
            for name, pin in pins.items():
                for arc in pin["arcs"]:
                    if arc["type"] in check_tables:
                        kind, tables = check_tables[arc["type"]]
                        for transition, table in tables.items():
                            key = ("check", name, arc["related"], kind, transition)
                            if key not in block and kind == "setup" and ("bound", name) in block:
                                bounded.add(name)
                                continue
                            if key not in block:
                                raise CheckError(f"{side} model arc {' '.join(key[1:])} has no arc in the block")
                            value = arc["tables"][table][1][0]
                            comparisons.setdefault((port_group(name), kind), []).append(
                                (block[key] - value, f"{name} {transition} in the {side} model"))
                    elif arc["type"] == "rising_edge":
                        for transition, table in (("rise", "cell_rise"), ("fall", "cell_fall")):
                            index, values = arc["tables"][table]
                            for load, value in zip(index, values):
                                key = ("output", name, arc["related"], transition, side, load)
                                if key not in block:
                                    raise CheckError(f"{side} model arc {name} {transition} at {load:g} fF has no "
                                                     f"arc in the block")
                                kinder = value - block[key] if side == "early" else block[key] - value
                                comparisons.setdefault((port_group(name), f"clock_to_output_{side}"), []).append(
                                    (kinder, f"{name} {transition} at {load:g} fF"))
        timed = {key for key in block if key[0] == "check"}
        modelled = {("check", name, arc["related"], check_tables[arc["type"]][0], transition)
                    for name, pin in models[(corner, "late")].items() for arc in pin["arcs"]
                    if arc["type"] in check_tables for transition in ("rise", "fall")}
        if timed - modelled:
            raise CheckError(f"{len(timed - modelled)} block arcs have no arc in the model, the first "
                             f"{' '.join(sorted(timed - modelled)[0][1:])}")
        failure = None
    except (CheckError, OSError, ValueError, KeyError, IndexError) as error:
        failure = f"{type(error).__name__}: {error}"

    def judge_timing():
        if failure:
            raise CheckError(failure)
        return True, f"{sum(len(found) for found in comparisons.values())} arcs in {len(comparisons)} groups compared"

    item(f"liberty_{corner} arcs", judge_timing)
    if bounded:
        print(f"VIEWS_CHECK NOT COMPARED liberty_{corner}: the setup arcs of {' '.join(sorted(bounded))}, which are the "
              f"max-delay bounds of the reset synchronizers and have no capture clock in the block")
    for (group, kind), found in sorted(comparisons.items()):
        def judge_group():
            kinder, where = max(found)
            harsher = -min(found)[0]
            text = (f"{len(found)} arcs, kinder than the block by at most {max(kinder, 0):.2f} ps at {where}, "
                    f"harsher by at most {max(harsher, 0):.2f} ps (tolerance {TOLERANCE_PS:g} ps kinder)")
            return kinder <= TOLERANCE_PS, text

        item(f"liberty_{corner} {group} {kind}", judge_group)

failed = results.count(False)
print(f"VIEWS_CHECK {'PASS' if not failed else 'FAIL'} {failed} of {len(results)} items failed")
sys.exit(1 if failed else 0)
