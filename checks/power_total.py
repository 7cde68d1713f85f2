import argparse
import re
import sys

from power_ratio import ReportError, read_report

parser = argparse.ArgumentParser()
parser.add_argument("report", help="power report of the full-load run at SS")
parser.add_argument("--sram-mw", type=float, default=3.0, help="power of an accessed SRAM, as the static drop takes it")
parser.add_argument("--min-annotated", type=float, default=95.0, help="percent of pins with activity from the VCD")
arguments = parser.parse_args()


def fail(message):
    print(f"POWER_TOTAL FAIL: {message}")
    sys.exit(1)


try:
    standard, rows, annotated = read_report(arguments.report, arguments.min_annotated)
except ReportError as error:
    fail(error)
lines = open(arguments.report).read().splitlines()

# CORNER
corner = [line for line in lines if line.startswith("Corner ")]
if len(corner) != 1 or not corner[0].startswith("Corner SS "):
    fail(f"{arguments.report}: not a report at SS ({corner[0] if corner else 'no Corner line'})")

# RUN
activity = [re.match(r"Activity \S*?([^/\s]+)\.vcd,", line) for line in lines if line.startswith("Activity ")]
if len(activity) != 1 or not activity[0]:
    fail(f"{arguments.report}: no Activity line naming a VCD")
run = activity[0].group(1)

# SRAM ACCESS
srams = []
for line in lines:
    if line.startswith("SRAM "):
        match = re.fullmatch(r"SRAM (\S+) (\S+) enable_duty ([0-9.]+)", line)
        if not match or float(match.group(3)) > 1.0:
            fail(f"{arguments.report}: cannot read the line '{line}'")
        srams.append((match.group(1), match.group(2), float(match.group(3))))
if not srams:
    fail(f"{arguments.report}: no SRAM lines")

# TOTAL
# Every SRAM counts its full figure, whatever its duty, because the static drop analysis charges each
# instance that figure; the duty-weighted sum is printed beside it for comparison.
bound = arguments.sram_mw * len(srams)
weighted = sum(arguments.sram_mw * duty for _, _, duty in srams)
views = 1e3 * rows["Macro"][3]
total = 1e3 * standard + bound + views
for name, cell, duty in srams:
    print(f"POWER_TOTAL SRAM {name} ({cell}) enabled in {100.0 * duty:.1f}% of the window")
print(f"POWER_TOTAL {run} at SS {total:.3f} mW: standard cells {1e3 * standard:.3f} (sequential "
      f"{1e3 * rows['Sequential'][3]:.3f}, combinational {1e3 * rows['Combinational'][3]:.3f}, clock "
      f"{1e3 * rows['Clock'][3]:.3f}), SRAMs {bound:.3f} ({len(srams)} x {arguments.sram_mw:g} mW), "
      f"SRAM views {views:.3f}; {annotated:.1f}% of pins from the VCD")
print(f"POWER_TOTAL with {arguments.sram_mw:g} mW times each SRAM's enable duty instead: SRAMs {weighted:.3f} mW, "
      f"total {total - bound + weighted:.3f} mW")
