"""Stream a routed block to GDS with the cell layouts of the kit merged in."""

import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True, help="cell layouts")
    parser.add_argument("--allow-empty", action="append", default=[], help="cells that may have no layout")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # DEF THROUGH THE LAYER MAP
    # The technology names its LEF files relative to its own folder, which
    # would drop every via without more than a warning, so the reader gets
    # absolute paths instead. Cells come in as empty placeholders by name.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = [os.path.abspath(path) for path in args.lef]
    lefdef.macro_resolution_mode = 1
    lefdef.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"{args.def_file} holds no cell {args.top}")

    # CELL LAYOUTS
    # Reading the kit's GDS into the same layout fills each placeholder of
    # the same name. A cell that no file draws may only be one of the allowed
    # macros, and keeps no shape at all, not even the pins of its LEF. A
    # partition's file holds the kit's cells again, which only adds copies of
    # the same shapes.
    masters = set()
    for path in args.lef:
        with open(path) as lef:
            masters |= set(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.MULTILINE))
    wanted = {cell.name for cell in layout.each_cell()} & masters
    drawn = set()
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        drawn |= {cell.name for cell in library.each_cell()}
    allowed = [re.compile(pattern) for pattern in args.allow_empty]
    empty = sorted(name for name in wanted - drawn if any(pattern.fullmatch(name) for pattern in allowed))
    missing = sorted(wanted - drawn - set(empty))
    if missing:
        sys.exit(f"no layout for {len(missing)} cells: {', '.join(missing)}")
    for name in empty:
        layout.cell(name).clear_shapes()
        print(f"no layout for {name}, left empty")
    for path in args.gds:
        layout.read(path)
    for cell in list(layout.each_cell()):
        if cell.is_top() and cell.cell_index() != top.cell_index():
            cell.prune_cell()
    if len(layout.top_cells()) != 1:
        sys.exit("more than one top cell: " + ", ".join(cell.name for cell in layout.top_cells()))

    # The writer stamps the current time into the file unless told not to,
    # and then no two builds of one database have the same sums.
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    print(f"wrote {args.out}: {len(wanted)} cells under {args.top}")


if __name__ == "__main__":
    main()
