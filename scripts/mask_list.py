#!/usr/bin/env python3
import argparse
import multiprocessing
import os
import pathlib
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as kdb

NAME = "mask-list"
THREADS = 4


class CheckError(Exception):
    pass


# layer names from the kit
def find_layer_properties(kit):
    folder = pathlib.Path(kit)
    if not folder.is_dir():
        raise CheckError(f"no kit folder {kit}")
    for technology in sorted(folder.rglob("*.lyt")):
        listed = ElementTree.parse(technology).findtext("layer-properties_file")
        if listed and (technology.parent / listed).is_file():
            return technology.parent / listed
    found = sorted(folder.rglob("*.lyp"))
    if not found:
        raise CheckError(f"no .lyt or .lyp file under {kit}")
    return found[0]


def read_layer_names(path):
    names = {}
    for entry in ElementTree.parse(path).iter("properties"):
        numbers = re.search(r"(\d+)/(\d+)", entry.findtext("source") or "")
        if not numbers:
            continue
        name = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "")
        name = " ".join(name.split())
        if name:
            names[(int(numbers[1]), int(numbers[2]))] = name
    if not names:
        raise CheckError(f"no layer with a name in {path}")
    return names


def layer_names(args):
    path = args.layer_properties
    try:
        if not path:
            if not args.kit:
                raise CheckError("no kit folder, FLOW_HOME is not set")
            path = find_layer_properties(args.kit)
        return read_layer_names(path), f"layer names from {path}"
    except CheckError as error:
        return {}, f"layer names unknown, numbers only ({error})"
    except (OSError, ElementTree.ParseError) as error:
        return {}, f"layer names unknown, numbers only ({path}: {error})"


# the allowed set: numbers (19, 19/0), names from the kit (M1 for every M1
# datatype, M1.pin for one), or all
def name_matches(token, name):
    words = name.lower().split()
    return token in (words[0], ".".join(words), "_".join(words))


def allowed_rule(tokens, names):
    if tokens == ["all"]:
        return lambda layer: True
    numbers, named = [], set()
    for token in tokens:
        match = re.fullmatch(r"(\d+)(?:/(\d+))?", token)
        if match:
            numbers.append((int(match[1]), None if match[2] is None else int(match[2])))
            continue
        if not names:
            raise CheckError(f"allowed layer {token} is a name, and the kit's layer names could not be read")
        hits = {layer for layer, name in names.items() if name_matches(token.lower(), name)}
        if not hits:
            raise CheckError(f"allowed layer {token} is not in the kit's layer names")
        named |= hits

    def allowed(layer):
        return layer in named or any(layer[0] == number and datatype in (None, layer[1])
                                     for number, datatype in numbers)
    return allowed


# reading
def load(path, role):
    file = pathlib.Path(path)
    if not file.is_file():
        raise CheckError(f"{role} GDS {path} does not exist")
    if file.stat().st_size == 0:
        raise CheckError(f"{role} GDS {path} is empty")
    layout = kdb.Layout()
    try:
        layout.read(str(file))
    except Exception as error:
        raise CheckError(f"{role} GDS {path} cannot be read: {error}")
    return layout


def top_cell(layout, path, role, wanted):
    tops = [cell.name for cell in layout.top_cells()]
    if not tops:
        raise CheckError(f"{role} GDS {path} has no top cell")
    if wanted and wanted not in tops:
        raise CheckError(f"{role} GDS {path} has no top cell {wanted}, only {', '.join(tops[:4])}")
    if not wanted and len(tops) > 1:
        raise CheckError(f"{role} GDS {path} has {len(tops)} top cells ({', '.join(tops[:4])}), give --top")
    cell = layout.cell(wanted or tops[0])
    if cell.bbox().empty():
        raise CheckError(f"{role} GDS {path}: top cell {cell.name} holds no shapes")
    return cell


def layers_of(layout):
    return {(info.layer, info.datatype): index
            for index, info in ((index, layout.get_info(index)) for index in layout.layer_indexes())}


# comparison
def polygons(layout, top, index, store, scale):
    if index is None:
        return kdb.Region()
    return kdb.Region(layout.begin_shapes(top, index), store, scale)


def labels(layout, top, index, store, scale):
    if index is None or not any(next(layout.cell(cell).shapes(index).each(kdb.Shapes.STexts), None)
                                for cell in [top.cell_index(), *top.called_cells()]):
        return None
    return kdb.Texts(layout.begin_shapes(top, index), store, scale).polygons(1, "text")


def label_misses(base, changed):
    # labels are compared as tiny boxes carrying their string, so that a renamed label differs too
    if base is None and changed is None:
        return 0
    if base is None or changed is None:
        return (base or changed).count()
    same = kdb.PropertyConstraint.SamePropertiesConstraint
    return base.not_(changed, same).count() + changed.not_(base, same).count()


# each worker process inherits both layouts from the parent and compares whole layers
# a worker keeps its own shape store for all its layers, because the store builds each layout's hierarchy once
JOB = {}


def compare_layer(layer):
    if "store" not in JOB:
        JOB["store"] = kdb.DeepShapeStore()
        JOB["store"].threads = 1
    store = JOB["store"]
    shapes, texts = [], []
    for layout, top, layers, scale in JOB["sides"]:
        index = layers.get(layer)
        shapes.append(polygons(layout, top, index, store, scale))
        texts.append(labels(layout, top, index, store, scale))
    difference = shapes[0] ^ shapes[1]
    misses = label_misses(*texts)
    return layer, difference.area() * JOB["area_unit"], misses, not difference.is_empty() or misses > 0


def compare(base, changed, base_top, changed_top):
    JOB["sides"] = [(base, base_top, layers_of(base), kdb.ICplxTrans()),
                    (changed, changed_top, layers_of(changed), kdb.ICplxTrans(changed.dbu / base.dbu))]
    JOB["area_unit"] = base.dbu * base.dbu
    layers = sorted(set(JOB["sides"][0][2]) | set(JOB["sides"][1][2]))
    with multiprocessing.get_context("fork").Pool(THREADS) as pool:
        return pool.map(compare_layer, layers, chunksize=1)


# report
def table(rows, names, allowed):
    lines = [f"{'layer':>5} {'datatype':>8}  {'name':<18} {'result':<8} {'xor_um2':>16} {'labels':>8}"]
    for (number, datatype), area, misses, differs in rows:
        result = "differs" if differs else "same"
        note = "  allowed" if differs and allowed((number, datatype)) else ""
        lines.append(f"{number:>5} {datatype:>8}  {names.get((number, datatype), '-'):<18} {result:<8} "
                     f"{area:>16.8f} {misses:>8}{note}")
    return lines


def run(args):
    started = time.monotonic()
    names, source = layer_names(args)
    tokens = [token for entry in args.allowed for token in re.split(r"[\s,]+", entry) if token]
    allowed = allowed_rule(tokens, names)

    base = load(args.base, "base")
    changed = load(args.new, "changed")
    base_top = top_cell(base, args.base, "base", args.top)
    changed_top = top_cell(changed, args.new, "changed", args.top)
    if changed_top.name != base_top.name:
        raise CheckError(f"top cells differ: {base_top.name} in the base, {changed_top.name} in the changed GDS")

    rows = compare(base, changed, base_top, changed_top)
    seconds = time.monotonic() - started

    def label(layer):
        return f"{layer[0]}/{layer[1]}" + (f" ({names[layer]})" if layer in names else "")

    differing = [layer for layer, _, _, differs in rows if differs]
    outside = [layer for layer in differing if not allowed(layer)]
    lines = [f"masks of {base_top.name}", f"base     {args.base}", f"changed  {args.new}", source,
             "allowed to differ: " + (" ".join(tokens) or "none")]
    if changed.dbu != base.dbu:
        lines.append(f"database units differ ({base.dbu} and {changed.dbu} um), "
                     "the changed GDS is scaled to the base's")
    lines.append("")
    lines += table(rows, names, allowed)
    lines += ["", f"{len(rows)} layers compared in {seconds:.0f} s, {len(differing)} differ: "
              + (", ".join(map(label, differing)) or "none")]
    base_layers = [layer for layer in differing if not re.match(r"(m|v)\d", names.get(layer, "").lower())]
    lines.append(f"base layers (below the metal and via layers) that differ: "
                 + (", ".join(map(label, base_layers)) or "none"))
    if outside:
        count = "1 layer" if len(outside) == 1 else f"{len(outside)} layers"
        verb = "differs" if len(outside) == 1 else "differ"
        lines.append(f"CHECK {NAME}: FAIL {count} outside the allowed set {verb}: " + ", ".join(map(label, outside)))
    else:
        lines.append(f"CHECK {NAME}: PASS {len(rows)} layers, {len(differing)} differ, all allowed")
    return lines, bool(outside)


# a copy with one shape of one standard cell moved
def break_layout(args):
    match = re.fullmatch(r"(\d+)/(\d+)", args.layer)
    if not match:
        raise CheckError(f"layer {args.layer} is not NUMBER/DATATYPE")
    layout = load(args.gds, "base")
    top = top_cell(layout, args.gds, "base", args.top)
    index = layout.find_layer(int(match[1]), int(match[2]))
    if index is None:
        raise CheckError(f"{args.gds} has no layer {args.layer}")

    leaves = [layout.cell(child) for child in top.called_cells()]
    leaves = sorted((cell for cell in leaves if cell.child_cells() == 0 and not cell.shapes(index).is_empty()),
                    key=lambda cell: cell.name)
    if args.cell:
        leaves = [cell for cell in leaves if cell.name == args.cell]
    if not leaves:
        raise CheckError(f"no placed leaf cell{' ' + args.cell if args.cell else ''} with shapes on {args.layer}")
    cell = leaves[0]

    shape = next(iter(cell.shapes(index).each(kdb.Shapes.SPolygons | kdb.Shapes.SBoxes | kdb.Shapes.SPaths)))
    before = shape.dbbox()
    shape.transform(kdb.DTrans(args.shift, 0))
    pathlib.Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    layout.write(args.out)
    print(f"moved the {args.layer} shape at {before} of {cell.name} by {args.shift} um in x, wrote {args.out}")


def main():
    parser = argparse.ArgumentParser(description="List the GDS layers that differ between two releases of a top.")
    commands = parser.add_subparsers(dest="command", required=True)
    check = commands.add_parser("compare")
    check.add_argument("--base", required=True)
    check.add_argument("--new", required=True)
    check.add_argument("--top", help="top cell name, needed when a GDS has more than one top cell")
    check.add_argument("--allowed", action="append", default=[],
                       help="layers that may differ: names from the kit (M1, M1.pin) or numbers (19, 19/0)")
    kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7") if os.environ.get("FLOW_HOME") else None
    check.add_argument("--kit", default=kit, help="the kit's platform folder, searched for its layer properties")
    check.add_argument("--layer-properties", help="a .lyp file, found under --kit when not given")
    check.add_argument("--out")
    broken = commands.add_parser("break")
    broken.add_argument("--gds", required=True)
    broken.add_argument("--top")
    broken.add_argument("--layer", default="7/0")
    broken.add_argument("--cell", help="leaf cell to change, the first placed one by name when not given")
    broken.add_argument("--shift", type=float, default=0.01, help="um")
    broken.add_argument("--out", required=True)
    args = parser.parse_args()

    if args.command == "break":
        try:
            break_layout(args)
        except (CheckError, RuntimeError, OSError) as error:
            sys.exit(f"mask_list: {error}")
        return

    out = pathlib.Path(args.out) if args.out else None
    if out:
        out.parent.mkdir(parents=True, exist_ok=True)
        out.unlink(missing_ok=True)
    try:
        lines, failed = run(args)
    except Exception as error:
        reason = str(error) if isinstance(error, CheckError) else f"{type(error).__name__}: {error}"
        lines, failed = [f"CHECK {NAME}: FAIL {reason}"], True
    print("\n".join(lines))
    if out:
        out.write_text("\n".join(lines) + "\n")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
