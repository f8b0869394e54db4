#!/usr/bin/env python3
"""Split the difference between the partition's view and flat timing.

Reads the trace files that abstract_timing.tcl writes with TRACE set (the
worst path through each named output group of one instance, in each model)
and gives, for each group and check, how much later the view has the path at
three points: the output of the top's last clock cell before the partition
(the clock pin's load model), the partition's output pin less that (the
clock-to-output arc, with the clock entry and the output's drive), and the
endpoint less the output pin (the top's wire and cells behind the pin, as
the view's drive table or the flat driver sees them), with the difference in
required time and in slack. Positive means later in the view.
"""
import argparse
import csv
import sys

FIELDS = ["group", "check", "slack", "clock_leaf", "partition_out", "end", "required",
          "leaf_pin", "out_pin", "end_pin"]


def load(path):
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != FIELDS:
            raise SystemExit(f"abstract_parts: FAIL {path}: fields {reader.fieldnames}, not {FIELDS}")
        rows = {(row["group"], row["check"]): row for row in reader}
    if not rows:
        raise SystemExit(f"abstract_parts: FAIL {path} holds no path")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("NAME", "FLAT", "VIEW"))
    args = parser.parse_args()
    print(f"{'corner':6} {'check':5} {'group':10} {'clock':>6} {'arc':>6} {'top':>6} {'req':>6} {'slack':>6}  endpoint")
    for name, flat_path, view_path in args.corner:
        flat, view = load(flat_path), load(view_path)
        if set(flat) != set(view):
            raise SystemExit(f"abstract_parts: FAIL {name}: the two files trace other paths")
        for key in sorted(flat, key=lambda key: (key[1] != "setup", key[0])):
            a, b = view[key], flat[key]
            value = lambda row, field: float(row[field])
            clock = value(a, "clock_leaf") - value(b, "clock_leaf")
            arc = (value(a, "partition_out") - value(a, "clock_leaf")) - \
                (value(b, "partition_out") - value(b, "clock_leaf"))
            top = (value(a, "end") - value(a, "partition_out")) - (value(b, "end") - value(b, "partition_out"))
            required = value(a, "required") - value(b, "required")
            slack = value(a, "slack") - value(b, "slack")
            end = "same" if a["end_pin"] == b["end_pin"] else f"view {a['end_pin']}, flat {b['end_pin']}"
            print(f"{name:6} {key[1]:5} {key[0]:10} {clock:+6.1f} {arc:+6.1f} {top:+6.1f} {required:+6.1f} "
                  f"{slack:+6.1f}  {end}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
