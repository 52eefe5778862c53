import json
import math
import os
import re
import sys
import tomllib

LANE = re.compile(r"g_lane\\?\[(\d+)\\?\]")
TILE_SETTINGS = "flow/tile/setup.tcl"


class LaneError(Exception):
    pass


# LANE COUNT
def name_lanes(names):
    """Distinct g_lane[k] indices in instance names."""
    return sorted({int(match.group(1)) for match in map(LANE.search, names) if match})


def package_lanes(design):
    """LANES of the lane package that a design file lists, and the package's path."""
    with open(design) as stream:
        files = json.load(stream)["files"]
    packages = [path for path in files if os.path.basename(path) == "lane_count_pkg.sv"]
    if len(packages) != 1:
        raise LaneError(f"{design} lists {len(packages)} lane packages, not one")
    with open(packages[0]) as stream:
        match = re.search(r"localparam\s+int\s+LANES\s*=\s*(\d+)\s*;", stream.read())
    if not match:
        raise LaneError(f"{packages[0]} sets no LANES")
    return int(match.group(1)), packages[0]


def configuration_lanes(name):
    """LANES of a sign-off configuration, through its design file."""
    path = os.path.join("signoff", f"{name}.toml")
    if not os.path.isfile(path):
        raise LaneError(f"no configuration {path}")
    with open(path, "rb") as stream:
        design = tomllib.load(stream).get("design")
    if not design:
        raise LaneError(f"{path} names no design file")
    lanes, package = package_lanes(design)
    return lanes, f"{path}, {design}, {package}"


# The verdict, and the check ends on a lane count that differs, since its figures would then be of
# another configuration.
def guard(ok, text):
    print(f"{'PASS' if ok else 'FAIL'}  lanes: {text}")
    if not ok:
        sys.exit(1)


# TILE OUTLINE
# The die that flow/tile/floorplan.tcl lays around a slice abstract: two slices, the spine and the
# edge insets wide, the south strip, two slices, the channel and the core margin high, each rounded up
# to the macro grid.
def tile_setting(name):
    with open(TILE_SETTINGS) as stream:
        match = re.search(rf"^set {name} ([0-9.]+)$", stream.read(), re.M)
    if not match:
        raise LaneError(f"{TILE_SETTINGS} sets no {name}")
    return float(match.group(1))


def snap_up(value, step):
    return round(math.ceil(value / step - 1e-9)) * step


def tile_outline(width, height):
    setting = {name: tile_setting(name) for name in ["edge_inset", "spine_width", "south_strip", "channel_width",
                                                       "core_margin", "macro_grid_x", "macro_grid_y"]}
    return (snap_up(2 * setting["edge_inset"] + 2 * width + setting["spine_width"], setting["macro_grid_x"]),
            snap_up(setting["south_strip"] + 2 * height + setting["channel_width"] + setting["core_margin"],
                    setting["macro_grid_y"]))


def def_die(path):
    units = 1000.0
    with open(path) as stream:
        for line in stream:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = float(match.group(1))
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                x0, y0, x1, y1 = map(int, match.groups())
                return (x1 - x0) / units, (y1 - y0) / units
    raise LaneError(f"{path} has no DIEAREA")


def lef_size(path, macro="force_slice"):
    with open(path) as stream:
        match = re.search(rf"MACRO {macro}\s.*?\sSIZE ([0-9.]+) BY ([0-9.]+) ;", stream.read(), re.S)
    if not match:
        raise LaneError(f"{path} gives no size of {macro}")
    return float(match.group(1)), float(match.group(2))


def outline_fits(tile_def, slice_lef):
    """Whether the tile's die is the outline of the slice abstract, to the nanometre, and the figures."""
    die_width, die_height = def_die(tile_def)
    slice_width, slice_height = lef_size(slice_lef)
    width, height = tile_outline(slice_width, slice_height)
    ok = abs(die_width - width) < 0.0005 and abs(die_height - height) < 0.0005
    return ok, (f"{tile_def} die {die_width:.3f} x {die_height:.3f} um, the outline of the "
                f"{slice_width:.3f} x {slice_height:.3f} um slice of {slice_lef} is {width:.3f} x {height:.3f} um")
