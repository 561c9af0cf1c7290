"""Compare the port slacks of a timing model with those of the flat block.

Usage: compare_slack.py FLAT MODEL TOLERANCE_PS
       compare_slack.py FLAT MODEL report

Each file holds one line per port: name, direction, clock, setup slack and hold slack in ps, or "none"
where no path is timed (scripts/views/flat_slack.tcl and model_slack.tcl write them). The check fails
when a file is missing or has a line that it cannot read, when the two files list different ports, when
a port is timed in one and not in the other, or when a slack differs by more than the tolerance. With
"report" in place of a tolerance it prints the largest differences and fails only on unreadable input.
"""
import sys


def read(path):
    rows = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"compare_slack: FAIL cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 5:
            sys.exit(f"compare_slack: FAIL unparsed line {number} of {path}: {line}")
        name, direction, clock, setup, hold = fields
        values = []
        for text in (setup, hold):
            if text == "none":
                values.append(None)
                continue
            try:
                values.append(float(text))
            except ValueError:
                sys.exit(f"compare_slack: FAIL unparsed slack on line {number} of {path}: {line}")
        rows[name] = (direction, clock, values[0], values[1])
    if not rows:
        sys.exit(f"compare_slack: FAIL no port in {path}")
    return rows


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    flat, model = read(sys.argv[1]), read(sys.argv[2])
    report = sys.argv[3] == "report"
    tolerance = 0.0 if report else float(sys.argv[3])
    faults = []
    if set(flat) != set(model):
        faults.append(f"ports differ: {sorted(set(flat) ^ set(model))[:5]}")
    worst = {"setup": (0.0, ""), "hold": (0.0, "")}
    compared = 0
    for name in sorted(set(flat) & set(model)):
        for index, kind in ((2, "setup"), (3, "hold")):
            a, b = flat[name][index], model[name][index]
            if (a is None) != (b is None):
                faults.append(f"{name} {kind}: timed in one view only (flat {a}, model {b})")
                continue
            if a is None:
                continue
            compared += 1
            difference = b - a
            if abs(difference) > abs(worst[kind][0]):
                worst[kind] = (difference, name)
            if report:
                continue
            if abs(difference) > tolerance:
                faults.append(f"{name} {kind}: flat {a:.2f} ps, model {b:.2f} ps, difference {difference:+.2f} ps")
    judged = "reported only" if report else f"tolerance {tolerance} ps"
    print(f"compare_slack: {compared} slacks of {len(flat)} ports compared, {judged}")
    for kind, (difference, name) in worst.items():
        print(f"compare_slack: largest {kind} difference {difference:+.2f} ps ({name or 'none'})")
    for fault in faults[:20]:
        print(f"compare_slack: FAIL {fault}")
    if faults:
        sys.exit(f"compare_slack: FAIL {len(faults)} differences")
    print("compare_slack: reported" if report else "compare_slack: pass")


main()
