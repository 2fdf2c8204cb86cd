#!/usr/bin/env python3
import argparse
import math
import re
import sys

# CELL AREAS
# First synthesis of the top with both units as empty instances, flops at their scan flops' area
# (runs/first_synthesis_2.0.rst)
TOP_CELL_AREA = 1586772.0
JACOBI_CELL_AREA = 878100.0
TARGET_UTILIZATION = 0.62

# PARTITION
# Provisional outline until the partition's floorplan abstract exists: about 0.77 mm2 of core with its
# operand and result pins on a long edge of about 1,300 um
PROVISIONAL_PARTITION = (1300.0, 600.0)
PARTITION_LEF = "build/ifd_rotation_unit/ifd_rotation_unit_floorplan.lef"

# RELEASE 1.2 ARRANGEMENT
CORE_X = 14.88             # 31 sites
CORE_Y = 15.12             # 4 rows
SNAPSHOT_Y = 15.0
ACCUMULATOR_X = 100.0
ACCUMULATOR_Y = 345.0
DUAL_MACRO = (702.83, 136.97)
SINGLE_MACRO = (784.48, 118.78)
LANE_CHANNEL = 120.0
SANDWICH_GAP = 20.0
SNAPSHOT_X = (100.0, 1114.0)
SNAPSHOT_CHANNEL = 70.0
LANE_WRITE_STRIP = 100.0
EAST_STRIP = 135.0
MACRO_HALO = 5.0
MONITOR = (1400.0, 1350.0, 1550.0, 1500.0)
MONITOR_HALO = 10.0

# JACOBI REGION
LOADER_CHANNEL = 231.0     # 550 loader nets on Metal2 and Metal4 at 0.48 um
PARTITION_HALO = 10.0
CHANNEL = 20.0             # the top's nets around each partition
STRAP_PITCH = 60.48        # the partition's straps repeat from its origin
SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
MAX_DIE_AREA = 7.0e6


def partition_size(lef_path):
    if not lef_path:
        return PROVISIONAL_PARTITION, "provisional"
    text = open(lef_path).read()
    match = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not match:
        sys.exit(f"no SIZE statement in {lef_path}")
    width, height = float(match.group(1)), float(match.group(2))
    # The long edge lies horizontally, with the pins on the south edge as the partition draws them, facing the
    # store in the upper unit and, mirrored, in the lower one
    return (max(width, height), min(width, height)), lef_path


def snap_up(value, step):
    return math.ceil(value / step - 1e-9) * step


def draw(lef_path):
    (part_w, part_h), source = partition_size(lef_path)
    dual_w, dual_h = DUAL_MACRO
    single_w, single_h = SINGLE_MACRO

    column_top = ACCUMULATOR_Y + 4 * (2 * dual_h + LANE_CHANNEL) + 3 * SANDWICH_GAP
    column_right = ACCUMULATOR_X + dual_w
    strip_right = column_right + LANE_WRITE_STRIP
    band_top = SNAPSHOT_Y + 2 * single_h + SNAPSHOT_CHANNEL

    # Horizontal: loader channel, lower partition, channel, east strip
    loader_right = round(strip_right) + LOADER_CHANNEL
    # The partition's straps line up with the top's only at a whole number of strap pitches
    part_x = snap_up(loader_right + PARTITION_HALO, STRAP_PITCH)
    east_x = part_x + part_w + PARTITION_HALO + CHANNEL
    core_right = snap_up(east_x + EAST_STRIP, SITE_WIDTH)
    die_w = core_right + CORE_X

    # Vertical: lower partition above the snapshot band, the store band, the mirrored upper partition
    south_y = ACCUMULATOR_Y + CHANNEL + PARTITION_HALO
    store_y = south_y + part_h + PARTITION_HALO
    core_w = core_right - CORE_X

    # Blocked area apart from the core height: macros and halos, sandwich gaps, keep-out, partitions and
    # halos, and the snapshot band's corners, which hold no cells as in release 1.2
    macro_area = 8 * dual_w * dual_h + 4 * single_w * single_h
    halo_area = (8 * ((dual_w + 2 * MACRO_HALO) * (dual_h + 2 * MACRO_HALO) - dual_w * dual_h)
                 + 4 * ((single_w + 2 * MACRO_HALO) * (single_h + 2 * MACRO_HALO) - single_w * single_h))
    gap_area = 3 * dual_w * (SANDWICH_GAP - 2 * MACRO_HALO)
    left, bottom, right, top = MONITOR
    monitor_area = (right - left + 2 * MONITOR_HALO) * (top - bottom + 2 * MONITOR_HALO)
    partition_area = 2 * (part_w + 2 * PARTITION_HALO) * (part_h + 2 * PARTITION_HALO)
    band_west = SNAPSHOT_X[0] - MACRO_HALO
    band_east = SNAPSHOT_X[1] + single_w + MACRO_HALO
    corner_area = (band_west - CORE_X + core_right - band_east) * (ACCUMULATOR_Y - CORE_Y)
    blocked = macro_area + halo_area + gap_area + monitor_area + partition_area + corner_area

    # Core height for the target utilization, then the store band between the partitions
    core_h = (TOP_CELL_AREA / TARGET_UTILIZATION + blocked) / core_w
    core_h = snap_up(core_h, ROW_HEIGHT)
    core_top = CORE_Y + core_h
    # The upper partition lies a halo below the core's top edge: nothing needs a channel north of it, and the
    # first placement's only overflow stood in the strip between the keep-out and this partition
    north_top = core_top - PARTITION_HALO
    north_y = north_top - part_h
    store_top = north_y - PARTITION_HALO
    die_h = core_top + CORE_Y

    free = core_w * core_h - blocked
    utilization = TOP_CELL_AREA / free

    # The channel between the snapshot band and the lower partition's halo holds no cells either, where the east
    # corner does not already cover it. It is left out of the height above, so it raises the start.
    channel_bottom = south_y - PARTITION_HALO
    channel_area = ((core_right - part_x + PARTITION_HALO) * (channel_bottom - band_top)
                    - (core_right - band_east) * (ACCUMULATOR_Y - band_top))
    utilization_with_channel = TOP_CELL_AREA / (free - channel_area)
    store_area = (east_x - strip_right) * (store_top - store_y) - monitor_area

    # The store band that would hold the Jacobi logic at the target, and what that does to the start
    band_width = east_x - strip_right
    store_height_at_target = (JACOBI_CELL_AREA / TARGET_UTILIZATION + monitor_area) / band_width
    added = store_height_at_target - (store_top - store_y)
    utilization_at_store_target = TOP_CELL_AREA / (free + added * core_w)

    monitor_box = (left - MONITOR_HALO, bottom - MONITOR_HALO, right + MONITOR_HALO, top + MONITOR_HALO)
    regions = [
        ("west corridor", (CORE_X, ACCUMULATOR_Y, ACCUMULATOR_X, core_top),
         "ingest and the channelizer pins, as in release 1.2"),
        ("accumulator column", (ACCUMULATOR_X, ACCUMULATOR_Y, column_right, column_top),
         "four lane sandwiches, as in release 1.2"),
        ("lane-write strip", (column_right, ACCUMULATOR_Y, strip_right, column_top),
         "the lanes' snapshot writes"),
        ("snapshot band", (SNAPSHOT_X[0], SNAPSHOT_Y, band_east - MACRO_HALO, band_top),
         "four snapshot macros and their channel, as in release 1.2"),
        ("north-west corner", (ACCUMULATOR_X, column_top + MACRO_HALO, strip_right, core_top),
         "free, given to no region"),
        ("channel under unit 0", (part_x - PARTITION_HALO, band_top, core_right, channel_bottom),
         "the top's nets around the lower partition, no cells"),
        ("loader channel", (strip_right, ACCUMULATOR_Y, loader_right, store_y),
         "the loader's registered reads up from the loader gap"),
        ("rotation unit 0", (part_x, south_y, part_x + part_w, south_y + part_h),
         "partition, mirrored about the x axis, pin edge north"),
        ("matrix store band", (strip_right, store_y, east_x, store_top),
         "matrix store, Jacobi control and the unit copies of its registers"),
        ("monitor keep-out", monitor_box, "150 um square and its 10 um halo"),
        ("west of unit 1", (strip_right, store_top, loader_right, core_top),
         "free, given to no region"),
        ("rotation unit 1", (part_x, north_y, part_x + part_w, north_top),
         "partition, upright, pin edge south"),
        ("east strip", (east_x, CORE_Y, core_right, core_top),
         "excess test, report FIFO, register port, as in release 1.2"),
    ]

    # The keep-out must lie inside the store band and outside both partitions
    kx1, ky1, kx2, ky2 = monitor_box
    if not (store_y <= ky1 and ky2 <= store_top and strip_right <= kx1 and kx2 <= east_x):
        sys.exit("the monitor keep-out is not inside the store band")
    if die_w * die_h > MAX_DIE_AREA:
        sys.exit(f"die {die_w:.2f} x {die_h:.2f} um exceeds 7 mm2")

    figures = {
        "source": source,
        "partition": (part_w, part_h),
        "die": (die_w, die_h),
        "core": (CORE_X, CORE_Y, core_right, core_top),
        "blocked": blocked,
        "free": free,
        "utilization": utilization,
        "channel_area": channel_area,
        "utilization_with_channel": utilization_with_channel,
        "store_area": store_area,
        "store_utilization": JACOBI_CELL_AREA / store_area,
        "pin_edge_gap": north_y - (south_y + part_h),
        "store_height_at_target": store_height_at_target,
        "die_height_at_store_target": die_h + added,
        "utilization_at_store_target": utilization_at_store_target,
    }
    return regions, figures


def table(regions, figures):
    lines = [".. list-table::", "   :header-rows: 1", "",
             "   * - region", "     - x (um)", "     - y (um)", "     - contents"]
    for name, (x1, y1, x2, y2), contents in regions:
        lines += [f"   * - {name}", f"     - {x1:,.2f} to {x2:,.2f}", f"     - {y1:,.2f} to {y2:,.2f}",
                  f"     - {contents}"]
    die_w, die_h = figures["die"]
    lines += ["",
              f"partition {figures['partition'][0]:,.2f} x {figures['partition'][1]:,.2f} um ({figures['source']})",
              f"die {die_w:,.2f} x {die_h:,.2f} um ({die_w * die_h / 1e6:.3f} mm2), aspect {die_w / die_h:.3f}",
              f"core {figures['core'][0]:.2f} {figures['core'][1]:.2f} {figures['core'][2]:.2f} {figures['core'][3]:.2f}",
              f"blocked {figures['blocked']:,.0f} um2, free {figures['free']:,.0f} um2, "
              f"starting utilization {100 * figures['utilization']:.1f}%",
              f"channel under unit 0 {figures['channel_area']:,.0f} um2 without cells, starting utilization "
              f"{100 * figures['utilization_with_channel']:.1f}% with it",
              f"store band {figures['store_area']:,.0f} um2 without the keep-out, Jacobi logic at "
              f"{100 * figures['store_utilization']:.1f}% of it",
              f"pin edges {figures['pin_edge_gap']:,.2f} um apart",
              f"store band at the target would be {figures['store_height_at_target']:,.2f} um high, the die "
              f"{die_w:,.2f} x {figures['die_height_at_store_target']:,.2f} um and the start "
              f"{100 * figures['utilization_at_store_target']:.1f}%"]
    return "\n".join(lines)


def svg(regions, figures, path):
    die_w, die_h = figures["die"]
    scale = 0.25
    colors = {"rotation unit": "#9ecae1", "matrix store": "#fdd0a2", "monitor": "#de2d26",
              "accumulator": "#c7e9c0", "snapshot": "#c7e9c0", "east": "#dadaeb", "loader": "#ffffb2"}
    shapes = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{die_w * scale + 20:.0f}" '
              f'height="{die_h * scale + 20:.0f}" font-family="sans-serif" font-size="11">',
              f'<rect x="10" y="10" width="{die_w * scale:.1f}" height="{die_h * scale:.1f}" '
              'fill="white" stroke="black"/>']
    for name, (x1, y1, x2, y2), _ in regions:
        fill = next((color for key, color in colors.items() if name.startswith(key)), "#f0f0f0")
        x = 10 + x1 * scale
        y = 10 + (die_h - y2) * scale
        shapes.append(f'<rect x="{x:.1f}" y="{y:.1f}" width="{(x2 - x1) * scale:.1f}" '
                      f'height="{(y2 - y1) * scale:.1f}" fill="{fill}" stroke="black" fill-opacity="0.8"/>')
        if name != "monitor keep-out" and (x2 - x1) * scale > 60:
            shapes.append(f'<text x="{x + 3:.1f}" y="{y + 13:.1f}">{name}</text>')
    left, bottom, right, top = MONITOR
    shapes.append(f'<text x="{10 + right * scale + 4:.1f}" y="{10 + (die_h - top) * scale + 10:.1f}">monitor</text>')
    shapes.append("</svg>")
    with open(path, "w") as out:
        out.write("\n".join(shapes) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef")
    parser.add_argument("--svg")
    args = parser.parse_args()
    regions, figures = draw(args.lef)
    print(table(regions, figures))
    if args.svg:
        svg(regions, figures, args.svg)


if __name__ == "__main__":
    main()
