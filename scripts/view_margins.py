#!/usr/bin/env python3
"""Give a block's timing view its model margins.

A block model takes the clock pin and each output pin as a lumped load and
times its arcs from a clean ramp, so against flat timing it can come out a
fraction of a ps optimistic. This puts every such residue on the pessimistic
side: the setup and hold constraints of the data inputs grow by their
margins, and the early clock-to-output arcs (the groups with an sdf_cond) are
made faster by theirs. Late arcs, slews, clock tree paths and the clock pin's
own checks are left as written.
"""
import argparse
import re
import sys

NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")


class MarginError(Exception):
    pass


def format_value(value):
    text = f"{value:.4f}".rstrip("0").rstrip(".")
    return "0" if text in ("", "-0") else text


def shift_values(lines, start, end, tables, delta):
    """Add delta to every value of the named tables between lines start and end."""
    changed = 0
    i = start
    while i < end:
        match = re.match(r"\s*(\w+)\s*\(\s*\w+\s*\)\s*\{", lines[i])
        if match and match.group(1) in tables:
            j = i + 1
            while j < end and not re.match(r"\s*\}", lines[j]):
                if "values" in lines[j] or lines[j].lstrip().startswith('"'):
                    def move(quoted):
                        body = NUMBER.sub(lambda m: format_value(float(m.group(0)) + delta), quoted.group(1))
                        return f'"{body}"'
                    lines[j] = re.sub(r'"([^"]*)"', move, lines[j])
                j += 1
            changed += 1
            i = j
        i += 1
    return changed


def timing_blocks(lines):
    """(start, end) line ranges of every timing() group."""
    blocks = []
    i = 0
    while i < len(lines):
        if re.match(r"\s*timing\s*\(\s*\)\s*\{", lines[i]):
            depth = 0
            j = i
            while j < len(lines):
                depth += lines[j].count("{") - lines[j].count("}")
                if depth == 0:
                    break
                j += 1
            if depth != 0:
                raise MarginError(f"timing group at line {i + 1} never closes")
            blocks.append((i, j))
            i = j
        i += 1
    return blocks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("liberty")
    parser.add_argument("--setup", type=float, required=True, help="added to input setup constraints, ps")
    parser.add_argument("--hold", type=float, required=True, help="added to input hold constraints, ps")
    parser.add_argument("--early-output", type=float, required=True,
                        help="taken off the early clock-to-output delays, ps")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        text = open(args.liberty).read()
        unit = re.search(r'time_unit\s*:\s*"1(ps|ns)"', text)
        if not unit:
            raise MarginError(f"{args.liberty} gives no time unit")
        scale = 1.0 if unit.group(1) == "ps" else 1e-3
        lines = text.split("\n")
        counts = {"setup": 0, "hold": 0, "early output": 0}
        for start, end in timing_blocks(lines):
            body = "\n".join(lines[start:end + 1])
            kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", body)
            kind = kind.group(1) if kind else "combinational"
            if kind in ("setup_rising", "setup_falling"):
                counts["setup"] += shift_values(lines, start, end, {"rise_constraint", "fall_constraint"},
                                                args.setup * scale)
            elif kind in ("hold_rising", "hold_falling"):
                counts["hold"] += shift_values(lines, start, end, {"rise_constraint", "fall_constraint"},
                                               args.hold * scale)
            elif kind in ("rising_edge", "falling_edge") and re.search(r"\n\s*sdf_cond\s*:", body):
                counts["early output"] += shift_values(lines, start, end, {"cell_rise", "cell_fall"},
                                                       -args.early_output * scale)
        for name, count in counts.items():
            if count == 0:
                raise MarginError(f"{args.liberty}: no {name} table found to give a margin")
        header = (f"/* Model margins (scripts/view_margins.py): input setup {args.setup:+g} ps, "
                  f"input hold {args.hold:+g} ps, early clock-to-output {-args.early_output:+g} ps. */")
        library = next(i for i, line in enumerate(lines) if re.match(r"\s*library\s*\(", line))
        lines.insert(library, header)
        with open(args.out, "w") as out:
            out.write("\n".join(lines))
    except (MarginError, OSError, StopIteration) as error:
        print(f"view_margins: FAIL {error}")
        return 1
    print(f"view_margins: {args.out}: {counts['setup']} setup, {counts['hold']} hold and "
          f"{counts['early output']} early output tables moved")
    return 0


if __name__ == "__main__":
    sys.exit(main())
