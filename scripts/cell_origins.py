#!/usr/bin/env python3

import argparse
import collections
import re
import sys

# ORIGINS
# First match wins. Names are those that the layout scripts and the
# router's repair commands give to the cells they add.
ORIGINS = [
    ("taps and end caps", r"^(TAP_|PHY_EDGE_)"),
    ("port buffers", r"^(port_buffer_|south_port_buffer_)"),
    ("header wire buffers and drivers", r"^header_(wire_near|wire_far|d_driver)_"),
    ("clock trunk and entries", r"^(clock_trunk_|scan_clock_entry_|control_clock_entry)"),
    ("clock balancing cells", r"^(clock_trim_|scan_clock_trim_|control_clock_trim)"),
    ("clock tree buffers", r"^clkbuf_"),
    ("hold repair", r"^hold\d"),
    ("setup repair, rebuffering", r"^(rebuffer|split)\d"),
    ("setup repair, remapped gates", r"^remap\d"),
    ("slew, load and wire repair", r"^(load_slew|max_length|wire)\d"),
    ("tie cells", r"^(tie|TIE)"),
]

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def instances(path):
    text = open(path).read()
    found = {}
    for cell, name in INSTANCE.findall(text):
        if cell in KEYWORDS:
            continue
        found[name.lstrip("\\")] = cell
    if not found:
        sys.exit(f"cell_origins: no instance found in {path}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--synth", required=True, help="synthesized netlist")
    parser.add_argument("--final", required=True, help="routed netlist")
    parser.add_argument("--blocks", default="", help="cells counted apart, comma separated")
    args = parser.parse_args()

    synthesized = instances(args.synth)
    routed = instances(args.final)
    blocks = set(filter(None, args.blocks.split(",")))

    counts = collections.Counter()
    unknown = []
    for name, cell in routed.items():
        if cell in blocks:
            counts["hardened blocks"] += 1
            continue
        if name in synthesized:
            counts["synthesized logic"] += 1
            continue
        for origin, pattern in ORIGINS:
            if re.match(pattern, name):
                counts[origin] += 1
                break
        else:
            unknown.append(name)
    removed = sum(1 for name in synthesized if name not in routed)

    order = ["hardened blocks", "synthesized logic"] + [origin for origin, _ in ORIGINS]
    for origin in order:
        print(f"cells {origin:32s} {counts[origin]:7d}")
    print(f"cells {'total':32s} {sum(counts.values()):7d}")
    print(f"cells {'synthesized, removed by repair':32s} {removed:7d}")
    if unknown:
        print(f"cell_origins: {len(unknown)} cells of no known origin, such as {', '.join(sorted(unknown)[:5])}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
