import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--allow-empty", default="")
    args = parser.parse_args()

    # The technology's LEF/DEF settings give the layer map. LEF paths are made absolute, since
    # the reader takes relative ones from the DEF's folder.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    # Cells come empty from their LEF and take their drawn shapes from the GDS.
    config.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(args.def_file, options)
    if not layout.has_cell(args.top):
        sys.exit(f"gds.py: {args.def_file} has no cell {args.top}")

    # A cell that is drawn already keeps its first drawing: a block's GDS repeats the kit's cells that
    # it uses, and a second copy would be added to the first. The empty cells from the LEF are filled.
    drawings = db.LoadLayoutOptions()
    drawings.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    for path in args.gds:
        layout.read(path, drawings)

    # Only the top and what it uses go out; a cell that stays empty has no drawing.
    merged = db.Layout()
    merged.dbu = layout.dbu
    top = merged.create_cell(args.top)
    top.copy_tree(layout.cell(args.top))

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = []
    for cell in merged.each_cell():
        if cell.cell_index() == top.cell_index() or not cell.is_empty():
            continue
        if cell.child_instances() > 0:
            continue
        if allowed and allowed.fullmatch(cell.name):
            continue
        empty.append(cell.name)
    if empty:
        sys.exit(f"gds.py: {len(empty)} cells have no drawing, such as {', '.join(sorted(empty)[:5])}")

    # No timestamps, so that the same layout gives the same file: sign-off matches a level's GDS by content.
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    merged.write(args.out, options)
    print(f"gds.py: wrote {args.out} with {merged.cells()} cells")


if __name__ == "__main__":
    main()
