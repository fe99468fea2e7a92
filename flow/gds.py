"""Stream the final DEF to GDS with the kit's cell layouts."""

import argparse
import re
import sys

import klayout.db as db


def lef_macros(paths):
    names = set()
    for path in paths:
        with open(path) as lef:
            names.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.MULTILINE))
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="the platform's KLayout technology (.lyt)")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True, help="cell layouts")
    parser.add_argument("--black-box", action="append", default=[], help="a macro that ships no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    # The technology names its LEF relative to the DEF, so every path is given here in full
    lefdef.lef_files = args.lef
    lefdef.read_lef_with_def = False
    lefdef.produce_placement_blockages = False
    lefdef.produce_regions = False

    libraries = []
    drawn = set()
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        libraries.append(library)
        drawn.update(cell.name for cell in library.each_cell())
    lefdef.macro_layouts = libraries
    options.lefdef_config = lefdef

    layout = db.Layout()
    layout.dbu = technology.dbu
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"the DEF has no cell {args.top}")

    # Every placed master is drawn by the kit, or is a black box that is left empty
    masters = lef_macros(args.lef)
    used = set()
    for index in top.each_child_cell():
        name = layout.cell(index).name
        if re.sub(r"\$\d+$", "", name) in masters:
            used.add(re.sub(r"\$\d+$", "", name))
    undrawn = sorted(used - drawn - set(args.black_box))
    if undrawn:
        sys.exit(f"no layout for {len(undrawn)} masters: {' '.join(undrawn[:10])}")
    unused = sorted(set(args.black_box) - used)
    if unused:
        sys.exit(f"black boxes not placed in the DEF: {' '.join(unused)}")

    # The black boxes keep only their name, so no LEF pin shape is taken for their layout
    for name in args.black_box:
        cell = layout.cell(name)
        cell.clear()

    layout.write(args.out)
    print(f"wrote {args.out}: {len(used)} masters, {len(args.black_box)} black boxes, dbu {layout.dbu}")


if __name__ == "__main__":
    main()
