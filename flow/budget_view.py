#!/usr/bin/env python3
"""Write the partition's budget view at SS for the top's repair stages.

The arcs of each pin with a port budget in the routed partition's SS view
are lengthened by that pin's worst setup slack in the partition against its
budget: the clock to output delays of an output pin, the setup constraints
of an input pin. The top, timed with this view, sees the partition's side
of each such path at exactly what the budget leaves of the cycle, so its
repair holds its own side to the budget (design review DR-18). Hold arcs
are left as they are. Sign-off and every check read the partition's real
views.
"""

import argparse
import re
import sys


def fail(message):
    print(f"budget view: {message}", file=sys.stderr)
    sys.exit(1)


def read_slacks(path):
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if fields[0] == "mean_arrival_ps":
                continue
            if len(fields) != 4 or fields[1] not in ("in", "out"):
                fail(f"{path}:{number}: unreadable line: {line.rstrip()}")
            try:
                slack = float(fields[3])
            except ValueError:
                fail(f"{path}:{number}: unreadable slack: {line.rstrip()}")
            slacks[fields[0]] = (fields[1], slack)
    if not slacks:
        fail(f"no budgeted ports in {path}")
    return slacks


# arcs that carry a pin's side of the path, by pin direction
TABLES = {
    "out": ("rising_edge", ("cell_rise", "cell_fall")),
    "in": ("setup_rising", ("rise_constraint", "fall_constraint")),
}


def shift_values(line, delta):
    def shifted(match):
        numbers = [float(value) + delta for value in match.group(1).split(",")]
        return '"' + ",".join(f"{value:.2f}" for value in numbers) + '"'
    return re.sub(r'"([-\d.,eE+]+)"', shifted, line)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", required=True, help="the routed partition's SS view")
    parser.add_argument("--slacks", required=True, help="port_slack_SS.txt of the same views run")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    slacks = read_slacks(args.slacks)
    shifted = {port: 0 for port in slacks}
    lines = open(args.lib).read().split("\n")
    out = []
    pin = None
    timing_type = None
    in_table = False
    in_values = False
    for line in lines:
        stripped = line.strip()
        match = re.match(r'pin\("?([^")]+)"?\)\s*\{', stripped)
        if match:
            pin = match.group(1)
            timing_type = None
        elif stripped.startswith("timing()"):
            timing_type = None
        elif stripped.startswith("timing_type"):
            timing_type = stripped.split(":")[1].strip().rstrip(";").strip()
        elif re.match(r"(\w+)\(\w+\)\s*\{", stripped):
            table = stripped.split("(")[0]
            direction = slacks.get(pin, (None,))[0]
            in_table = bool(direction) and timing_type == TABLES[direction][0] and table in TABLES[direction][1]
            if in_table:
                shifted[pin] += 1
        elif stripped == "}":
            in_table = False
        if in_table and stripped.startswith("values("):
            in_values = True
        if in_values:
            line = shift_values(line, slacks[pin][1])
            if ");" in line:
                in_values = False
        out.append(line)

    missing = [port for port, count in shifted.items() if count == 0]
    if missing:
        fail(f"{len(missing)} budgeted pins have no arc to lengthen in {args.lib}, such as {missing[0]}")
    text = "\n".join(out)
    header = ("/* budget view, written by flow/budget_view.py from the routed partition's SS view: "
              "each budgeted pin's setup or clock to output arcs lengthened by its slack against its budget */\n")
    with open(args.out, "w") as handle:
        handle.write(header + text)
    print(f"budget view: {len(shifted)} budgeted pins, {sum(shifted.values())} tables shifted, "
          f"slack from {min(s for _, s in slacks.values()):.1f} to {max(s for _, s in slacks.values()):.1f} ps")


if __name__ == "__main__":
    main()
