"""GDS of a routed level: its DEF, with the kit's cell layouts and any hardened block's GDS."""

import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--tech", required=True, help="the kit's KLayout technology file")
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True, help="cell layouts")
    parser.add_argument("--blocks", nargs="*", default=[], help="GDS of hardened blocks")
    parser.add_argument("--black-boxes", nargs="*", default=[],
                        help="macros that have no layout and stay empty cells")
    args = parser.parse_args()

    # layer map and DEF options of the kit, with our own LEF list
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in args.lefs]
    config.read_lef_with_def = False
    libraries = []
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        libraries.append(library)
    config.macro_layouts = libraries

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # A block's layout replaces its LEF view, cell for cell by name.
    if args.blocks:
        block_options = db.LoadLayoutOptions()
        block_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
        for path in args.blocks:
            layout.read(path, block_options)

    # The kit's memory has no layout. Its cell stays empty, as a black box that the chip's
    # memory replaces; its LEF view is not drawn, since the kit's abstract puts each signal pin
    # 24 nm from the memory's own supply rails on M4 (rule M4.S.2 wants 40 nm).

    # Every other cell under the top must now have a layout.
    empty = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty() and cell.name not in args.black_boxes:
            empty.append(cell.name)
    if empty:
        sys.exit("cells without a layout: " + ", ".join(sorted(empty)[:20]))

    for index in list(layout.each_top_cell()):
        if index != top.cell_index():
            layout.delete_cell_rec(index)
    # No date records, so that the same layout always streams to the same file, which the
    # sign-off's check of the levels compares.
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.out, options)
    print(f"wrote {args.out}: {top.name}, {len(list(top.each_child_cell()))} cell masters")


if __name__ == "__main__":
    main()
