#!/usr/bin/env python3
"""Reports the SLVT share of cells and the hold-buffer share of cell area of one level."""

import argparse
import fnmatch
import sys

from gate_netlist import Netlist
from lef_def import read_def, read_lef

SLVT_SUFFIX = "_SL"
SLVT_LIMIT = 0.35
HOLD_AREA_LIMIT = 0.08
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "ENDCAP")
BUFFER_PREFIXES = ("BUF", "HB")


def instances(path):
    if path.endswith(".def"):
        return {name: component[0] for name, component in read_def(path)["components"].items()}
    return {name.lstrip("\\"): master for name, (master, pins) in Netlist(path).instances.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--hold-names", default="hold*",
                        help="instance names of the buffers that hold repair inserts")
    parser.add_argument("design", help="routed DEF or netlist")
    args = parser.parse_args()

    cells = read_lef(args.lef)
    failures = []
    count = 0
    area = 0.0
    slvt = 0
    hold_count = 0
    hold_area = 0.0
    for name, master in instances(args.design).items():
        if master not in cells or cells[master]["size"] is None:
            failures.append(f"{name}: no LEF size for {master}")
            continue
        kind = cells[master]["class"]
        if kind.startswith("BLOCK") or kind.startswith(PHYSICAL_CLASSES):
            continue
        width, height = cells[master]["size"]
        count += 1
        area += width * height
        if master.endswith(SLVT_SUFFIX):
            slvt += 1

        # HOLD BUFFERS
        # Hold repair names every buffer that it inserts after its own
        # pattern, and nothing else carries that name, so a match that is not
        # a buffer means the names can no longer be trusted.
        if fnmatch.fnmatchcase(name, args.hold_names):
            if not master.startswith(BUFFER_PREFIXES):
                failures.append(f"{name} is named as a hold buffer but is a {master}")
            hold_count += 1
            hold_area += width * height

    if count == 0:
        failures.append("no standard cells")
    else:
        print(f"cell_shares: {count} cells of {area:.1f} um2")
        print(f"cell_shares: SLVT {slvt} cells, {100 * slvt / count:.1f}% (limit {100 * SLVT_LIMIT:.0f}%)")
        print(f"cell_shares: hold buffers {hold_count} cells of {hold_area:.1f} um2, "
              f"{100 * hold_area / area:.2f}% of cell area (limit {100 * HOLD_AREA_LIMIT:.0f}%)")
        if slvt / count > SLVT_LIMIT:
            failures.append(f"SLVT share {100 * slvt / count:.1f}% is over {100 * SLVT_LIMIT:.0f}%")
        if hold_area / area >= HOLD_AREA_LIMIT:
            failures.append(f"hold buffer share {100 * hold_area / area:.2f}% is not under "
                            f"{100 * HOLD_AREA_LIMIT:.0f}%")
    for failure in failures[:20]:
        print(f"cell_shares: FAIL {failure}")
    if failures:
        return 1
    print("cell_shares: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
