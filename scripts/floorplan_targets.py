#!/usr/bin/env python3
"""Holds a partition to its utilization target and the top to its channel limit."""

import argparse
import sys

from lef_def import read_def, read_lef

TARGET_UTILIZATION = 0.53
CHANNEL_MAX = 10.0
FILL_CLASSES = ("CORE SPACER",)
ROTATED = ("E", "W", "FE", "FW")


def footprint(cells, master, x, y, orient, units):
    width, height = cells[master]["size"]
    if orient in ROTATED:
        width, height = height, width
    return (x, y, x + round(width * units), y + round(height * units))


def utilization(args, design, cells):
    units = design["units"]
    boxes = []
    for row in design["rows"]:
        width, height = cells[row["site"]]["size"]
        boxes.append((row["x"], row["y"], row["x"] + row["count"] * row["step"], row["y"] + round(height * units)))
    area = 0.0
    failures = []
    for name, (master, status, x, y, orient) in design["components"].items():
        if master not in cells or cells[master]["size"] is None:
            failures.append(f"{name}: no LEF size for {master}")
            continue
        if cells[master]["class"].startswith(FILL_CLASSES):
            continue
        if status is None:
            failures.append(f"{name} is not placed")
            continue
        width, height = cells[master]["size"]
        area += width * height
        if cells[master]["class"].startswith("BLOCK"):
            boxes.append(footprint(cells, master, x, y, orient, units))
    if not boxes:
        return failures + ["no rows"]

    # The core is the box around the rows and the macros, since rows stop
    # at the halo of a macro on the core edge.
    core = (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / units ** 2
    value = area / core_area
    print(f"floorplan_targets: utilization {100 * value:.1f}% of a {core_area:.0f} um2 core "
          f"(target {100 * TARGET_UTILIZATION:.0f}%, tolerance {100 * args.tolerance:.0f} points)")
    if abs(value - TARGET_UTILIZATION) > args.tolerance + 1e-9:
        failures.append(f"utilization {100 * value:.1f}% is outside {100 * TARGET_UTILIZATION:.0f}% "
                        f"+- {100 * args.tolerance:.0f}")
    return failures


def channels(args, design, cells):
    units = design["units"]
    failures = []
    rows = {}
    for name, (master, status, x, y, orient) in design["components"].items():
        if master != args.partition:
            continue
        if status is None or master not in cells:
            failures.append(f"{name} is not placed or has no LEF")
            continue
        box = footprint(cells, master, x, y, orient, units)
        rows.setdefault(box[1], []).append((box, name))
    count = sum(len(row) for row in rows.values())
    if count < 2:
        return failures + [f"{count} instances of {args.partition}"]
    widest = 0.0
    for y in sorted(rows):
        row = sorted(rows[y])
        gaps = []
        for (box, name), (next_box, next_name) in zip(row, row[1:]):
            gap = (next_box[0] - box[2]) / units
            gaps.append(gap)
            widest = max(widest, gap)
            if gap < 0:
                failures.append(f"{name} and {next_name} overlap by {-gap:.2f} um")
            elif gap > CHANNEL_MAX:
                failures.append(f"channel between {name} and {next_name} is {gap:.2f} um, over {CHANNEL_MAX:g}")
        print(f"floorplan_targets: row at {y / units:.2f} um: {' '.join(name for box, name in row)}, "
              f"channels {' '.join(f'{gap:.2f}' for gap in gaps) or 'none'} um")
    print(f"floorplan_targets: {count} partitions in {len(rows)} rows, widest channel {widest:.2f} um "
          f"(limit {CHANNEL_MAX:g})")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--tolerance", type=float, default=0.03, help="utilization, either way")
    parser.add_argument("--partition", help="check the channels between instances of this cell")
    parser.add_argument("def_file")
    args = parser.parse_args()

    cells = read_lef(args.lef)
    design = read_def(args.def_file)
    if args.partition:
        failures = channels(args, design, cells)
    else:
        failures = utilization(args, design, cells)
    for failure in failures[:20]:
        print(f"floorplan_targets: FAIL {failure}")
    if failures:
        return 1
    print("floorplan_targets: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
