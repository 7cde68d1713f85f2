import argparse
import re
import sys

# The load index of the model's output tables, and the slowest edge of the node's own chain_out outputs into the
# 10 fF of the port budgets, at which the views state their setup arcs
BUDGET_LOAD_FF = 10.0

parser = argparse.ArgumentParser()
parser.add_argument("model", help="timing model written by write_timing_model")
parser.add_argument("item", choices=("loads", "slew"))
arguments = parser.parse_args()

text = open(arguments.model).read()

# LOADS
# Outputs of different drive strength get templates of their own, so the loads of every template are timed. Each
# is printed as the model writes it, since the views look their arcs up by the same figure.
indices = re.findall(r"lu_table_template\(template_\d+\) \{\s*variable_1 : total_output_net_capacitance;\s*"
                     r"index_1\(\"([^\"]+)\"\);", text)
if not indices:
    sys.exit(f"VIEW_CONDITIONS FAIL: no load index in {arguments.model}")
loads = {}
for index in indices:
    for value in index.split(","):
        loads.setdefault(float(value), value.strip())
if arguments.item == "loads":
    print(" ".join(loads[load] for load in sorted(loads)))
    sys.exit(0)

slews = []
for pin in re.finditer(r'pin\("(chain_out_[^"]+)"\) \{(.*?)\n    \}', text, re.S):
    for table in re.finditer(r"(?:rise|fall)_transition\(template_\d+\) \{\s*index_1\(\"([^\"]+)\"\);\s*"
                             r"values\(\"([^\"]+)\"\);", pin.group(2)):
        points = [float(value) for value in table.group(1).split(",")]
        values = [float(value) for value in table.group(2).split(",")]
        segment = 0
        while segment < len(points) - 2 and BUDGET_LOAD_FF > points[segment + 1]:
            segment += 1
        low, high = points[segment], points[segment + 1]
        slews.append(values[segment] + (values[segment + 1] - values[segment]) * (BUDGET_LOAD_FF - low) / (high - low))
if len(slews) != 2 * 49:
    sys.exit(f"VIEW_CONDITIONS FAIL: {len(slews)} chain_out transition tables in {arguments.model}, expected 98")
print(f"{max(slews):.3f}")
