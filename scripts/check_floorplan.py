#!/usr/bin/env python3
import argparse
import fnmatch
import itertools
import json
import os
import re
import subprocess
import sys
import tomllib
from collections import defaultdict

# placed cells grow by 8 to 24% until routing, and channels between partitions are at most 10 um
MOST_GROWTH = 0.24
CHANNEL_LIMIT_UM = 10.0
PARTITION_CHAINS = 16
ONE_UNIT = re.compile(r"^(?!TIE).*x1$")

ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}
SETTINGS_DUMP = r"""
package require json::write
source [lindex $argv 0]
set out {}
foreach name [lsort [info globals]] {
    if {[string match tcl* $name] || $name in {argv argv0 argc env auto_path errorInfo errorCode}} {
        continue
    }
    if {[array exists ::$name]} {
        set members {}
        foreach key [lsort [array names ::$name]] {
            lappend members $key [json::write string [set ::${name}($key)]]
        }
        lappend out $name [json::write object {*}$members]
    } else {
        lappend out $name [json::write string [set ::$name]]
    }
}
puts [json::write object {*}$out]
"""


class CheckError(Exception):
    pass


def tcl_list(text):
    """Split a Tcl list of plain words and braced groups."""
    words, depth, word = [], 0, ""
    for char in text:
        if char == "{":
            if depth:
                word += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth:
                word += char
            else:
                words.append(word)
                word = ""
        elif char.isspace() and not depth:
            if word:
                words.append(word)
                word = ""
        else:
            word += char
    if word:
        words.append(word)
    return words


def read_settings(path):
    result = subprocess.run(["tclsh", "/dev/stdin", path], input=SETTINGS_DUMP,
                            capture_output=True, text=True, check=False)
    if result.returncode:
        raise CheckError(f"cannot read {path}: {result.stderr.strip()}")
    return json.loads(result.stdout)


def read_lef(path, masters):
    text = open(path).read()
    for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
        name, body = match.groups()
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
        kind = re.search(r"CLASS ([A-Z ]+?) ;", body)
        pins = {}
        for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, re.S | re.M):
            pin_name, pin_body = pin.groups()
            direction = re.search(r"DIRECTION (\w+)", pin_body)
            use = re.search(r"USE (\w+)", pin_body)
            rects = [tuple(float(v) for v in r) for r in
                     re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin_body)]
            pins[pin_name] = {"direction": direction.group(1) if direction else "INOUT",
                              "use": use.group(1) if use else "SIGNAL", "rects": rects}
        masters[name] = {"width": float(size.group(1)), "height": float(size.group(2)),
                         "class": kind.group(1) if kind else "", "pins": pins}


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    box = [float(v) / units for v in re.search(
        r"DIEAREA \( ([-\d]+) ([-\d]+) \) \( ([-\d]+) ([-\d]+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) (\w+) DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
        x, y, orient, count, step = match.groups()
        rows.append({"x": int(x) / units, "y": int(y) / units,
                     "length": int(count) * int(step) / units})
    components = {}
    for entry in section(text, "COMPONENTS").split(";"):
        match = re.search(r"- (\S+) (\S+) .*?\+ (PLACED|FIXED|FIRM|COVER) \( ([-\d]+) ([-\d]+) \) (\w+)", entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            components[name] = {"master": master, "status": status, "x": int(x) / units,
                                "y": int(y) / units, "orient": ORIENT[orient]}
        elif entry.strip():
            name = entry.split()[1]
            components[name] = {"master": entry.split()[2], "status": "UNPLACED"}
    pins = {}
    for entry in section(text, "PINS").split(";"):
        name = re.search(r"- (\S+)", entry)
        if not name:
            continue
        layers = re.findall(r"LAYER (\w+)", entry)
        place = re.search(r"(PLACED|FIXED|COVER) \( ([-\d]+) ([-\d]+) \)", entry)
        use = re.search(r"USE (\w+)", entry)
        pins[name.group(1)] = {"layers": layers, "use": use.group(1) if use else "SIGNAL",
                               "x": int(place.group(2)) / units if place else None,
                               "y": int(place.group(3)) / units if place else None}
    blockages = []
    for match in re.finditer(r"- PLACEMENT [^;]*?RECT \( ([-\d]+) ([-\d]+) \) \( ([-\d]+) ([-\d]+) \)",
                             section(text, "BLOCKAGES")):
        blockages.append([int(v) / units for v in match.groups()])
    nets = {}
    for entry in section(text, "NETS").split(";"):
        name = re.search(r"- (\S+)", entry)
        if name:
            # the connections come ahead of any wiring, whose points look alike
            connections = re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD|USE|SOURCE|WEIGHT|PROPERTY)\b", entry)[0]
            nets[name.group(1)] = re.findall(r"\( (\S+) (\S+) \)", connections)
    return {"die": box, "rows": rows, "components": components, "pins": pins,
            "blockages": blockages, "nets": nets}


class Checker:
    def __init__(self, args):
        self.args = args
        self.level = args.level
        self.spare_map = getattr(args, "spare_map", None)
        self.failures = 0
        self.settings = read_settings(args.settings)
        self.limits = tomllib.load(open(args.limits, "rb"))
        self.masters = {}
        kit = self.settings["kit_dir"]
        for lef in [self.settings["tech_lef"]] + tcl_list(self.settings["cell_lefs"]):
            read_lef(lef, self.masters)
        for macro in tcl_list(self.settings["macro_masters"]):
            read_lef(f"{kit}/lef/{macro}.lef", self.masters)
        for lef in args.lef:
            read_lef(lef, self.masters)
        self.layout = read_def(args.def_file)
        self.die = self.layout["die"]
        self.components = self.layout["components"]
        self.memories = set(tcl_list(self.settings["macro_masters"]))

    def report(self, name, problems, figures=""):
        if problems:
            self.failures += 1
            print(f"FAIL {name}: {len(problems)} problems {figures}".rstrip())
            for problem in problems[:20]:
                print(f"    {problem}")
        else:
            print(f"PASS {name} {figures}".rstrip())

    def number(self, name):
        return float(self.settings[name])

    def box(self, name):
        component = self.components[name]
        master = self.masters[component["master"]]
        width, height = master["width"], master["height"]
        if component["orient"] in ("R90", "R270", "MXR90", "MYR90"):
            width, height = height, width
        return [component["x"], component["y"], component["x"] + width, component["y"] + height]

    def kind(self, name):
        return self.masters[self.components[name]["master"]]["class"]

    def blocks(self, masters=None):
        return sorted(name for name, component in self.components.items()
                      if self.kind(name) == "BLOCK" and (masters is None or component["master"] in masters))

    def core(self):
        boxes = [[row["x"], row["y"], row["x"] + row["length"], row["y"] + float(self.settings["row_height"])]
                 for row in self.layout["rows"]]
        boxes += [self.box(name) for name in self.blocks()]
        return [min(b[0] for b in boxes), min(b[1] for b in boxes),
                max(b[2] for b in boxes), max(b[3] for b in boxes)]

    def check_placed(self):
        unplaced = [name for name, c in self.components.items() if c["status"] == "UNPLACED"]
        missing = [name for name, c in self.components.items() if c["master"] not in self.masters]
        self.report("placed", [f"{name} is not placed" for name in unplaced] +
                    [f"{name} has no LEF ({self.components[name]['master']})" for name in missing],
                    f"({len(self.components)} instances)")
        if missing:
            raise CheckError("masters without LEF")

    def is_spare(self, name):
        return name.startswith(self.settings["spare_prefix"])

    def check_utilization(self):
        core = self.core()
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        area = 0.0
        spare_area = 0.0
        for name, component in self.components.items():
            master = self.masters[component["master"]]
            if master["class"] == "CORE SPACER" or component["master"].startswith("DECAP"):
                continue
            area += master["width"] * master["height"]
            if self.is_spare(name):
                spare_area += master["width"] * master["height"]
        utilization = area / core_area
        bare = (area - spare_area) / core_area
        figures = f"(utilization {utilization:.3f}, {bare:.3f} without spare cells, of {core_area:.1f} um2)"
        if self.level != "creq_chan":
            self.report("utilization", [], figures)
            return
        target = self.number("utilization")
        problems = []
        if self.args.stage == "place":
            # the routed level holds the target within 0.02, and sizing after
            # the route can take it below the placed figure (0.524 placed,
            # 0.521 routed on partition flow run 104), so the placed level
            # may stand as far above it
            low = target / (1.0 + MOST_GROWTH)
            if not low <= utilization <= target + 0.02:
                problems.append(f"placed utilization {utilization:.3f} outside {low:.3f} to {target + 0.02:.3f}")
        else:
            if abs(utilization - target) > 0.02:
                problems.append(f"utilization {utilization:.3f} is not within 0.02 of {target:.2f}")
            if abs(bare - target) > 0.02:
                problems.append(f"utilization without spare cells {bare:.3f} is not within 0.02 of {target:.2f}")
        self.report("utilization", problems, figures)

    def spare_plan(self):
        """Each cluster's kind and the cells the plan gives it, as (suffix, master base)."""
        flop = self.settings["spare_flop"]
        gates = {kind: tcl_list(text) for kind, text in self.settings["spare_gates"].items()}
        clocks = tcl_list(self.settings["spare_flops"][self.level])
        grid = [int(v) for v in tcl_list(self.settings["spare_grid"][self.level])]
        kinds = {}
        if self.level == "creq_chan":
            columns, rows = grid
            kinds.update({f"c{index:02d}": "creq_chan" for index in range(columns * rows)})
        else:
            columns, rows = (int(v) for v in tcl_list(self.settings["spare_field"]))
            kinds.update({f"f{index:02d}": "field" for index in range(columns * rows)})
            west, east, rows = grid
            kinds.update({f"n{index:02d}": "creq_top" for index in range((west + east) * rows)})
            for index in range(len(self.blocks({"creq_chan"}))):
                kinds[f"w{index}"] = "channel"
                kinds[f"e{index}"] = "channel"
        plan = {}
        for cluster, kind in kinds.items():
            flops = [] if kind == "channel" else clocks
            cells = [(f"flop_{clock}{count}", flop) for count, clock in enumerate(flops, 1)]
            cells += [(f"{gate.lower()}_{count}", gate) for count, gate in
                      enumerate(gates[self.level if kind == "channel" else kind], 1)]
            cells += [("tiehi", "TIEHIx1"), ("tielo", "TIELOx1")]
            plan[cluster] = {"kind": kind, "cells": cells}
        return plan

    def check_spares(self):
        prefix = self.settings["spare_prefix"]
        flavour = self.settings["spare_flavour"]
        high_inputs = set(tcl_list(self.settings["spare_high_inputs"]))
        row_height = self.number("row_height")
        plan = self.spare_plan()
        pins_of = defaultdict(dict)
        for net, connections in self.layout["nets"].items():
            for inst, pin in connections:
                pins_of[inst][pin] = net
        problems = []
        self.clusters = {}
        expected = set()
        in_use = set()
        left = defaultdict(list)
        for cluster, entry in plan.items():
            boxes, points = [], []
            rows = defaultdict(set)
            for suffix, base in entry["cells"]:
                name = f"{prefix}{cluster}_{suffix}"
                expected.add(name)
                component = self.components.get(name)
                if component is None:
                    problems.append(f"{name} is missing")
                    continue
                if component["master"] != f"{base}_{flavour}":
                    problems.append(f"{name} is {component['master']}, not {base}_{flavour}")
                if component["status"] != "FIXED":
                    problems.append(f"{name} is {component['status']}, not FIXED")
                box = self.box(name)
                boxes.append(box)
                points.append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2, base))
                rows["logic" if suffix[:4] not in ("flop", "tieh", "tiel") else "state"].add(round(box[1], 3))
                if base.startswith("TIE"):
                    continue
                # a spare that a change has wired in drives a net, or for a flop
                # takes its D from one; every other input stays on its tie
                master = self.masters[component["master"]]
                if suffix.startswith("flop_"):
                    used = pins_of[name].get("D") != f"{prefix}{cluster}_low"
                else:
                    used = any(pins_of[name].get(pin) for pin, shape in master["pins"].items()
                               if shape["direction"] == "OUTPUT")
                if used:
                    in_use.add(name)
                    for pin, shape in master["pins"].items():
                        if shape["direction"] == "INPUT" and shape["use"] == "SIGNAL" and not pins_of[name].get(pin):
                            problems.append(f"{name}/{pin} is used but unconnected")
                    continue
                left[cluster].append(base)
                if suffix.startswith("flop_"):
                    continue
                tie = "high" if base in high_inputs else "low"
                for pin, shape in master["pins"].items():
                    if shape["direction"] == "INPUT" and shape["use"] == "SIGNAL":
                        net = pins_of[name].get(pin)
                        if net != f"{prefix}{cluster}_{tie}":
                            problems.append(f"{name}/{pin} is on {net}, not {prefix}{cluster}_{tie}")
            if not boxes:
                continue
            # a field cluster takes two adjacent rows, flops and ties in one and
            # gates in the other; every other cluster takes one row
            used_rows = sorted(rows["state"] | rows["logic"])
            if entry["kind"] == "field":
                if (len(rows["state"]) != 1 or len(rows["logic"]) != 1 or len(used_rows) != 2
                        or abs(used_rows[1] - used_rows[0] - row_height) > 1e-3):
                    problems.append(f"cluster {cluster} does not stand in two adjacent rows, "
                                    f"flops and ties in one and gates in the other")
            elif len(used_rows) != 1:
                problems.append(f"cluster {cluster} stands in {len(used_rows)} rows, not one")
            x1, y1 = min(b[0] for b in boxes), min(b[1] for b in boxes)
            x2, y2 = max(b[2] for b in boxes), max(b[3] for b in boxes)
            self.clusters[cluster] = {
                "kind": entry["kind"], "corner": (x1, y1), "points": points,
                "centre": (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)),
                "extent": max(x2 - x1, y2 - y1)}
        extra = [name for name in self.components if self.is_spare(name) and name not in expected]
        problems += [f"{name} is not in the plan" for name in extra]
        spares = len(expected) - len([p for p in problems if p.endswith("is missing")])
        cells = len([n for n, c in self.components.items()
                     if self.masters[c["master"]]["class"] not in ("CORE SPACER", "CORE WELLTAP", "BLOCK")])
        if self.spare_map is not None:
            mapped = set()
            for line in open(self.spare_map):
                words = line.split("#")[0].split()
                if words and words[0].startswith(prefix):
                    mapped.add(words[0])
            problems += [f"{name} is in the spare map but not wired in" for name in sorted(mapped - in_use)]
            problems += [f"{name} is wired in but not in the spare map" for name in sorted(in_use - mapped)]
        by_kind = defaultdict(int)
        for cluster, entry in plan.items():
            by_kind[entry["kind"]] += len(entry["cells"])
        free = sum(len(kinds) for kinds in left.values())
        emptiest = sorted(left, key=lambda cluster: len(left[cluster]))[:3]
        self.report("spare cells", problems,
                    f"({len(plan)} clusters, {spares} spare cells of {cells} cells, {cells - spares} without them; "
                    f"by kind {', '.join(f'{kind} {count}' for kind, count in sorted(by_kind.items()))}; "
                    f"{len(in_use)} used, {free} logic cells and flip-flops free, "
                    f"fewest left in {', '.join(f'{c} ({len(left[c])})' for c in emptiest)})")

    def field_targets(self):
        """Centre of each field cluster on the grid, from the core's north-east corner."""
        columns, rows = (int(v) for v in tcl_list(self.settings["spare_field"]))
        pitch_x, pitch_y = (float(v) for v in tcl_list(self.settings["spare_field_pitch"]))
        core = self.core()
        x1 = core[2] - self.number("spare_field_anchor") - columns * pitch_x
        y1 = core[3] - rows * pitch_y
        targets = {f"f{row * columns + column:02d}": (x1 + (column + 0.5) * pitch_x, y1 + (row + 0.5) * pitch_y)
                   for row in range(rows) for column in range(columns)}
        return targets, [x1, y1, x1 + columns * pitch_x, core[3]], columns, rows

    @staticmethod
    def square_walk(points):
        """Shortest wire, by Manhattan legs, that visits the four clusters of a square."""
        return min(sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in zip(order, order[1:]))
                   for order in itertools.permutations(points))

    def check_spare_reach(self):
        clusters = self.clusters
        if not clusters:
            raise CheckError("no spare clusters to measure")
        gate_reach = self.number("spare_gate_reach")
        buffer_reach = self.number("spare_buffer_reach")
        problems, figures = [], []
        registers = [name for name, component in self.components.items()
                     if not self.is_spare(name) and component["master"].startswith(("SDF", "DFF"))]
        if not registers:
            raise CheckError("no registers to measure")

        def centre(name):
            box = self.box(name)
            return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2

        def nearest(point, names):
            return min(((point[0] - clusters[c]["centre"][0]) ** 2 + (point[1] - clusters[c]["centre"][1]) ** 2) ** 0.5
                       for c in names)

        # every register near a cluster
        reach = float(self.settings["spare_reach"][self.level])
        farthest, where = max((nearest(centre(name), clusters), name) for name in registers)
        if farthest > reach:
            problems.append(f"{where} lies {farthest:.1f} um from the nearest spare cluster, over {reach:.1f} um")
        figures.append(f"farthest register {farthest:.1f} um from a cluster ({where})")

        # squares of four clusters, for a decode's BUFx4 net; the rules hold in
        # the field, and the partition's squares, planned at the limit, are
        # only reported
        if self.level == "creq_chan":
            columns, rows = (int(v) for v in tcl_list(self.settings["spare_grid"][self.level]))
            names = [f"c{index:02d}" for index in range(columns * rows)]
            outside = 0.0
        else:
            targets, field, columns, rows = self.field_targets()
            names = sorted(targets)
            pitch_x, pitch_y = (float(v) for v in tcl_list(self.settings["spare_field_pitch"]))
            # a decode's buffer may stand a pitch outside its square
            outside = max(pitch_x, pitch_y)
            if any(name not in clusters for name in names):
                raise CheckError("the field has missing clusters")

            # field pitch: each cluster in its own cell of the grid
            for name, (x, y) in targets.items():
                cx, cy = clusters[name]["centre"]
                if abs(cx - x) > pitch_x / 2 or abs(cy - y) > pitch_y / 2:
                    problems.append(f"field cluster {name} at {cx:.1f} {cy:.1f} um is off its grid cell "
                                    f"at {x:.1f} {y:.1f} um")
            across = [clusters[f"f{r * columns + c + 1:02d}"]["corner"][0] - clusters[f"f{r * columns + c:02d}"]["corner"][0]
                      for r in range(rows) for c in range(columns - 1)]
            up = [clusters[f"f{(r + 1) * columns + c:02d}"]["corner"][1] - clusters[f"f{r * columns + c:02d}"]["corner"][1]
                  for r in range(rows - 1) for c in range(columns)]
            figures.append(f"field x {field[0]:.1f} to {field[2]:.1f} um, y {field[1]:.1f} to {field[3]:.1f} um, "
                           f"pitch {min(across):.2f} to {max(across):.2f} um across and "
                           f"{min(up):.2f} to {max(up):.2f} um up")

            # every one-unit cell reaches the farthest cell of each neighbour,
            # cell centre to cell centre
            worst, pair = 0.0, ""
            for r in range(rows):
                for c in range(columns):
                    here = f"f{r * columns + c:02d}"
                    neighbours = ([f"f{r * columns + c + 1:02d}"] if c + 1 < columns else []) + \
                                 ([f"f{(r + 1) * columns + c:02d}"] if r + 1 < rows else [])
                    for first, second in [(here, other) for other in neighbours] + [(other, here) for other in neighbours]:
                        span = max(abs(a[0] - b[0]) + abs(a[1] - b[1])
                                   for a in clusters[first]["points"] if ONE_UNIT.search(a[2])
                                   for b in clusters[second]["points"] if not b[2].startswith("TIE"))
                        if span > gate_reach:
                            problems.append(f"a one-unit cell of {first} is {span:.1f} um from the far end of "
                                            f"{second}, over {gate_reach:.1f} um")
                        if span > worst:
                            worst, pair = span, f"{first} to {second}"
            figures.append(f"one-unit cell to a neighbour's far end {worst:.2f} um at most ({pair})")

            # every register in the field near a field cluster
            field_reach = self.number("spare_field_reach")
            inside = [name for name in registers
                      if field[0] <= centre(name)[0] <= field[2] and field[1] <= centre(name)[1] <= field[3]]
            if inside:
                distance, name = max((nearest(centre(name), names), name) for name in inside)
                if distance > field_reach:
                    problems.append(f"{name} lies {distance:.1f} um from the nearest field cluster, "
                                    f"over {field_reach:.1f} um")
                figures.append(f"{len(inside)} registers in the field, farthest {distance:.1f} um from one of its "
                               f"clusters ({name})")
            else:
                problems.append("no register stands in the field")
        worst, square, over = 0.0, "", 0
        for r in range(rows - 1):
            for c in range(columns - 1):
                corners = [names[(r + dr) * columns + c + dc] for dr in (0, 1) for dc in (0, 1)]
                wire = (self.square_walk([clusters[name]["centre"] for name in corners])
                        + max(clusters[name]["extent"] for name in corners) + outside)
                if wire > buffer_reach:
                    over += 1
                    if self.level == "creq_top":
                        problems.append(f"a decode's buffer net over {'-'.join(corners)} is {wire:.1f} um, "
                                        f"over {buffer_reach:.1f} um")
                if wire > worst:
                    worst, square = wire, "-".join(corners)
        figures.append(f"buffer net across a square {worst:.1f} um at most ({square}), "
                       f"{over} of {(rows - 1) * (columns - 1)} squares over {buffer_reach:.1f} um")
        self.report("spare reach", problems, "(" + "; ".join(figures) + ")")

    def check_aspect(self):
        core = self.core()
        width, height = core[2] - core[0], core[3] - core[1]
        problems = []
        if self.level == "creq_chan":
            aspect = self.number("aspect")
            if abs(width / height - aspect) > 0.005 * aspect:
                problems.append(f"core {width:.3f} x {height:.3f} um is not {aspect:g} to 1")
        self.report("aspect", problems, f"(core {width:.3f} x {height:.3f} um, {width / height:.3f} to 1)")

    def check_channels(self):
        if self.level != "creq_top":
            return
        partitions = self.blocks({"creq_chan"})
        problems = []
        if [name for name in partitions] != [f"u_chan{index}" for index in range(4)]:
            problems.append(f"partitions are {partitions}, not u_chan0 to u_chan3")
        boxes = [self.box(name) for name in partitions]
        if len({self.components[name]["orient"] for name in partitions}) != 1:
            problems.append("partitions differ in orientation")
        if len({box[0] for box in boxes}) != 1:
            problems.append("partitions are not in one column")
        gaps = []
        for upper, lower in zip(boxes, boxes[1:]):
            gaps.append(upper[1] - lower[3])
        if any(gap <= 0 for gap in gaps) or sorted(boxes, key=lambda b: -b[1]) != boxes:
            problems.append("u_chan0 to u_chan3 do not run north to south")
        problems += [f"channel of {gap:.3f} um over {CHANNEL_LIMIT_UM} um" for gap in gaps if gap > CHANNEL_LIMIT_UM]
        core = self.core()
        west = boxes[0][0] - core[0]
        east = core[2] - boxes[0][2]
        if west < self.number("west_strip") or east < self.number("east_channel"):
            problems.append(f"west strip {west:.3f} um or east channel {east:.3f} um is narrower than planned")
        self.report("channels", problems, "(" + ", ".join(f"{gap:.3f}" for gap in gaps) +
                    f" um between partitions, west strip {west:.3f} um, east channel {east:.3f} um)")

    def pin_side(self, name):
        """The side of a memory that its signal pins face, after orientation."""
        master = self.masters[self.components[name]["master"]]
        xs = [x for pin in master["pins"].values() if pin["use"] == "SIGNAL" for r in pin["rects"] for x in (r[0], r[2])]
        side = "west" if sum(xs) / len(xs) < master["width"] / 2 else "east"
        if self.components[name]["orient"] in ("MY", "R180"):
            side = {"west": "east", "east": "west"}[side]
        return side

    def check_macros(self):
        core = self.core()
        halo = self.number("macro_halo")
        tolerance = 0.05
        cells = [(name, self.box(name)) for name in self.components
                 if self.kind(name).startswith("CORE")]
        problems, notes = [], []
        for name in self.blocks(self.memories):
            box = self.box(name)
            gaps = {"west": box[0] - core[0], "east": core[2] - box[2],
                    "south": box[1] - core[1], "north": core[3] - box[3]}
            flush = [edge for edge, gap in gaps.items() if abs(gap) <= tolerance]
            if not flush:
                problems.append(f"{name} is flush with no core edge")
            side = self.pin_side(name)
            if gaps[side] <= halo:
                problems.append(f"{name} ({self.components[name]['orient']}) has its pins against the {side} core edge")
            ring = [box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo]
            for cell, cell_box in cells:
                if cell_box[0] < ring[2] and ring[0] < cell_box[2] and cell_box[1] < ring[3] and ring[1] < cell_box[3]:
                    problems.append(f"{cell} lies within the halo of {name}")
                    break
            face = box[0] - halo if side == "west" else box[2] + halo
            room = [b for b in self.layout["blockages"]
                    if abs((b[2] if side == "west" else b[0]) - face) <= tolerance and b[1] <= box[1] + tolerance
                    and b[3] >= box[3] - tolerance]
            if not room:
                problems.append(f"{name} has no hold room in front of its {side} pins")
            notes.append(f"{name} {self.components[name]['orient']} flush {'/'.join(flush) or '-'} pins {side}")
        if self.level == "creq_top":
            for name in self.blocks({"creq_chan"}):
                if self.components[name]["orient"] != "R0":
                    problems.append(f"{name} is {self.components[name]['orient']}")
        self.report("macros", problems, "(" + "; ".join(notes) + ")")

    def edge_of(self, pin):
        x, y = pin["x"], pin["y"]
        distances = {"west": x - self.die[0], "east": self.die[2] - x, "south": y - self.die[1], "north": self.die[3] - y}
        return min(distances, key=distances.get)

    def check_pins(self):
        groups = {edge: tcl_list(patterns) for edge, patterns in
                  zip(*[iter(tcl_list(self.settings["port_edges"][self.level]))] * 2)}
        problems, counts = [], defaultdict(int)
        signal_pins = {name: pin for name, pin in self.layout["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
        for name, pin in signal_pins.items():
            port = name.replace("\\", "")
            expected = [edge for edge, patterns in groups.items() if any(fnmatch.fnmatchcase(port, p) for p in patterns)]
            if len(expected) != 1:
                problems.append(f"{port} is in {len(expected)} edge groups")
                continue
            if pin["x"] is None:
                problems.append(f"{port} is not placed")
                continue
            edge = self.edge_of(pin)
            counts[edge] += 1
            if edge != expected[0]:
                problems.append(f"{port} is on the {edge} edge, not the {expected[0]}")
            match = re.match(r"ch(\d)_(smp|sym)_", port)
            if match and self.level == "creq_top":
                box = self.box(f"u_chan{match.group(1)}")
                if not box[1] <= pin["y"] <= box[3]:
                    problems.append(f"{port} at y {pin['y']:.3f} is not beside u_chan{match.group(1)}")
        if self.level == "creq_chan" and "clk" in signal_pins:
            centre = (self.die[0] + self.die[2]) / 2
            if abs(signal_pins["clk"]["x"] - centre) > 1.0:
                problems.append(f"clk at x {signal_pins['clk']['x']:.3f} is not at the centre of the north edge")
        self.report("pin sides", problems, "(" + ", ".join(f"{edge} {counts[edge]}" for edge in
                                                          ("west", "east", "north", "south")) + ")")

    def check_layers(self):
        routing = self.limits.get("routing", {})
        top = self.settings["top_routing_layer"][self.level]
        supply = self.settings["top_supply_layer"][self.level]
        problems = []
        if top != routing.get("top_layer"):
            problems.append(f"flow routes up to {top}, the specification's limit is {routing.get('top_layer')}")
        if supply != routing.get("top_supply_layer"):
            problems.append(f"flow puts supply pins on {supply}, the specification's is {routing.get('top_supply_layer')}")
        order = lambda layer: int(layer[1:])
        for name, pin in self.layout["pins"].items():
            if pin["use"] in ("POWER", "GROUND"):
                if set(pin["layers"]) != {supply}:
                    problems.append(f"supply pin {name} on {sorted(set(pin['layers']))}, not {supply}")
            elif any(order(layer) > order(top) for layer in pin["layers"]):
                problems.append(f"pin {name} on {pin['layers']} above {top}")
        supplies = [name for name, pin in self.layout["pins"].items() if pin["use"] in ("POWER", "GROUND")]
        if len(supplies) < 2:
            problems.append("the layout has no supply pins")
        self.report("routing layers", problems, f"(signals to {top}, supply pins on {supply})")

    def check_taps(self):
        reach = self.number("tap_reach")
        taps = defaultdict(list)
        for name, component in self.components.items():
            if self.kind(name) == "CORE WELLTAP":
                taps[round(component["y"], 3)].append(component["x"] + self.masters[component["master"]]["width"] / 2)
        problems = []
        for row in self.layout["rows"]:
            start, end = row["x"], row["x"] + row["length"]
            inside = sorted(x for x in taps[round(row["y"], 3)] if start <= x <= end)
            if not inside:
                problems.append(f"row segment at y {row['y']:.3f} from x {start:.3f} to {end:.3f} has no tap")
                continue
            widest = max([inside[0] - start, end - inside[-1]] + [(b - a) / 2 for a, b in zip(inside, inside[1:])])
            if widest > reach:
                problems.append(f"row segment at y {row['y']:.3f} from x {start:.3f} has a cell {widest:.1f} um from a tap")
        self.report("taps", problems, f"({len(self.layout['rows'])} row segments, "
                                      f"{sum(len(v) for v in taps.values())} taps)")

    def connectivity(self):
        pins_of_net = self.layout["nets"]
        net_of = {}
        for net, members in pins_of_net.items():
            for inst, pin in members:
                net_of[(inst, pin)] = net
        return pins_of_net, net_of

    def direction(self, inst, pin):
        if inst == "PIN":
            return "PORT"
        return self.masters[self.components[inst]["master"]]["pins"][pin]["direction"]

    def clock_root(self, inst, pins_of_net, net_of):
        """The port that clocks a flop, through buffers, inverters and clock gates."""
        net = net_of.get((inst, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            drivers = [(i, p) for i, p in pins_of_net[net] if i == "PIN" or self.direction(i, p) == "OUTPUT"]
            ports = [p for i, p in drivers if i == "PIN"]
            if ports:
                return ports[0].replace("\\", "")
            if len(drivers) != 1:
                return None
            driver = drivers[0][0]
            pins = self.masters[self.components[driver]["master"]]["pins"]
            source = "CLK" if "CLK" in pins else "A"
            net = net_of.get((driver, source))
        return None

    def data_domains(self, inst, pins_of_net, net_of, domains):
        """Clocks of the flops in the fan-in of a flop's D input."""
        found, seen, pending = set(), set(), [net_of.get((inst, "D"))]
        while pending:
            net = pending.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for driver, pin in pins_of_net[net]:
                if driver == "PIN" or self.direction(driver, pin) != "OUTPUT":
                    continue
                if driver in domains:
                    found.add(domains[driver])
                    continue
                if self.kind(driver) != "CORE":
                    continue
                for input_pin, info in self.masters[self.components[driver]["master"]]["pins"].items():
                    if info["direction"] == "INPUT" and info["use"] == "SIGNAL":
                        pending.append(net_of.get((driver, input_pin)))
        return found

    def scan_loads(self, net, pins_of_net, net_of, port, depth=0):
        """Scan inputs and the chain's port that a net reaches, also through buffers and inverters."""
        found = []
        for inst, pin in pins_of_net.get(net, []):
            if inst == "PIN":
                if pin.replace("\\", "") == f"scan_out[{port}]":
                    found.append(("PORT", None))
                continue
            if self.direction(inst, pin) != "INPUT":
                continue
            master = self.components[inst]["master"]
            if pin == "SI":
                found.append((inst, net_of.get((inst, "QN"))))
            elif master == "creq_chan" and pin.startswith("scan_in"):
                found.append((inst, net_of.get((inst, pin.replace("scan_in", "scan_out")))))
            elif re.match(r"(BUF|HB|INV)", master) and depth < 16:
                found += self.scan_loads(net_of.get((inst, "Y")), pins_of_net, net_of, port, depth + 1)
        return found

    def check_scan(self):
        pins_of_net, net_of = self.connectivity()
        flops = sorted(name for name, c in self.components.items() if c["master"].startswith("SDF"))
        unswapped = sorted(name for name, c in self.components.items() if c["master"].startswith("DFFHQN"))
        domains = {flop: self.clock_root(flop, pins_of_net, net_of) for flop in flops}
        port_net = {pin.replace("\\", ""): net for net, members in pins_of_net.items()
                    for inst, pin in members if inst == "PIN"}
        own = int(self.settings["scan_chains"][self.level])
        first = int(self.settings["scan_first_port"][self.level])
        passing = PARTITION_CHAINS if self.level == "creq_top" else 0
        problems = [f"{name} was not swapped for a scan flop" for name in unswapped]
        on_chain = {}
        lengths = []
        for port in range(passing + own):
            net = port_net.get(f"scan_in[{port}]")
            chain = []
            while True:
                steps = self.scan_loads(net, pins_of_net, net_of, port)
                if len(steps) != 1:
                    problems.append(f"chain {port} {'forks' if steps else 'breaks'} after {len(chain)} flops")
                    break
                inst, net = steps[0]
                if inst == "PORT":
                    break
                if inst in chain:
                    problems.append(f"chain {port} loops at {inst}")
                    break
                chain.append(inst)
            scan_flops = [inst for inst in chain if inst in domains]
            for inst in scan_flops:
                if inst in on_chain:
                    problems.append(f"{inst} is on chains {on_chain[inst]} and {port}")
                on_chain[inst] = port
            if port < passing:
                partition = f"u_chan{port // 4}"
                if chain != [partition]:
                    problems.append(f"chain {port} does not pass through {partition} alone")
                continue
            lengths.append(len(scan_flops))
            clocks = {domains[inst] for inst in scan_flops}
            if len(clocks) > 1:
                problems.append(f"chain {port} mixes clocks {sorted(map(str, clocks))}")
            if scan_flops:
                last = scan_flops[-1]
                crossing = self.data_domains(last, pins_of_net, net_of, domains) - {domains[last]}
                if crossing:
                    problems.append(f"chain {port} ends on {last}, which takes data from {sorted(crossing)}")
        if self.level == "creq_top":
            for port, clock in ((first, "clk"), (first + 1, "hclk")):
                members = [inst for inst, chain in on_chain.items() if chain == port]
                if members and domains[members[0]] != clock:
                    problems.append(f"chain {port} is on {domains[members[0]]}, not {clock}")
        loose = [flop for flop in flops if flop not in on_chain]
        problems += [f"{flop} is on no chain" for flop in loose]
        self.report("scan chains", problems, f"({passing + own} chains, {len(flops)} scan flops, "
                                             f"own chains of {', '.join(map(str, lengths))})")

    def run(self):
        self.check_placed()
        self.check_utilization()
        self.check_spares()
        self.check_spare_reach()
        self.check_aspect()
        self.check_channels()
        self.check_macros()
        self.check_pins()
        self.check_layers()
        self.check_taps()
        self.check_scan()
        print(f"check_floorplan {self.level}: {'FAIL' if self.failures else 'PASS'}")
        return 1 if self.failures else 0


def main():
    parser = argparse.ArgumentParser(description="floorplan and scan check of a placed layout")
    parser.add_argument("--level", required=True, choices=["creq_chan", "creq_top"])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--stage", default="place", choices=["place", "route"])
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--limits", help="default signoff/LEVEL.limits.toml")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a hardened partition")
    parser.add_argument("--spare-map", help="the spares that a metal-only change wires in, which must be exactly those in use")
    args = parser.parse_args()
    args.limits = args.limits or f"signoff/{args.level}.limits.toml"
    try:
        for path in [args.def_file, args.settings, args.limits] + args.lef:
            if not os.path.exists(path):
                raise CheckError(f"{path} is missing")
        return Checker(args).run()
    except (CheckError, OSError, KeyError, ValueError, ZeroDivisionError) as error:
        print(f"check_floorplan {args.level}: FAIL, the check could not run: {error!r}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
