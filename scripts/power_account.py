#!/usr/bin/env python3
import argparse
import collections
import itertools
import pathlib
import re
import sys

POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
ROLE_COLUMNS = ["instance", "role", "master", "stage", "group"]
FLAVOURS = ["R", "L", "SL"]
CLOCK_TREE_ROLES = {"clock buffers", "clock inverters", "clock gates", "clock tree, other cells"}
BLOCK_ROLES = {"memories", "partitions"}
FLOP_ROLES = {"scan flops", "flops without scan"}
DATA_PINS = {"D", "A", "B"}


class CheckError(Exception):
    pass


def require(path, what):
    path = pathlib.Path(path)
    if not path.is_file():
        raise CheckError(f"missing {what} {path}")
    return path


def base_cell(master):
    return re.sub(r"_ASAP7_75t_(R|L|SL)$", "", master)


def flavour(master):
    match = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
    return match.group(1) if match else "-"


# sign-off power run

def read_instances(path):
    rows = {}
    with open(require(path, "power table")) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        missing = [column for column in POWER_COLUMNS if column not in header]
        if missing:
            raise CheckError(f"{path}: no column {', '.join(missing)}")
        index = [header.index(column) for column in POWER_COLUMNS]
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise CheckError(f"{path} line {number}: {len(fields)} fields where the header has {len(header)}")
            name, cell, *values = [fields[i] for i in index]
            try:
                values = [float(value) for value in values]
            except ValueError:
                raise CheckError(f"{path} line {number}: unparsed power values {values}")
            if name in rows:
                raise CheckError(f"{path} line {number}: instance {name} twice")
            rows[name] = (cell, values)
    if not rows:
        raise CheckError(f"{path}: no instances")
    return rows


def tcl_plain(text):
    return re.sub(r"\\(.)", r"\1", text)


# each pin's toggles per second and static probability, keyed by instance and pin
def read_activity(path, clock):
    activity = {}
    setter = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    depth = 0
    with open(require(path, "activity file")) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if depth:
                depth += line.count("{") - line.count("}")
                continue
            match = setter.match(line)
            if match:
                try:
                    activity[tcl_plain(match.group(1))] = (float(match.group(2)), float(match.group(3)))
                except ValueError:
                    raise CheckError(f"{path} line {number}: unparsed activity {line}")
            elif line.startswith("foreach "):
                # the block that applies the table to pins and ports
                depth = line.count("{") - line.count("}")
            elif line.strip():
                raise CheckError(f"{path} line {number}: unparsed line {line[:80]}")
    if clock not in activity:
        raise CheckError(f"{path}: no activity of the clock port {clock}")
    if not any("." in key for key in activity):
        raise CheckError(f"{path}: no pin activities")
    return activity


def read_roles(path):
    roles = {}
    with open(require(path, "roles table")) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        missing = [column for column in ROLE_COLUMNS if column not in header]
        if missing:
            raise CheckError(f"{path}: no column {', '.join(missing)}")
        index = [header.index(column) for column in ROLE_COLUMNS]
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header) or not all(fields):
                raise CheckError(f"{path} line {number}: unparsed line {line.strip()[:80]}")
            name, role, master, stage, group = [fields[i] for i in index]
            roles[name] = {"role": role, "master": master, "stage": stage, "group": group}
    if not roles:
        raise CheckError(f"{path}: no instances")
    return roles


# Liberty of the run: the copies the run holds, else the graded ones by file name
def liberty_files(run, liberty_dir):
    script = require(run / "power" / "power.tcl", "power script")
    text = script.read_text()
    here = re.search(r'^set ::so::here "([^"]+)"', text, re.M)
    libs = re.search(r"^set ::so::libs \[list (.*)\]$", text, re.M)
    if not here or not libs:
        raise CheckError(f"{script}: no Liberty list")
    root = str(pathlib.PurePath(here.group(1)).parent)
    paths = []
    for name in re.findall(r'"([^"]+)"', libs.group(1)):
        candidates = []
        if name.startswith(root + "/"):
            candidates.append(run / name[len(root) + 1:])
        candidates.append(pathlib.Path(liberty_dir) / pathlib.PurePath(name).name)
        found = next((path for path in candidates if path.is_file()), None)
        if found is None:
            raise CheckError(f"missing Liberty {name} (looked for {', '.join(map(str, candidates))})")
        paths.append(found)
    return paths


def scan_directions(path, cells):
    cell = pin = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith(("cell (", "cell(")):
                cell = text.split("(", 1)[1].split(")", 1)[0].strip().strip('"')
                cells.setdefault(cell, {})
                pin = None
            elif text.startswith(("pin (", "pin(", "bus (", "bus(")) and cell:
                pin = text.split("(", 1)[1].split(")", 1)[0].strip().strip('"')
            elif text.startswith("direction") and cell and pin:
                cells[cell].setdefault(pin, text.split(":", 1)[1].strip(" ;"))


def parse_liberty(path):
    """Groups of a Liberty file as nested dicts, enough for the pins' internal power."""
    text = re.sub(r"/\*.*?\*/", "", pathlib.Path(path).read_text(), flags=re.S)
    text = re.sub(r"\\[ \t]*\n", " ", text)
    text = text.replace("{", "{\n").replace("}", "\n}\n").replace(";", ";\n")
    top = {"type": "root", "name": "", "attrs": {}, "groups": []}
    stack = [top]
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if not line:
            continue
        opened = re.match(r"^(\w+)\s*\(([^)]*)\)\s*\{$", line)
        simple = re.match(r"^(\w+)\s*:\s*(.*?)\s*;?$", line)
        complex_ = re.match(r"^(\w+)\s*\((.*)\)\s*;?$", line)
        if opened:
            group = {"type": opened.group(1), "name": opened.group(2).strip().strip('"'), "attrs": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
        elif line == "}":
            if len(stack) == 1:
                raise CheckError(f"{path} line {number}: unbalanced brace")
            stack.pop()
        elif simple:
            stack[-1]["attrs"][simple.group(1)] = simple.group(2).strip('"')
        elif complex_:
            stack[-1]["attrs"][complex_.group(1)] = [float(value) for value in
                                                     re.findall(r"[-+0-9.eE]+", complex_.group(2).replace('"', " "))]
        else:
            raise CheckError(f"{path} line {number}: unparsed line {line[:60]}")
    return top


def subgroups(group, kind):
    return [child for child in group["groups"] if child["type"] == kind]


def table_value(table, slew):
    values = table["attrs"].get("values", [])
    index = table["attrs"].get("index_1")
    if not values:
        return 0.0
    if not index or len(values) == 1:
        return values[0]
    for position in range(len(index) - 1):
        low, high = index[position], index[position + 1]
        if slew <= high or position == len(index) - 2:
            share = (slew - low) / (high - low)
            return values[position] + share * (values[position + 1] - values[position])
    return values[-1]


class Register:
    """Clock pin and output of a register cell from its Liberty."""

    def __init__(self, cell, slew):
        self.clock_pin = None
        self.outputs = []
        self.groups = []
        for pin in subgroups(cell, "pin"):
            if pin["attrs"].get("direction") == "output":
                self.outputs.append(pin["name"])
            if pin["attrs"].get("clock") == "true":
                self.clock_pin = pin["name"]
                for power in subgroups(pin, "internal_power"):
                    energies = [table_value(table, slew) for kind in ("rise_power", "fall_power")
                                for table in subgroups(power, kind)]
                    energy = sum(energies) / len(energies) if energies else 0.0
                    self.groups.append((power["attrs"].get("when", ""), energy))

    def clock_power(self, instance, activity):
        """Internal power of the clock pin in W, as the sign-off's tool weighs it."""
        density = activity.get(f"{instance}.{self.clock_pin}", (0.0, 0.0))[0]
        total = 0.0
        for when, energy in self.groups:
            duty = when_probability(when, lambda pin: activity.get(f"{instance}.{pin}", (0.0, 0.0))[1])
            total += energy * 1e-15 * duty * density
        return total


def when_probability(expression, probability):
    if not expression:
        return 1.0
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    python = expression.replace("!", " not ").replace("*", " and ").replace("&", " and ")
    python = python.replace("+", " or ").replace("|", " or ")
    if "^" in python:
        raise CheckError(f"when condition {expression} not understood")
    code = compile(python, "when", "eval")
    total = 0.0
    for values in itertools.product([False, True], repeat=len(names)):
        if eval(code, {}, dict(zip(names, values))):
            weight = 1.0
            for name, value in zip(names, values):
                weight *= probability(name) if value else 1.0 - probability(name)
            total += weight
    return total


def read_registers(paths, slew):
    registers = {}
    for path in paths:
        if "_SEQ_" not in path.name:
            continue
        library = parse_liberty(path)
        for top in subgroups(library, "library"):
            for cell in subgroups(top, "cell"):
                if cell["name"].startswith("ICG") or not (subgroups(cell, "ff") or subgroups(cell, "latch")):
                    continue
                registers[cell["name"]] = Register(cell, slew)
    if not registers:
        raise CheckError("no register cells in the run's Liberty")
    return registers


# routed netlist

def split_top(text):
    parts, depth, start = [], 0, 0
    for position, char in enumerate(text):
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        elif char == "," and depth == 0:
            parts.append(text[start:position])
            start = position + 1
    parts.append(text[start:])
    return [part.strip() for part in parts if part.strip()]


def plain(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def read_netlist(path, level):
    text = require(path, "netlist").read_text()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    statements = text.split(";")
    if statements[-1].strip() != "endmodule":
        raise CheckError(f"{path}: no endmodule at the end")
    instances = {}
    found_module = False
    name_pattern = r"(\\\S+\s|[A-Za-z_][\w$]*)"
    for statement in statements[:-1]:
        statement = statement.strip()
        if not statement:
            continue
        if statement.startswith("module "):
            found_module = re.match(rf"module\s+{re.escape(level)}\s*\(", statement) is not None
            if not found_module:
                raise CheckError(f"{path}: a module other than {level}: {statement[:60]}")
            continue
        if re.match(r"^(input|output|inout|wire)\b", statement) or re.match(r"^assign\s+\S+\s*=\s*\S+$", statement):
            continue
        match = re.match(rf"^{name_pattern}\s*{name_pattern}\s*\((.*)\)$", statement, re.S)
        if not match:
            raise CheckError(f"{path}: unparsed statement {' '.join(statement.split())[:80]}")
        master, name, body = plain(match.group(1)), plain(match.group(2)), match.group(3)
        pins = {}
        for connection in split_top(body):
            pin = re.match(r"^\.(\w+)\s*\((.*)\)$", connection, re.S)
            if not pin:
                raise CheckError(f"{path}: unparsed connection {connection[:60]} of {name}")
            value = pin.group(2).strip()
            if value.startswith("{"):
                nets = [plain(net) for net in split_top(value[1:-1])]
            else:
                nets = [plain(value)] if value else []
            pins[pin.group(1)] = nets
        instances[name] = (master, pins)
    if not found_module:
        raise CheckError(f"{path}: no module {level}")
    return instances


def build_nets(instances, directions):
    drivers, loads = {}, collections.defaultdict(list)
    for name, (master, pins) in instances.items():
        if master not in directions:
            raise CheckError(f"no Liberty cell {master} for {name}")
        for pin, nets in pins.items():
            direction = directions[master].get(pin)
            if direction is None:
                raise CheckError(f"cell {master} has no pin {pin} ({name})")
            for net in nets:
                if direction == "output":
                    drivers[net] = (name, pin)
                else:
                    loads[net].append((name, pin))
    return drivers, loads


# power by rows

class Sum:
    def __init__(self):
        self.count = 0
        self.values = [0.0, 0.0, 0.0, 0.0]

    def add(self, values, count=1):
        self.count += count
        self.values = [mine + theirs for mine, theirs in zip(self.values, values)]

    @property
    def total(self):
        return self.values[3]


def uw(value):
    return value * 1e6


class Report:
    def __init__(self):
        self.lines = []
        self.table = []

    def heading(self, title, note=None):
        if self.lines:
            self.lines.append("")
        self.lines.append(title)
        if note:
            self.lines.extend(f"  {line}" for line in note)

    def text(self, line):
        self.lines.append(line)

    def columns(self, label="row", extra=""):
        self.lines.append(f"  {label:<52} {'count':>7} {'internal':>10} {'switching':>10} {'leakage':>10} "
                          f"{'total uW':>10}{extra}")

    def row(self, section, label, total, extra="", indent=0):
        values = [uw(value) for value in total.values]
        self.lines.append(f"  {' ' * indent}{label:<{52 - indent}} {total.count:>7} "
                          + " ".join(f"{value:>10.2f}" for value in values) + extra)
        self.table.append([section, label, str(total.count)] + [f"{value:.4f}" for value in values])


def unit_of(name):
    if "." in name:
        return name.split(".", 1)[0]
    return "top-level registers"


def register_name(name):
    stem = re.sub(r"\$_.*$", "", name)
    stem = re.sub(r"(_reg)?(\[\d+\])+$", "", stem)
    return re.sub(r"_reg$", "", stem)


def data_enable(name):
    match = re.search(r"\$_([A-Z]+)_", name)
    return bool(match and "DFF" in match.group(1) and match.group(1).endswith("E"))


def account(args):
    run = pathlib.Path(args.run)
    if not run.is_dir():
        raise CheckError(f"missing power run folder {run}")
    power = read_instances(run / "power" / "instances.tsv")
    activity = read_activity(run / "activity" / "activity.tcl", args.clock)
    roles = read_roles(args.roles)
    libs = liberty_files(run, args.liberty_dir)
    registers = read_registers(libs, args.clock_slew)
    directions = {}
    for path in libs:
        scan_directions(path, directions)
    netlist = read_netlist(args.netlist, args.level)

    # every instance in both tables, and every netlist instance in the run
    without_role = sorted(set(power) - set(roles))
    if without_role:
        raise CheckError(f"{len(without_role)} instances without a role, first {', '.join(without_role[:3])}")
    not_run = sorted(set(roles) - set(power))
    if not_run:
        raise CheckError(f"{len(not_run)} instances of the roles table not in the power run, first "
                         f"{', '.join(not_run[:3])}")
    not_in_run = sorted(set(netlist) - set(power))
    if not_in_run:
        raise CheckError(f"{len(not_in_run)} netlist instances not in the power run, first {', '.join(not_in_run[:3])}")
    missing = sorted(name for name in power if name not in netlist and roles[name]["role"] not in {"fill", "taps"}
                     and any(power[name][1]))
    if missing:
        raise CheckError(f"{len(missing)} instances with power not in the netlist, first {', '.join(missing[:3])}")
    for name, (cell, _) in power.items():
        if roles[name]["master"] != cell:
            raise CheckError(f"{name} is {cell} in the power run and {roles[name]['master']} in the roles table")

    drivers, loads = build_nets(netlist, directions)
    clock_rate = activity[args.clock][0] / 2
    is_register = {name for name in power if power[name][0] in registers}
    is_spare_flop = {name for name in is_register if roles[name]["role"] == "spares"}
    clock_pin = {name: registers[power[name][0]].clock_power(name, activity) for name in is_register}

    report = Report()
    grand = Sum()
    for cell, values in power.values():
        grand.add(values)
    column_sums = [sum(values[i] for _, values in power.values()) for i in range(4)]
    blocks = Sum()
    logic = Sum()
    by_role = collections.defaultdict(Sum)
    by_role_drive = collections.defaultdict(Sum)
    by_role_flavour = collections.defaultdict(Sum)
    for name, (cell, values) in power.items():
        role = roles[name]["role"]
        by_role[role].add(values)
        by_role_drive[role, base_cell(cell)].add(values)
        by_role_flavour[role, flavour(cell)].add(values)
        (blocks if role in BLOCK_ROLES else logic).add(values)
    rows_total = [sum(total.values[i] for total in by_role.values()) for i in range(4)]
    for label, rows, column in zip(POWER_COLUMNS[2:], rows_total, column_sums):
        if abs(rows - column) > 1e-9 * max(1.0, abs(column)) + 1e-15:
            raise CheckError(f"the rows' {label} {rows:.6e} W differ from the power table's {column:.6e} W")

    logic_total = logic.total
    report.text(f"power of {args.level} by role from the sign-off run {run}")
    report.text(f"netlist {args.netlist}, roles {args.roles}")
    report.text(f"clock {args.clock} at {clock_rate / 1e9:.4f} GHz on the workload, powers in uW at TT")
    report.text(f"total {uw(grand.total):.2f} uW: logic {uw(logic_total):.2f} uW, memories and partitions "
                f"{uw(blocks.total):.2f} uW")

    # roles, drives and flavours
    order = sorted(by_role, key=lambda role: (role in BLOCK_ROLES, -by_role[role].total, role))
    report.heading("power by role, then by drive and by flavour (share is of logic power)")
    report.columns(extra=f" {'share':>7}")
    for role in order:
        share = f" {100 * by_role[role].total / logic_total:>6.1f}%" if role not in BLOCK_ROLES else ""
        report.row("role", role, by_role[role], share)
        drives = sorted((key for key in by_role_drive if key[0] == role), key=lambda key: -by_role_drive[key].total)
        if len(drives) > 1 or role not in {"fill", "taps"}:
            for key in drives:
                report.row(f"drive|{role}", key[1], by_role_drive[key], indent=4)
        for vt in FLAVOURS:
            if (role, vt) in by_role_flavour:
                report.row(f"flavour|{role}", f"flavour {vt}", by_role_flavour[role, vt], indent=4)
    report.row("total", "logic", logic)
    report.row("total", "memories and partitions", blocks)
    report.row("total", "total (equal to the power table)", grand)

    report.heading("ten largest rows of role and drive, memories and partitions apart")
    report.columns()
    largest = sorted((key for key in by_role_drive if key[0] not in BLOCK_ROLES),
                     key=lambda key: -by_role_drive[key].total)[:10]
    for key in largest:
        report.row("largest", f"{key[0]}: {key[1]}", by_role_drive[key])

    # registers by drive with the clock pin apart
    report.heading("registers by drive", [
        f"clock pin: internal power of the {'/'.join(sorted({r.clock_pin for r in registers.values()}))} pin from "
        f"the run's Liberty at {args.clock_slew:g} ps clock slew,",
        "weighted by the pins' activity as the sign-off's power tool does; other internal is the rest"])
    report.text(f"  {'role: drive':<52} {'count':>7} {'clock pin':>10} {'other int':>10} {'switching':>10} "
                f"{'leakage':>10} {'total uW':>10}")
    flop_groups = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0.0])
    for name in is_register:
        cell, (internal, switching, leakage, total) = power[name]
        role = "spare flops" if name in is_spare_flop else roles[name]["role"]
        for key in (role, f"{role}: {base_cell(cell)}"):
            entry = flop_groups[key]
            entry[0] += 1
            for i, value in enumerate([clock_pin[name], internal - clock_pin[name], switching, leakage, total], 1):
                entry[i] += value
    for key in sorted(flop_groups, key=lambda key: (key.split(":")[0], ":" in key, key)):
        entry = flop_groups[key]
        label = key if ":" not in key else "    " + key.split(": ", 1)[1]
        report.text(f"  {label:<52} {entry[0]:>7} " + " ".join(f"{uw(value):>10.2f}" for value in entry[1:]))
        report.table.append(["registers", key, str(entry[0])] + [f"{uw(value):.4f}" for value in entry[1:]])

    # the clock network from the port, through gates and tree cells to the register pins
    def follow(net, seen):
        sinks = []
        for inst, pin in loads.get(net, []):
            role = roles[inst]["role"]
            if inst in is_register and pin == registers[power[inst][0]].clock_pin:
                sinks.append(("register", inst))
            elif role in BLOCK_ROLES:
                sinks.append((role, inst))
            elif role in CLOCK_TREE_ROLES and inst not in seen:
                seen.add(inst)
                sinks.append(("tree", inst))
                for out_pin, nets in netlist[inst][1].items():
                    if directions[power[inst][0]].get(out_pin) == "output":
                        for out in nets:
                            sinks.extend(follow(out, seen))
        return sinks

    gates = sorted(name for name in power if roles[name]["role"] == "clock gates")
    gate_of = {}
    report.heading("clock gates and the registers behind them", [
        "enable high: static probability of the gate's ENA pin on the workload, that is the share of",
        "cycles whose enable is high; gated clock: toggles of GCLK against the clock's"])
    report.text(f"  {'gate':<40} {'enable high':>11} {'gated clock':>11} {'gate uW':>9} {'tree cells':>10} "
                f"{'tree uW':>9} {'registers':>9} {'reg uW':>9} {'clock pin':>9} {'memories':>8}")
    for gate in gates:
        master, pins = netlist[gate]
        enable = activity.get(f"{gate}.ENA")
        gclk = activity.get(f"{gate}.GCLK")
        if enable is None or gclk is None:
            raise CheckError(f"no activity of the ENA or GCLK pin of {gate}")
        sinks = follow(pins["GCLK"][0], set())
        tree = [inst for kind, inst in sinks if kind == "tree"]
        behind = [inst for kind, inst in sinks if kind == "register"]
        macros = [inst for kind, inst in sinks if kind in BLOCK_ROLES]
        for inst in behind:
            gate_of[inst] = gate
        tree_power = sum(power[inst][1][3] for inst in tree)
        register_power = sum(power[inst][1][3] for inst in behind)
        pin_power = sum(clock_pin[inst] for inst in behind)
        report.text(f"  {gate:<40} {100 * enable[1]:>10.1f}% {100 * gclk[0] / 2 / clock_rate:>10.1f}% "
                    f"{uw(power[gate][1][3]):>9.2f} {len(tree):>10} {uw(tree_power):>9.2f} {len(behind):>9} "
                    f"{uw(register_power):>9.2f} {uw(pin_power):>9.2f} {len(macros):>8}")
        report.table.append(["clock gates", gate, str(len(behind)), f"{uw(power[gate][1][0]):.4f}",
                             f"{uw(power[gate][1][1]):.4f}", f"{uw(power[gate][1][2]):.4f}",
                             f"{uw(power[gate][1][3]):.4f}"])
    ungated = [name for name in is_register if name not in gate_of]
    report.text(f"  registers on the ungated clock: {len(ungated)}, "
                f"{uw(sum(power[name][1][3] for name in ungated)):.2f} uW, clock pins "
                f"{uw(sum(clock_pin[name] for name in ungated)):.2f} uW")

    tree_total = Sum()
    for role in CLOCK_TREE_ROLES:
        if role in by_role:
            tree_total.add(by_role[role].values, by_role[role].count)
    report.heading("clock tree")
    report.columns()
    for role in sorted(CLOCK_TREE_ROLES):
        if role in by_role:
            report.row("clock tree", role, by_role[role])
            for key in sorted((key for key in by_role_drive if key[0] == role), key=lambda key: key[1]):
                report.row(f"clock tree|{role}", key[1], by_role_drive[key], indent=4)
    report.row("clock tree", "clock tree", tree_total)

    # spares and the tree cells that reach only them
    report.heading("spare registers and the clock tree cells that reach only them")
    spares = Sum()
    for name in is_spare_flop:
        spares.add(power[name][1])
    spare_pins = sum(clock_pin[name] for name in is_spare_flop)
    report.columns()
    report.row("spares", "spare registers", spares,
               f"  clock pins {uw(spare_pins):.2f} uW, all on cycles whose data holds")
    only_spares = []
    for name in sorted(power):
        if roles[name]["role"] not in CLOCK_TREE_ROLES:
            continue
        outputs = [net for pin, nets in netlist[name][1].items()
                   if directions[power[name][0]].get(pin) == "output" for net in nets]
        ends = [sink for net in outputs for sink in follow(net, set()) if sink[0] != "tree"]
        if ends and all(kind == "register" and inst in is_spare_flop for kind, inst in ends):
            only_spares.append((name, len(ends)))
    if only_spares:
        reached = Sum()
        for name, _ in only_spares:
            reached.add(power[name][1])
        report.row("spares", "clock tree cells that reach only spares", reached)
        for name, count in only_spares:
            report.text(f"    {name} ({power[name][0]}) drives {count} spare registers, "
                        f"{uw(power[name][1][3]):.2f} uW")
    else:
        report.text("  no clock tree cell reaches only spare registers: every spare register shares its leaf "
                    "with working registers")

    # inserted buffers
    report.heading("repeaters, hold buffers, repair and port buffers")
    report.columns()
    inserted = [role for role in order if role.startswith(("repeaters", "hold buffers", "slew, load", "timing repair",
                                                            "port buffers", "buffers behind"))]
    for prefix in ("repeaters", "hold buffers"):
        group = Sum()
        for role in inserted:
            if role.startswith(prefix):
                group.add(by_role[role].values, by_role[role].count)
        if group.count:
            report.row("inserted", f"{prefix}, every group", group)
    for role in inserted:
        report.row("inserted", role, by_role[role], indent=2)

    # synthesized logic by unit: each cell goes with the nearest register, memory or output it feeds
    unit = {}
    queue = collections.deque()
    endpoints = []
    for name in sorted(power):
        role = roles[name]["role"]
        if name in is_register and role != "spares":
            endpoints.append((name, unit_of(name), [pin for pin in netlist[name][1] if pin in DATA_PINS]))
        elif role in BLOCK_ROLES and name in netlist:
            endpoints.append((name, unit_of(name) if role == "memories" else name,
                              [pin for pin in netlist[name][1] if directions[power[name][0]].get(pin) == "input"]))
    for name, label, pins in endpoints:
        for pin in pins:
            for net in netlist[name][1][pin]:
                queue.append((net, label))
    visited = set()
    while queue:
        net, label = queue.popleft()
        if net in visited or net not in drivers:
            continue
        visited.add(net)
        inst, _ = drivers[net]
        if inst in is_register or roles[inst]["role"] in BLOCK_ROLES | CLOCK_TREE_ROLES or inst in unit:
            continue
        unit[inst] = label
        for pin, nets in netlist[inst][1].items():
            if directions[power[inst][0]].get(pin) != "output":
                for other in nets:
                    queue.append((other, label))
    by_unit = collections.defaultdict(Sum)
    for name in power:
        if roles[name]["role"] == "synthesized logic":
            by_unit[unit.get(name, "outputs and unloaded logic")].add(power[name][1])
    report.heading("synthesized logic by unit", [
        "the cells' names carry no unit, so each cell counts with the nearest register or memory",
        "in its fan-out (the RTL instance of that register's name); the rest feed only outputs or nothing"])
    report.columns()
    for label in sorted(by_unit, key=lambda label: -by_unit[label].total):
        report.row("unit", label, by_unit[label])

    # registers clocked while their data holds
    groups = collections.defaultdict(lambda: {"bits": 0, "pins": 0.0, "wasted": 0.0, "clocked": 0.0, "changes": 0.0,
                                              "gates": set(), "enable": False, "total": 0.0})
    for name in is_register:
        if name in is_spare_flop:
            continue
        register = registers[power[name][0]]
        clocked = activity.get(f"{name}.{register.clock_pin}", (0.0, 0.0))[0] / 2
        changes = max(activity.get(f"{name}.{pin}", (0.0, 0.0))[0] for pin in register.outputs)
        holds = 0.0 if clocked == 0 else max(0.0, 1 - changes / clocked)
        entry = groups[register_name(name)]
        entry["bits"] += 1
        entry["pins"] += clock_pin[name]
        entry["wasted"] += clock_pin[name] * holds
        entry["clocked"] += clocked
        entry["changes"] += min(changes, clocked)
        entry["total"] += power[name][1][3]
        entry["enable"] |= data_enable(name)
        if name in gate_of:
            entry["gates"].add(gate_of[name])
    wasted_total = sum(entry["wasted"] for entry in groups.values())
    report.heading("registers clocked while their data holds", [
        "clocked: clock edges at the CLK pins per cycle of the clock port; holds: share of those edges on",
        "which Q does not change; wasted: clock pin power times that share. Bits of one RTL register are",
        f"summed. Every register: {uw(wasted_total):.2f} uW of "
        f"{uw(sum(entry['pins'] for entry in groups.values())):.2f} uW at clock pins"])
    report.text(f"  {'register':<44} {'bits':>5} {'clocked':>8} {'holds':>7} {'clock pin':>10} {'wasted uW':>10} "
                f"{'reg uW':>9}  enable")
    ranked = sorted(groups, key=lambda key: -groups[key]["wasted"])
    for key in ranked[:args.top]:
        entry = groups[key]
        clocked = entry["clocked"] / entry["bits"] / clock_rate
        holds = 1 - entry["changes"] / entry["clocked"] if entry["clocked"] else 0.0
        if entry["gates"]:
            enable = ", ".join(sorted(entry["gates"]))
        else:
            enable = "ungated, enable mux" if entry["enable"] else "ungated"
        report.text(f"  {key:<44} {entry['bits']:>5} {100 * clocked:>7.1f}% {100 * holds:>6.1f}% "
                    f"{uw(entry['pins']):>10.2f} {uw(entry['wasted']):>10.2f} {uw(entry['total']):>9.2f}  {enable}")

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "holding_registers.tsv", "w") as handle:
        handle.write("register\tbits\tclocked\tholds\tclock_pin_uw\twasted_uw\tregister_uw\tgates\tenable_mux\n")
        for key in ranked:
            entry = groups[key]
            clocked = entry["clocked"] / entry["bits"] / clock_rate
            holds = 1 - entry["changes"] / entry["clocked"] if entry["clocked"] else 0.0
            handle.write(f"{key}\t{entry['bits']}\t{clocked:.4f}\t{holds:.4f}\t{uw(entry['pins']):.4f}\t"
                         f"{uw(entry['wasted']):.4f}\t{uw(entry['total']):.4f}\t{','.join(sorted(entry['gates'])) or '-'}"
                         f"\t{'yes' if entry['enable'] else 'no'}\n")

    # shares of logic power
    flop_names = is_register
    flop_internal = sum(power[name][1][0] for name in flop_names)
    flop_rest = sum(power[name][1][1] + power[name][1][2] for name in flop_names)
    pins_total = sum(clock_pin[name] for name in flop_names)

    def role_total(test):
        return sum(by_role[role].total for role in by_role if test(role))

    spare_logic = sum(power[name][1][3] for name in power
                      if roles[name]["role"] == "spares" and name not in is_register)
    shares = [
        ("clock tree (buffers, inverters, gates)", tree_total.total),
        ("clock pins of registers (internal)", pins_total),
        ("registers, internal other than the clock pin", flop_internal - pins_total),
        ("registers, switching and leakage", flop_rest),
        ("combinational logic (synthesized)", by_role["synthesized logic"].total),
        ("repeaters", role_total(lambda role: role.startswith("repeaters"))),
        ("hold buffers", role_total(lambda role: role.startswith("hold buffers"))),
        ("other repair (slew, load, length, timing)",
         role_total(lambda role: role.startswith(("slew, load", "timing repair")))),
        ("port buffers", role_total(lambda role: role == "port buffers")),
        ("spare cells other than registers", spare_logic),
        ("tie cells, buffers behind them and the rest",
         role_total(lambda role: role in {"tie cells", "buffers behind tie cells", "change cells", "unclassified",
                                          "fill", "taps"})),
    ]
    report.heading("shares of logic power (registers include spare registers)")
    covered = 0.0
    for label, value in shares:
        covered += value
        report.text(f"  {label:<52} {uw(value):>10.2f} uW {100 * value / logic_total:>6.1f}%")
        report.table.append(["shares", label, "", "", "", "", f"{uw(value):.4f}"])
    report.text(f"  {'logic':<52} {uw(logic_total):>10.2f} uW")
    if abs(covered - logic_total) > 1e-6 * logic_total:
        raise CheckError(f"the shares sum to {uw(covered):.2f} uW against logic {uw(logic_total):.2f} uW")

    (out / "power_account.rpt").write_text("\n".join(report.lines) + "\n")
    with open(out / "power_account.tsv", "w") as handle:
        handle.write("section\trow\tcount\tinternal_uw\tswitching_uw\tleakage_uw\ttotal_uw\n")
        for row in report.table:
            handle.write("\t".join(row) + "\n")
    return (f"total {uw(grand.total) / 1e3:.3f} mW, logic {uw(logic_total) / 1e3:.3f} mW, "
            f"{len(power)} instances, report {out / 'power_account.rpt'}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--run", required=True, help="sign-off power run folder")
    parser.add_argument("--roles", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty-dir", required=True)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--clock-slew", type=float, default=20.0, help="ps")
    parser.add_argument("--top", type=int, default=25)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    name = f"power-account-{args.level}"
    try:
        figures = account(args)
    except CheckError as error:
        print(f"CHECK {name}: FAIL {error}")
        sys.exit(1)
    print(f"CHECK {name}: PASS {figures}")


if __name__ == "__main__":
    main()
