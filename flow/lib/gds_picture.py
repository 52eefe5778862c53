import argparse
import re
import sys
import time

import klayout.db as db
import klayout.lay as lay

# LAYER STYLES
# Drawn in this order, the last on top: source, fill, frame, dither pattern, frame width. Pattern 0 is
# solid, 1 hollow, 2 and 3 dotted at one half and one eighth, so they blend with the layers below.
STYLES = [
    ("CELLS", 0x334057, 0x334057, 0, 0),
    ("19/0", 0x5a6a84, 0x5a6a84, 3, 0),  # M1
    ("20/0", 0x607290, 0x607290, 3, 0),  # M2
    ("30/0", 0x6a7c9a, 0x6a7c9a, 3, 0),  # M3
    ("POWER", 0x303030, 0x303030, 3, 0),
    ("40/0", 0x40c860, 0x40c860, 3, 0),  # M4
    ("50/0", 0xf0c020, 0xf0c020, 2, 0),  # M5
    ("60/0", 0x40a8ff, 0x40a8ff, 2, 0),  # M6
    ("70/0", 0xff60c0, 0xff60c0, 2, 0),  # M7
    ("SRAM", 0x6a1c1c, 0xff5040, 0, 2),
    ("BLOCK", 0x124848, 0x40f0e0, 0, 2),
    ("235/0", 0xffffff, 0xffffff, 1, 2),  # die and slice outlines
    ("REGION", 0x00ff80, 0x00ff80, 1, 3),  # placement regions
]
GRID_LAYERS = [(50, 0), (60, 0), (70, 0), (80, 0), (90, 0)]
GRID_WIDTH = 0.06  # um, wider than every signal wire of the kit


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[name] = (float(words[1]), float(words[3]))
                    name = None
    return sizes


def def_regions(path):
    """Placement regions of a DEF, in microns."""
    regions = []
    scale = 1000.0
    inside = False
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                scale = float(words[3])
            elif words[:1] == ["REGIONS"]:
                inside = True
            elif inside and words[:2] == ["END", "REGIONS"]:
                break
            elif inside and words[:1] == ["-"]:
                numbers = [float(word) / scale for word in re.findall(r"-?\d+", " ".join(words[2:]))]
                if len(numbers) < 4:
                    sys.exit(f"gds_picture.py: region {words[1]} in {path} has no box")
                regions.append(db.DBox(*numbers[:4]))
    if not regions:
        sys.exit(f"gds_picture.py: {path} has no REGIONS")
    return regions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--physical", default="(FILLER|DECAP|TAPCELL).*")
    parser.add_argument("--regions", help="a DEF whose placement regions are outlined")
    args = parser.parse_args()

    start = time.time()
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()

    # The SRAMs and the PLL have no drawing in the GDS, so each empty macro gets its LEF outline on a
    # layer of its own. Every logic cell gets its outline too, and the fill, decap and tap cells are
    # hidden, so that the shade shows where the logic is placed.
    sizes = macro_sizes(args.lef)
    boundary = layout.find_layer(100, 0)
    physical = re.compile(args.physical)
    hidden = []
    outlines = []
    missing = []
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index():
            continue
        if physical.fullmatch(cell.name):
            hidden.append(cell.cell_index())
        elif boundary is not None and not cell.shapes(boundary).is_empty():
            outlines.append((cell, "CELLS", cell.dbbox_per_layer(boundary)))
        elif cell.is_empty() and cell.name in sizes:
            width, height = sizes[cell.name]
            kind = "SRAM" if cell.name.startswith("fakeram") else "BLOCK"
            outlines.append((cell, kind, db.DBox(0, 0, width, height)))
        elif cell.is_empty():
            missing.append(cell.name)
    if missing:
        sys.exit(f"gds_picture.py: no LEF size for the empty cells {', '.join(sorted(missing))}")

    # Bounding boxes are brought up to date after every insert that is followed by a query, so the
    # outlines are taken first and inserted afterwards (interleaved, they took over a minute on the tile).
    for cell, kind, box in outlines:
        cell.shapes(layout.layer(db.LayerInfo(kind))).insert(box)
    if args.regions:
        for box in def_regions(args.regions):
            top.shapes(layout.layer(db.LayerInfo("REGION"))).insert(box)

    # Wide shapes on the upper layers are the power grid. They move to a faint layer of their own,
    # since they would cover about half of the area.
    power = layout.layer(db.LayerInfo("POWER"))
    limit = round(GRID_WIDTH / layout.dbu)
    for number, datatype in GRID_LAYERS:
        layer = layout.find_layer(number, datatype)
        if layer is None:
            continue
        for cell in layout.each_cell():
            shapes = cell.shapes(layer)
            if shapes.is_empty():
                continue
            region = db.Region(shapes)
            region.merged_semantics = False
            cell.shapes(power).insert(region.with_bbox_min(limit, None, False))
            signal = region.with_bbox_min(limit, None, True)
            shapes.clear()
            shapes.insert(signal)

    # DRAWING
    view = lay.LayoutView()
    view.set_config("background-color", "#0c0c10")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("inst-visible", "false")
    view.set_config("drawing-workers", str(args.threads))
    index = view.show_layout(layout, False)
    for cell_index in hidden:
        view.hide_cell(cell_index, index)

    view.clear_layers()
    for source, fill, frame, dither, frame_width in STYLES:
        node = lay.LayerPropertiesNode()
        node.source = source
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = dither
        node.width = frame_width
        view.insert_layer(view.end_layers(), node)
    view.max_hier()

    box = top.dbbox()
    height = round(args.width * box.height() / box.width())
    view.save_image_with_options(args.out, args.width, height, 0, 3, 0, box.enlarged(2.0, 2.0), False)
    print(f"gds_picture.py: wrote {args.out} ({args.width} x {height}) in {time.time() - start:.1f} s")


if __name__ == "__main__":
    main()
