#!/usr/bin/env python3
"""Clock network power of a sign-off power run, from its instances.tsv:
the trunk, entry and trim buffers, the group and control muxes, the clock
gates and the tree's buffers, in mW, and the run's total. Fails on a missing
file, an unreadable line or a network with no cell."""
import re
import sys

CLOCK = re.compile(r"^(clkbuf_|clock_trunk_|clock_trim_|scan_clock_|control_clock_|u_clock_group\d+\.u_mux|"
                   r"u_cfg_clock_mux)|\.u_icg$")


def main(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"clock_power: FAIL {error}")
    if not lines:
        sys.exit(f"clock_power: FAIL {path} is empty")
    head = lines[0].split("\t")
    if head[:2] != ["instance", "cell"] or "total_w" not in head:
        sys.exit(f"clock_power: FAIL {path}: unexpected header {head}")
    column = head.index("total_w")
    clock = total = 0.0
    cells = 0
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            value = float(fields[column])
        except (IndexError, ValueError):
            sys.exit(f"clock_power: FAIL {path}:{number}: {line!r}")
        total += value
        if CLOCK.search(fields[0]):
            clock += value
            cells += 1
    if cells == 0:
        sys.exit(f"clock_power: FAIL {path}: no clock network cell")
    print(f"clock_power {path}: {cells} clock network cells {clock * 1e3:.2f} mW of {total * 1e3:.2f} mW "
          "of the cells in the instance table")


if __name__ == "__main__":
    main(sys.argv[1])
