"""PCC derated model pair

Usage: write_pair.py CORNER VIEW_DIR
"""
import re
import sys

TOLERANCE_PS = 0.05
TABLES = {"cell_rise": "rise", "cell_fall": "fall", "rise_constraint": "rise", "fall_constraint": "fall"}
CHECKS = {"setup_rising": "setup", "hold_rising": "hold",
          "min_clock_tree_path": "tree_min", "max_clock_tree_path": "tree_max"}


def fail(text):
    sys.exit(f"write_pair: FAIL {text}")


def read_values(path):
    values = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 6:
            fail(f"unparsed line {number} of {path}: {line}")
        kind, port, clock, transition, load, value = fields
        try:
            values[(kind, port, clock, transition, load)] = float(value)
        except ValueError:
            fail(f"unparsed value on line {number} of {path}: {line}")
    if not values:
        fail(f"no value in {path}")
    return values


def number_text(value):
    return f"{float(value):.5f}"


def parse_template(lines):
    """Return, for each values line that the pair replaces, its line index and the key of its values.

    A clock-to-output slot also holds the line of its load axis and the output pin's capacitance.
    """
    slots = {}
    pin = related = timing_type = table = capacitance = None
    index = index_line = None
    for number, line in enumerate(lines):
        if match := re.match(r'\s*pin\("([^"]+)"\)', line):
            pin, related, timing_type, table, capacitance = match.group(1), None, None, None, None
        elif (match := re.match(r"\s*capacitance\s*:\s*([-0-9.]+)", line)) and pin and capacitance is None:
            capacitance = float(match.group(1))
        elif re.match(r"\s*timing\(\)", line):
            related, timing_type, table = None, None, None
        elif match := re.match(r'\s*related_pin\s*:\s*"([^"]+)"', line):
            related = match.group(1)
        elif match := re.match(r"\s*timing_type\s*:\s*(\w+)", line):
            timing_type = match.group(1)
        elif match := re.match(r"\s*(\w+)\((\w+)\)\s*\{", line):
            table, index = match.group(1), None
        elif match := re.match(r'\s*index_1\("([^"]+)"\)', line):
            index, index_line = [number_text(value) for value in match.group(1).split(",")], number
        elif re.match(r"\s*values\(", line) and table in TABLES:
            transition = TABLES[table]
            if timing_type == "rising_edge":
                if index is None:
                    fail(f"pin {pin}: clock-to-output table without a load axis")
                if capacitance is None:
                    fail(f"pin {pin}: output without a capacitance")
                slots[number] = ("output", pin, related, transition, index, index_line, capacitance)
            elif timing_type in ("setup_rising", "hold_rising"):
                slots[number] = (CHECKS[timing_type], pin, related, transition, ["-"], None, None)
            elif timing_type in ("min_clock_tree_path", "max_clock_tree_path"):
                slots[number] = (CHECKS[timing_type], pin, pin, transition, ["-"], None, None)
            else:
                fail(f"pin {pin}: arc type {timing_type} is not handled, so it would stay without derates")
    return slots


def template_values(line):
    return [float(value) for value in re.search(r'values\("([^"]+)"\)', line).group(1).split(",")]


def lookup(values, key, missing):
    if key not in values:
        missing.append(" ".join(key))
        return None
    return values[key]


def check_nominal(lines, slots, nominal):
    """The tool's check and clock tree values must equal flat timing without derates."""
    missing, faults, largest, above = [], [], 0.0, []
    for number, (kind, pin, clock, transition, loads, _, _) in slots.items():
        if kind == "output":
            for load, written in zip(loads, template_values(lines[number])):
                measured = nominal.get(("late", pin, clock, transition, load))
                if measured is not None:
                    above.append(written - measured)
            continue
        written = template_values(lines[number])[0]
        measured = lookup(nominal, (kind, pin, clock, transition, "-"), missing)
        if measured is None:
            continue
        largest = max(largest, abs(measured - written))
        if abs(measured - written) > TOLERANCE_PS:
            faults.append(f"{kind} {pin} {transition}: model {written:.3f} ps, flat {measured:.3f} ps")
    for text in missing[:10] + faults[:10]:
        print(f"write_pair: FAIL {text}")
    if missing or faults:
        fail(f"{len(missing)} values not measured, {len(faults)} differ from the tool's model without derates")
    print(f"write_pair: the tool's checks and clock tree equal flat timing without derates "
          f"within {largest:.3f} ps")
    if above:
        print(f"write_pair: the tool's clock-to-output lies {min(above):+.1f} to {max(above):+.1f} ps "
              f"from flat late arrival without derates")


def pair_values(lines, slots, derated):
    """Return the late and early values of every replaced line, and the keys used."""
    late, early, used, missing = {}, {}, set(), []
    for number, (kind, pin, clock, transition, loads, _, _) in slots.items():
        if kind == "output":
            keys = {side: [(side, pin, clock, transition, load) for load in loads] for side in ("late", "early")}
            late[number] = [lookup(derated, key, missing) for key in keys["late"]]
            early[number] = [lookup(derated, key, missing) for key in keys["early"]]
            used.update(keys["late"] + keys["early"])
        else:
            key = (kind, pin, clock, transition, "-")
            late[number] = early[number] = [lookup(derated, key, missing)]
            used.add(key)
    unused = sorted(set(derated) - used)
    for text in missing[:10]:
        print(f"write_pair: FAIL not measured: {text}")
    for key in unused[:10]:
        print(f"write_pair: FAIL measured, but not in the tool's model: {' '.join(key)}")
    if missing or unused:
        fail(f"{len(missing)} values not measured, {len(unused)} measured values without an arc")
    inverted = [number for number in late if any(e > l for e, l in zip(early[number], late[number]))]
    if inverted:
        fail(f"{len(inverted)} clock-to-output tables with an early arrival after the late one, first on line {inverted[0] + 1}")
    return late, early


def summarize(lines, slots, late, early):
    ranges = {}
    for number, (kind, pin, clock, transition, loads, _, _) in slots.items():
        written = template_values(lines[number])
        sides = (("late", late), ("early", early)) if kind == "output" else ((kind, late),)
        for side, values in sides:
            for old, new in zip(written, values[number]):
                low, high = ranges.get(side, (new - old, new - old))
                ranges[side] = (min(low, new - old), max(high, new - old))
    for side, (low, high) in sorted(ranges.items()):
        print(f"write_pair: {side} values move by {low:+.1f} to {high:+.1f} ps against the tool's model")
    capacitances = [slot[6] for slot in slots.values() if slot[0] == "output"]
    print(f"write_pair: clock-to-output axes shifted by the output pins' {min(capacitances):.4f} "
          f"to {max(capacitances):.4f} fF")


def write_model(lines, slots, values, path, library, comment):
    # Shift each clock-to-output axis by the output pin's own capacitance
    # The values are measured at loads on the flat block's port, while a timer indexes the table by the
    # whole net's capacitance, which includes the model pin's own.
    axes = {}
    for kind, pin, clock, transition, loads, index_line, capacitance in slots.values():
        if kind == "output":
            axes[index_line] = ",".join(number_text(float(load) + capacitance) for load in loads)
    out = []
    for number, line in enumerate(lines):
        if number in axes:
            line = re.sub(r'index_1\("[^"]+"\)', f'index_1("{axes[number]}")', line)
        elif number in values:
            text = ",".join(number_text(value) for value in values[number])
            line = re.sub(r'values\("[^"]+"\)', f'values("{text}")', line)
        elif re.match(r"library\s*\(", line):
            line = f"library ({library}) {{"
        elif re.match(r"\s*comment\s*:", line):
            line = re.sub(r'comment\s*:.*', f'comment : "{comment}";', line)
        out.append(line)
    with open(path, "w") as file:
        file.write("\n".join(out) + "\n")
    print(f"write_pair: wrote {path}")


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    corner, view_dir = sys.argv[1:]
    template = f"{view_dir}/pcc_{corner}.lib"
    try:
        lines = open(template).read().splitlines()
    except OSError as error:
        fail(f"cannot read {template}: {error}")
    slots = parse_template(lines)
    if not slots:
        fail(f"no timing arc in {template}")
    print(f"write_pair: {len(slots)} tables in {template}")

    check_nominal(lines, slots, read_values(f"{view_dir}/pair/nominal_{corner}.txt"))
    late, early = pair_values(lines, slots, read_values(f"{view_dir}/pair/derated_{corner}.txt"))
    summarize(lines, slots, late, early)
    for side, values in (("late", late), ("early", early)):
        comment = (f"PCC at {corner}, {side} view with the block's derates, written by scripts/views/write_pair.py "
                   f"from pcc_{corner}.lib and flat timing")
        write_model(lines, slots, values, f"{view_dir}/pcc_{corner}_{side}.lib", f"pcc_{corner}_{side}", comment)


main()
