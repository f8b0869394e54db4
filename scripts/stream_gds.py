"""Streams a routed DEF to GDS with the layouts of its cells merged in."""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology (.lyt) with the layer map")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", action="append", default=[], help="GDS of the cells")
    parser.add_argument("--allow-empty", default="", help="cells that may have no layout (regular expression)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The technology's LEF paths count from the DEF's folder, and a DEF read
    # from elsewhere loses its vias with only a warning, so every LEF is
    # given by its full path.
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    print(f"read {args.def_file}: top cell {top.name}, {layout.cells()} cells")

    # The cells take their shapes from the GDS alone, not from the LEF.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for path in args.gds:
        layout.read(path)
        print(f"read {path}")

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    used = set(top.called_cells())
    empty = [layout.cell(index).name for index in used if layout.cell(index).is_empty()]
    missing = [name for name in empty if not (allowed and allowed.fullmatch(name))]
    for name in sorted(empty):
        print(f"{'allowed' if name not in missing else 'missing'} empty cell {name}")
    if missing:
        print(f"error: {len(missing)} cells have no layout", file=sys.stderr)
        return 1

    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(top.name).copy_tree(top)
    # No time stamps, so that the same layout always gives the same file.
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    result.write(args.out, save)
    print(f"wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
