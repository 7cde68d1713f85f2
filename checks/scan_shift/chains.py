import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--chains", type=int, default=9)
parser.add_argument("--include", help="testbench include with each chain's length and inversion")
parser.add_argument("--stitch-log", help="scan stitch log whose chain lengths must match")
parser.add_argument("--cut", help="copy of the netlist with one scan input cut, for the bad run")
arguments = parser.parse_args()

# NETLIST
text = Path(arguments.netlist).read_text()
instance_pattern = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.M | re.S)
pin_pattern = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)")
instances = {}
loads = {}
for match in instance_pattern.finditer(text):
    cell, name, body = match.group(1), match.group(2).strip(), match.group(3)
    if cell in ("module", "input", "output", "wire", "assign"):
        continue
    pins = {pin: net.strip() for pin, net in pin_pattern.findall(body) if net.strip()}
    instances[name] = (cell, pins, match.start(3), match.end(3))
    for pin, net in pins.items():
        loads.setdefault(net, []).append((name, pin))
aliases = {}
for target, source in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\\\S+\s|\S+?)\s*;", text, re.M):
    aliases.setdefault(source.strip(), []).append(target)

scan_flops = {name for name, (cell, pins, _, _) in instances.items() if "SI" in pins or cell.startswith("SDF")}


def is_buffer(cell):
    return cell.startswith(("BUF", "HB", "CKBUF"))


def is_inverter(cell):
    return cell.startswith(("INV", "CKINV"))


def successors(net, inverted, chain_index, depth=0):
    """Scan inputs and the chain's scan_out reached from a net through buffers and inverters."""
    found = []
    if f"scan_out[{chain_index}]" in aliases.get(net, []) + [net]:
        found.append(("end", None, inverted))
    for name, pin in loads.get(net, []):
        cell, pins, _, _ = instances[name]
        if pin == "SI" and name in scan_flops:
            found.append(("flop", name, inverted))
        elif pin == "A" and (is_buffer(cell) or is_inverter(cell)) and depth < 16:
            found += successors(pins.get("Y"), inverted ^ is_inverter(cell), chain_index, depth + 1)
    return found


# CHAINS
failures = []
chains = []
for index in range(arguments.chains):
    net = f"scan_in[{index}]"
    flops = []
    inverted = False
    while True:
        found = successors(net, inverted, index)
        if len(found) != 1:
            where = flops[-1] if flops else f"scan_in[{index}]"
            reason = "no scan input or scan_out" if not found else f"{len(found)} branches"
            failures.append(f"chain {index} broken after {len(flops)} flops at {where}: {reason}")
            flops = None
            break
        kind, name, inverted = found[0]
        if kind == "end":
            break
        if name in flops:
            failures.append(f"chain {index} loops at {name}")
            flops = None
            break
        flops.append(name)
        net = instances[name][1].get("QN")
        inverted = not inverted
    chains.append((flops, inverted))
    if flops is not None:
        print(f"SCAN_SHIFT chain {index}: {len(flops)} flops, {'inverting' if inverted else 'not inverting'}")

on_chains = {name for flops, _ in chains if flops for name in flops}
if not failures and on_chains != scan_flops:
    failures.append(f"{len(scan_flops - on_chains)} of {len(scan_flops)} scan flops on no chain")

# STITCH REPORT
if arguments.stitch_log:
    stitched = {int(index): int(count) for index, count in
                re.findall(r"^SCAN chain (\d+): (\d+) flops", Path(arguments.stitch_log).read_text(), re.M)}
    if len(stitched) != arguments.chains:
        failures.append(f"stitch log lists {len(stitched)} chains, {arguments.chains} expected")
    for index, (flops, _) in enumerate(chains):
        if flops is not None and stitched.get(index) != len(flops):
            failures.append(f"chain {index} has {len(flops)} flops, the stitch log {stitched.get(index)}")

# TESTBENCH INCLUDE
# Written only from a whole set of chains, so that a broken netlist is simulated against the intended ones
if arguments.include and not failures:
    lengths = "\n".join(f"      {index}: chain_length = {len(flops)};" for index, (flops, _) in enumerate(chains))
    inversions = "\n".join(f"      {index}: chain_inverted = 1'b{int(inverted)};"
                           for index, (_, inverted) in enumerate(chains))
    Path(arguments.include).write_text(
        f"localparam integer CHAINS = {arguments.chains};\n"
        f"localparam integer LONGEST = {max(len(flops) for flops, _ in chains)};\n"
        f"function integer chain_length(input integer index);\n  begin\n    case (index)\n{lengths}\n"
        f"      default: chain_length = 0;\n    endcase\n  end\nendfunction\n"
        f"function chain_inverted(input integer index);\n  begin\n    case (index)\n{inversions}\n"
        f"      default: chain_inverted = 1'b0;\n    endcase\n  end\nendfunction\n")

# BAD NETLIST
# The scan input of the middle flop of chain 3 is left open
if arguments.cut and not failures:
    flops = chains[3][0]
    victim = flops[len(flops) // 2]
    _, pins, start, end = instances[victim]
    body = text[start:end]
    cut_body = re.sub(r"\.SI\(\s*(\\\S+\s|[^()\s]*)\s*\)", ".SI()", body)
    Path(arguments.cut).write_text(text[:start] + cut_body + text[end:])
    print(f"SCAN_SHIFT cut the scan input of {victim}, flop {len(flops) // 2} of chain 3")

for failure in failures:
    print(f"SCAN_SHIFT error: {failure}")
sys.exit(1 if failures else 0)
