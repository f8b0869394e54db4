#!/usr/bin/env python3
"""Summary of scripts/header_bits.tcl's table: the spread of each slack over
the 289 header bits, the worst bits, and the cells on the paths. Fails on a
missing bit, slack or unreadable line."""
import argparse
import collections
import statistics
import sys


def fail(message):
    sys.exit(f"header_bits: FAIL {message}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    parser.add_argument("--label", default="")
    args = parser.parse_args()
    try:
        lines = open(args.table).read().splitlines()
    except OSError as error:
        fail(str(error))
    head = lines[0].split("\t")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = dict(zip(head, line.split("\t")))
        if len(fields) != len(head):
            fail(f"{args.table}:{number}: {len(fields)} fields")
        for key in head[2:7]:
            try:
                fields[key] = float(fields[key])
            except ValueError:
                fail(f"{args.table}:{number}: {key} is {fields[key]!r}")
        rows.append(fields)
    if len(rows) != 289:
        fail(f"{len(rows)} header bits, expected 289")
    print(f"header_bits {args.label}: 289 bits")
    for key in head[2:7]:
        values = sorted(r[key] for r in rows)
        worst = min(rows, key=lambda r: r[key])
        print(f"  {key:16s} worst {values[0]:+7.1f} ({worst['port']})  10% {values[28]:+7.1f}  median "
              f"{statistics.median(values):+7.1f}  best {values[-1]:+7.1f}  failing {sum(v < 0 for v in values)}")
    cells = collections.Counter(r["cells"] for r in rows)
    for chain, count in cells.most_common(6):
        print(f"  cells {count:4d} x {chain}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
