import argparse
import glob
import os
import re
import sys

# The views may read a hop up to this much harsher than the flat netlists do, and never kinder. Their setup and
# hold arcs are single values, taken at the input edge that makes each harsh for any hop within the budgets,
# while the flat netlists see the edge of the hop in hand: at SS that edge alone moves a hop by up to 16 ps.
AGREEMENT_PS = 20.0
ROUNDING_PS = 0.05

parser = argparse.ArgumentParser(prog="python3 checks/hop_agreement.py")
parser.add_argument("flat", help="folder of make check-hop-flat")
parser.add_argument("views", help="folder of make check-hop")
arguments = parser.parse_args()

line_pattern = re.compile(r"^(FLAT_HOP|CHAIN_HOP) (PASS|FAIL|REPORT) (\w+) (\w+) (\w+) (\w+): worst slack (-?[\d.]+) ps")


def read_slacks(folder, tag):
    slacks = {}
    logs = sorted(glob.glob(os.path.join(folder, "*.log")))
    if not logs:
        sys.exit(f"HOP_AGREEMENT FAIL: no logs in {folder}")
    for log in logs:
        for line in open(log):
            match = line_pattern.match(line)
            if match and match.group(1) == tag:
                corner, check, hop, load = match.group(3, 4, 5, 6)
                slacks[(corner, check, hop, load)] = float(match.group(7))
    if not slacks:
        sys.exit(f"HOP_AGREEMENT FAIL: no worst slacks in {folder}")
    return slacks


flat = read_slacks(arguments.flat, "FLAT_HOP")
views = read_slacks(arguments.views, "CHAIN_HOP")
failures = 0
for key in sorted(set(flat) | set(views)):
    name = " ".join(key)
    if key not in flat or key not in views:
        print(f"HOP_AGREEMENT FAIL {name}: timed {'on the views only' if key in views else 'flat only'}")
        failures += 1
        continue
    harsher = flat[key] - views[key]
    if harsher < -ROUNDING_PS:
        verdict = "FAIL"
        text = f"the views are {-harsher:.1f} ps kinder"
    elif harsher > AGREEMENT_PS:
        verdict = "FAIL"
        text = f"the views are {harsher:.1f} ps harsher, more than {AGREEMENT_PS:g} ps"
    else:
        verdict = "PASS"
        text = f"the views are {harsher:.1f} ps harsher"
    failures += verdict == "FAIL"
    print(f"HOP_AGREEMENT {verdict} {name}: flat {flat[key]:.1f} ps, views {views[key]:.1f} ps, {text}")
print(f"HOP_AGREEMENT {'FAIL' if failures else 'PASS'}: {failures} of {len(set(flat) | set(views))} hops disagree")
sys.exit(1 if failures else 0)
