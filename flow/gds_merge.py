import argparse
import os
import re
import sys
import tempfile

import klayout.db as kdb


def lef_macros(paths):
    names = set()
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    names.add(words[1])
    return names


def merge_block(layout, path, shared):
    """Put a hardened block's own layout in place of its abstract."""
    block = kdb.Layout()
    block.read(path)
    tops = block.top_cells()
    if len(tops) != 1:
        sys.exit(f"gds_merge: {path} has {len(tops)} top cells, not one")
    name = tops[0].name
    target = layout.cell(name)
    if target is None:
        sys.exit(f"gds_merge: the DEF places no {name}, the top cell of {path}")
    if not target.is_empty():
        sys.exit(f"gds_merge: {name} has a layout already, so {path} cannot replace it")

    # kit cells and memories come from the top's own copies, and the block's
    # other cells (its vias) take its name as a prefix, since vias of the same
    # name in two DEFs need not have the same shapes
    for cell in block.each_cell():
        if cell.cell_index() == tops[0].cell_index():
            continue
        if cell.name in shared:
            cell.clear()
        else:
            cell.name = f"{name}_{cell.name}"
    handle, copy = tempfile.mkstemp(suffix=".gds")
    os.close(handle)
    try:
        block.write(copy)
        layout.read(copy)
    finally:
        os.remove(copy)
    print(f"gds_merge: {name} from {path}")


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS, with each cell's own layout.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file, for its layer map")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--block", action="append", default=[], help="GDS of a hardened block placed in the DEF")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may have no layout")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # the technology's own LEF paths count from the DEF's folder, so they are replaced
    technology = kdb.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    layout = kdb.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds_merge: no cell {args.top} in {args.def_file}")

    # abstracts out, drawn cells in
    masters = lef_macros(args.lef[1:])
    for cell in layout.each_cell():
        if cell.name in masters:
            cell.clear()
    for path in args.gds:
        layout.read(path)
    for path in args.block:
        merge_block(layout, path, masters)

    merged = kdb.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(args.top).copy_tree(top)

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    errors = 0
    for cell in merged.each_cell():
        if cell.name == args.top:
            continue
        if cell.is_empty():
            if allowed and allowed.fullmatch(cell.name):
                print(f"gds_merge: {cell.name} has no layout and stays a black box")
            else:
                print(f"gds_merge: {cell.name} has no layout")
                errors += 1
        if cell.parent_cells() == 0:
            print(f"gds_merge: {cell.name} is placed nowhere")
            errors += 1
    if errors:
        sys.exit(f"gds_merge: {errors} faults, no GDS written")

    # no time stamps, so that a rebuild gives the same file, which sign-off
    # checks against the partition's own run
    options = kdb.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    merged.write(args.output, options)
    print(f"gds_merge: wrote {args.output}, {merged.cells()} cells")


if __name__ == "__main__":
    main()
