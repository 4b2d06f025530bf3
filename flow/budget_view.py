#!/usr/bin/env python3
"""Write the partition's budget views for the top's repair stages.

At SS, every value of the arcs that carry a budgeted pin's side of the
path (the clock to output delays of an output pin, the setup constraints of
an input pin) is set to the one figure that gives the partition's side at
exactly what the budget leaves of the cycle, counted from the partition's
mean clock arrival, whatever the clock edge, data edge and load. That is
how the port budget check counts the top's side: from the partition's mean
to the required time at an output pin, or to the arrival at an input pin,
and never through the partition's own arc. A view shifted so as to give the
budget at one nominal point (15 ps clock edge, 4 fF load) gave it too early
at the lighter loads that most of the top's pins carry: on release 1.4's top
the flow read 7.9 ps of slack through u_chan2/sym_i[3], with 2.1 fF and an
11.1 ps clock edge, where the check read 0.1 ps over the budget. The top's
late cell derate, which the top's timing applies to the view's delays, is
allowed for; the constraints of an input pin take no derate. For an input
the top's setup timing captures at the partition's clock pin at its early
arrival, and the check counts from its late one: on the top's trunk the two
lie 37.7 to 41.3 ps apart at SS (top flow runs 84 and 86). Read so, the
samples stood 8 to 14 ps under zero in the flow while the check gave them
24 ps, and the repairs and the ECO's worst endpoints went to them, which the
top can't mend, and not to the symbols' outputs. The inputs' constraints are
therefore lowered by the settings' budget_input_clock_allowance, a little
under the least spread, so that the flow reads an input's side as the check
does and still a little worse. The figure is
not taken from the partition's slack: that slack counts the partition's
reference register at its early arrival and the launching register at its
late one, which the view does not, and the top's derate lengthens the view
again, so on top flow run 51 a budget view shifted by the slack let the
top's side of cfg_rdata reach 747 ps against its budget of 735. The output
slews keep the real view's tables. The top, timed with this view, repairs
its own side to the budget (design review DR-18).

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


def set_values(line, figure):
    def flat(match):
        count = len(match.group(1).split(","))
        return '"' + ",".join([f"{figure:.2f}"] * count) + '"'
    return re.sub(r'"([-\d.,eE+]+)"', flat, line)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", choices=sorted(TABLES), default="SS")
    parser.add_argument("--lib", required=True, help="the routed partition's view at the corner")
    parser.add_argument("--slacks", required=True, help="port_slack_CORNER.txt of the same views run")
    parser.add_argument("--grade", required=True, help="grade.tcl, for the late cell derate")
    parser.add_argument("--settings", required=True, help="the flow's settings, for the inputs' clock allowance")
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
    match = re.search(r"^set budget_input_clock_allowance ([\d.]+)\s*$", open(args.settings).read(), re.M)
    if not match:
        fail(f"no budget_input_clock_allowance in {args.settings}")
    allowance = float(match.group(1))
    lines = open(args.lib).read().split("\n")
    templates = read_templates(lines)
    tables = parse_tables(lines, ports, templates, arcs)

    missing = [port for port, found in tables.items() if not found]
    if missing:
        fail(f"{len(missing)} budgeted pins have no arc to shift in {args.lib}, such as {missing[0]}")

    # at SS the figure of every value of the pin's arcs, at FF the shift
    figures = {}
    for port in tables:
        direction, budget, slack = ports[port]
        if args.corner == "FF":
            figures[port] = max(0.0, slack)
        elif direction == "out":
            figures[port] = (mean + available - budget) / derate
        else:
            figures[port] = available - mean - budget - allowance

    out = list(lines)
    for port, found in tables.items():
        for first, last, _ in found:
            for number in range(first, last + 1):
                if args.corner == "FF":
                    out[number] = shift_values(out[number], figures[port])
                else:
                    out[number] = set_values(out[number], figures[port])

    header = (f"/* budget view, written by flow/budget_view.py from the routed partition's {args.corner} view: "
              "each budgeted pin's setup or clock to output arcs set to give its budget, its hold arcs shifted to ask for its hold budget */\n")
    with open(args.out, "w") as handle:
        handle.write(header + "\n".join(out))
    action = "shifted by" if args.corner == "FF" else "set to"
    print(f"budget view at {args.corner}: {len(figures)} budgeted pins, {sum(len(t) for t in tables.values())} tables {action} "
          f"{min(figures.values()):.1f} to {max(figures.values()):.1f} ps")


if __name__ == "__main__":
    main()
