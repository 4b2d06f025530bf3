#!/usr/bin/env python3
"""Write the partition's budget views for the top's repair stages.

The arcs of each pin with a port budget in the routed partition's SS view
are shifted so that the view gives the partition's side of the path at
exactly what the budget leaves of the cycle, counted from the partition's
mean clock arrival: the clock to output delays of an output pin, the setup
constraints of an input pin. The shift is read off the view's own tables at
a nominal clock edge, data edge and load, and the top's late cell derate,
which the top's timing applies to the view's delays, is allowed for. It is
not taken from the partition's slack: that slack counts the partition's
reference register at its early arrival and the launching register at its
late one, which the view does not, and the top's derate lengthens the view
again, so on top flow run 51 a budget view shifted by the slack let the
top's side of cfg_rdata reach 747 ps against its budget of 735. The top,
timed with this view, repairs its own side to the budget (design review
DR-18).

At FF the hold constraints of each input pin with a hold budget are raised
by that pin's hold slack in the partition against its budget, where that
slack is positive, so that the view asks the top's side for the hold budget
and not only for what the partition can bear. With the real view the top's
side of rst_n into u_chan0 stopped at 26.2 ps against its hold budget of 40
ps. Output pins keep their arcs at FF. Sign-off and every check read the
partition's real views.
"""

import argparse
import re
import sys

# the nominal point at which the view is read: the clock edge at the
# partition's clock pin and the data edge at an input, as the top's trunk
# and repeaters give them, and the port load of the partition's constraints
CLOCK_SLEW_PS = 15.0
DATA_SLEW_PS = 30.0
LOAD_FF = 4.0


def fail(message):
    print(f"budget view: {message}", file=sys.stderr)
    sys.exit(1)


def read_slacks(path):
    ports = {}
    figures = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if fields[0] in ("mean_arrival_ps", "available_ps"):
                try:
                    figures[fields[0]] = float(fields[1])
                except (IndexError, ValueError):
                    fail(f"{path}:{number}: unreadable line: {line.rstrip()}")
                continue
            if len(fields) != 4 or fields[1] not in ("in", "out"):
                fail(f"{path}:{number}: unreadable line: {line.rstrip()}")
            try:
                ports[fields[0]] = (fields[1], float(fields[2]), float(fields[3]))
            except ValueError:
                fail(f"{path}:{number}: unreadable budget or slack: {line.rstrip()}")
    if not ports:
        fail(f"no budgeted ports in {path}")
    if "mean_arrival_ps" not in figures:
        fail(f"no mean_arrival_ps in {path}")
    return ports, figures["mean_arrival_ps"], figures.get("available_ps")


# arcs that carry a pin's side of the path, by corner and pin direction
TABLES = {
    "SS": {
        "out": ("rising_edge", ("cell_rise", "cell_fall")),
        "in": ("setup_rising", ("rise_constraint", "fall_constraint")),
    },
    "FF": {
        "in": ("hold_rising", ("rise_constraint", "fall_constraint")),
    },
}


def numbers(text):
    return [float(value) for value in re.findall(r"[-\d.eE+]+", text)]


def interpolate(axis, values, point):
    """Linear interpolation on one axis, extrapolating past its ends."""
    if len(axis) == 1:
        return values[0]
    for index in range(len(axis) - 1):
        if point <= axis[index + 1] or index == len(axis) - 2:
            low, high = axis[index], axis[index + 1]
            share = (point - low) / (high - low)
            return values[index] + share * (values[index + 1] - values[index])
    return values[-1]


def table_value(template, values, variables):
    """The table's value at the nominal point for its variables."""
    kinds = template["variables"]
    indices = template["indices"]
    point = [variables[kind] for kind in kinds]
    if len(kinds) == 1:
        return interpolate(indices[0], values, point[0])
    columns = len(indices[1])
    rows = [values[row * columns:(row + 1) * columns] for row in range(len(indices[0]))]
    along = [interpolate(indices[1], row, point[1]) for row in rows]
    return interpolate(indices[0], along, point[0])


def read_templates(lines):
    templates = {}
    name = None
    for line in lines:
        stripped = line.strip()
        match = re.match(r"lu_table_template\((\w+)\)\s*\{", stripped)
        if match:
            name = match.group(1)
            templates[name] = {"variables": [], "indices": []}
        elif name and stripped.startswith("variable_"):
            templates[name]["variables"].append(stripped.split(":")[1].strip().rstrip(";").strip())
        elif name and stripped.startswith("index_"):
            templates[name]["indices"].append(numbers(stripped.split("(", 1)[1]))
        elif name and stripped == "}":
            name = None
    return templates


def nominal(kind, direction):
    if kind == "input_net_transition":
        return CLOCK_SLEW_PS
    if kind == "total_output_net_capacitance":
        return LOAD_FF
    if kind == "constrained_pin_transition":
        return DATA_SLEW_PS
    if kind == "related_pin_transition":
        return CLOCK_SLEW_PS
    fail(f"a table of an {direction}put pin has the variable {kind}, which the budget view does not read")


def parse_tables(lines, ports, templates, arcs):
    """Each budgeted pin's tables: list of (first line, last line, template)."""
    tables = {port: [] for port in ports}
    pin = None
    timing_type = None
    current = None
    for number, line in enumerate(lines):
        stripped = line.strip()
        match = re.match(r'pin\("?([^")]+)"?\)\s*\{', stripped)
        if match:
            pin = match.group(1)
            timing_type = None
        elif stripped.startswith("timing()"):
            timing_type = None
        elif stripped.startswith("timing_type"):
            timing_type = stripped.split(":")[1].strip().rstrip(";").strip()
        match = re.match(r"(\w+)\((\w+)\)\s*\{", stripped)
        if match and pin in ports:
            direction = ports[pin][0]
            if direction in arcs and timing_type == arcs[direction][0] and match.group(1) in arcs[direction][1]:
                if match.group(2) not in templates:
                    fail(f"pin {pin} uses the unknown template {match.group(2)}")
                current = [number, None, match.group(2)]
        if current and stripped.startswith("values("):
            current[1] = number
        if current and current[1] is not None and ");" in line:
            tables[pin].append((current[1], number, current[2]))
            current = None
    return tables


def shift_values(line, delta):
    def shifted(match):
        values = [float(value) + delta for value in match.group(1).split(",")]
        return '"' + ",".join(f"{value:.2f}" for value in values) + '"'
    return re.sub(r'"([-\d.,eE+]+)"', shifted, line)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", choices=sorted(TABLES), default="SS")
    parser.add_argument("--lib", required=True, help="the routed partition's view at the corner")
    parser.add_argument("--slacks", required=True, help="port_slack_CORNER.txt of the same views run")
    parser.add_argument("--grade", required=True, help="grade.tcl, for the late cell derate")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    ports, mean, available = read_slacks(args.slacks)
    arcs = TABLES[args.corner]
    ports = {port: entry for port, entry in ports.items() if entry[0] in arcs}
    if args.corner == "SS" and available is None:
        fail(f"no available_ps in {args.slacks}")
    match = re.search(r"^set grade_cell_late_derate ([\d.]+)\s*$", open(args.grade).read(), re.M)
    if not match:
        fail(f"no grade_cell_late_derate in {args.grade}")
    derate = float(match.group(1))
    lines = open(args.lib).read().split("\n")
    templates = read_templates(lines)
    tables = parse_tables(lines, ports, templates, arcs)

    missing = [port for port, found in tables.items() if not found]
    if missing:
        fail(f"{len(missing)} budgeted pins have no arc to shift in {args.lib}, such as {missing[0]}")

    shifts = {}
    for port, found in tables.items():
        direction, budget, _ = ports[port]
        worst = None
        for first, last, template in found:
            values = numbers(" ".join(lines[first:last + 1]).split("(", 1)[1])
            variables = {kind: nominal(kind, direction) for kind in templates[template]["variables"]}
            value = table_value(templates[template], values, variables)
            worst = value if worst is None else max(worst, value)
        if args.corner == "FF":
            shifts[port] = max(0.0, ports[port][2])
        elif direction == "out":
            shifts[port] = (mean + available - budget) / derate - worst
        else:
            shifts[port] = available - mean - budget - worst

    out = list(lines)
    for port, found in tables.items():
        for first, last, _ in found:
            for number in range(first, last + 1):
                out[number] = shift_values(out[number], shifts[port])

    header = (f"/* budget view, written by flow/budget_view.py from the routed partition's {args.corner} view: "
              "each budgeted pin's setup, hold or clock to output arcs shifted to give its budget */\n")
    with open(args.out, "w") as handle:
        handle.write(header + "\n".join(out))
    print(f"budget view at {args.corner}: {len(shifts)} budgeted pins, {sum(len(t) for t in tables.values())} tables shifted "
          f"by {min(shifts.values()):.1f} to {max(shifts.values()):.1f} ps")


if __name__ == "__main__":
    main()
