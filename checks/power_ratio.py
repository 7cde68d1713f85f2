import argparse
import re
import sys


class ReportError(Exception):
    pass


def fail(message):
    print(f"POWER_RATIO FAIL: {message}")
    sys.exit(1)


GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad")
NUMBER = r"[-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?"


def read_report(path, min_annotated):
    """Standard-cell power in watts from a report_power table, with the VCD annotation share."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error}")
    rows = {}
    for line in lines:
        words = line.split()
        if words and words[0] in GROUPS + ("Total",):
            # Four figures (internal, switching, leakage, total), then the share of the total
            share = words[5:] == [] or (len(words) == 6 and re.fullmatch(NUMBER + "%", words[5]))
            if len(words) not in (5, 6) or not share or not all(re.fullmatch(NUMBER, word) for word in words[1:5]):
                raise ReportError(f"{path}: cannot read the line '{line.strip()}'")
            if words[0] in rows:
                raise ReportError(f"{path}: two lines for {words[0]}")
            rows[words[0]] = [float(word) for word in words[1:5]]
    missing = [group for group in GROUPS + ("Total",) if group not in rows]
    if missing:
        raise ReportError(f"{path}: no power table, or no line for {', '.join(missing)}")

    # The groups must add up to the total, so that no group was missed
    standard = sum(rows[group][3] for group in ("Sequential", "Combinational", "Clock"))
    rest = rows["Total"][3] - rows["Macro"][3] - rows["Pad"][3]
    if abs(standard - rest) > 0.01 * max(abs(rest), 1e-12):
        raise ReportError(f"{path}: groups add up to {standard:.4g} W, the total less macros and pads is {rest:.4g} W")

    # ACTIVITY ANNOTATION
    counts = {}
    for line in lines:
        match = re.match(r"^\s*(vcd|unannotated|constant|input|clock|default|user|propagated)\s+(\d+)\s*$", line)
        if match:
            counts[match.group(1)] = int(match.group(2))
    if "vcd" not in counts:
        raise ReportError(f"{path}: no activity annotation counts (report_activity_annotation)")
    pins = sum(counts.values())
    annotated = 100.0 * counts["vcd"] / pins if pins else 0.0
    if annotated < min_annotated:
        raise ReportError(f"{path}: only {annotated:.1f}% of {pins} pins have activity from the VCD")
    return standard, rows, annotated


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("workload", help="power report of the full-load run")
    parser.add_argument("idle", help="power report of the idle run")
    parser.add_argument("partial", help="power report of the partial-load run")
    parser.add_argument("--idle-limit", type=float, default=15.0, help="percent of full load")
    parser.add_argument("--partial-limit", type=float, default=45.0, help="percent of full load")
    parser.add_argument("--min-annotated", type=float, default=95.0, help="percent of pins with activity from the VCD")
    arguments = parser.parse_args()

    try:
        full, full_rows, full_annotated = read_report(arguments.workload, arguments.min_annotated)
        others = [read_report(path, arguments.min_annotated) for path in (arguments.idle, arguments.partial)]
    except ReportError as error:
        fail(error)
    if full <= 0:
        fail(f"{arguments.workload}: full-load power is {full} W")
    print(f"POWER_RATIO workload {1e3 * full:.3f} mW standard cells (sequential {1e3 * full_rows['Sequential'][3]:.3f}, "
          f"combinational {1e3 * full_rows['Combinational'][3]:.3f}, clock {1e3 * full_rows['Clock'][3]:.3f}; "
          f"macros {1e3 * full_rows['Macro'][3]:.3f} left out), {full_annotated:.1f}% of pins from the VCD")

    failures = []
    for name, (power, rows, annotated), limit in zip(("idle", "partial"), others,
                                                     (arguments.idle_limit, arguments.partial_limit)):
        ratio = 100.0 * power / full
        verdict = "ok" if ratio <= limit else "above the limit"
        print(f"POWER_RATIO {name} {1e3 * power:.3f} mW standard cells, {ratio:.1f}% of full load, "
              f"limit {limit:.0f}%: {verdict} ({annotated:.1f}% of pins from the VCD)")
        if ratio > limit:
            failures.append(f"{name} {ratio:.1f}% > {limit:.0f}%")

    if failures:
        fail(", ".join(failures))
    print("POWER_RATIO PASS")


if __name__ == "__main__":
    main()
