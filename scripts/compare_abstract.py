#!/usr/bin/env python3
"""Compare the partition's timing view with flat timing, pin group by group.

Each --corner names a corner, the checks to compare there, and the two files
that abstract_timing.tcl wrote for it: the top timed flat and the top timed
with the partition's view. The check fails on any group of any instance whose
view slack is more than the tolerance from the flat slack in either direction,
on a group that one model times and the other does not, and on any line or
file that it can't read.
"""
import argparse
import csv
import sys

FIELDS = ["instance", "group", "direction", "pins", "check", "slack_ps"]


class CheckError(Exception):
    pass


def read_slacks(path):
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise CheckError(f"can't read {path}: {error}")
    with handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != FIELDS:
            raise CheckError(f"{path}: header {header} is not {FIELDS}")
        slacks = {}
        for number, row in enumerate(reader, start=2):
            if len(row) != len(FIELDS):
                raise CheckError(f"{path}:{number}: {len(row)} fields, not {len(FIELDS)}")
            instance, group, direction, pins, check, slack = row
            if check not in ("setup", "hold") or direction not in ("input", "output"):
                raise CheckError(f"{path}:{number}: can't read {row}")
            if slack == "none":
                value = None
            else:
                try:
                    value = float(slack)
                except ValueError:
                    raise CheckError(f"{path}:{number}: slack {slack!r} is not a number")
            key = (instance, group, check)
            if key in slacks:
                raise CheckError(f"{path}:{number}: {key} given twice")
            slacks[key] = (direction, int(pins), value)
    if not slacks:
        raise CheckError(f"{path}: no group slacks")
    return slacks


def compare(corner, checks, flat, view, tolerance):
    failures = []
    rows = []
    if set(flat) != set(view):
        for key in sorted(set(flat) ^ set(view)):
            failures.append(f"{corner} {' '.join(key)}: only in the {'flat' if key in flat else 'view'} file")
    for key in sorted(set(flat) & set(view)):
        instance, group, check = key
        if check not in checks:
            continue
        direction, pins, flat_slack = flat[key]
        view_slack = view[key][2]
        if flat_slack is None and view_slack is None:
            rows.append((instance, group, direction, check, None, None, None, "untimed in both"))
            continue
        if flat_slack is None or view_slack is None:
            failures.append(f"{corner} {instance} {group} {check}: timed in one model only "
                            f"(flat {flat_slack}, view {view_slack})")
            rows.append((instance, group, direction, check, flat_slack, view_slack, None, "FAIL"))
            continue
        difference = view_slack - flat_slack
        verdict = "ok" if abs(difference) <= tolerance else "FAIL"
        if verdict == "FAIL":
            failures.append(f"{corner} {instance} {group} {check}: view {view_slack:+.1f} ps, "
                            f"flat {flat_slack:+.1f} ps, {difference:+.1f} ps")
        rows.append((instance, group, direction, check, flat_slack, view_slack, difference, verdict))
    if not rows:
        raise CheckError(f"{corner}: no group of the checks {checks} in both files")
    return rows, failures


def summary(corner, rows):
    """Per group and check: the range of view minus flat over the instances."""
    groups = {}
    for instance, group, direction, check, flat_slack, view_slack, difference, verdict in rows:
        entry = groups.setdefault((group, check), {"direction": direction, "differences": [], "untimed": 0,
                                                   "fail": 0, "flat": []})
        if difference is None:
            entry["untimed"] += verdict == "untimed in both"
            entry["fail"] += verdict == "FAIL"
        else:
            entry["differences"].append(difference)
            entry["flat"].append(flat_slack)
            entry["fail"] += verdict == "FAIL"
    lines = []
    for (group, check), entry in sorted(groups.items()):
        differences = entry["differences"]
        if differences:
            text = (f"{min(differences):+7.1f} {max(differences):+7.1f}  worst flat {min(entry['flat']):+8.1f}")
        else:
            text = f"{'-':>7} {'-':>7}  {'untimed in every instance':>18}"
        verdict = "FAIL" if entry["fail"] else ("untimed" if not differences else "ok")
        lines.append(f"{corner:4} {group:14} {entry['direction']:6} {check:5} {len(differences):2} "
                     f"{text}  {verdict}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", nargs=4, action="append", required=True,
                        metavar=("NAME", "CHECKS", "FLAT", "VIEW"),
                        help="corner name, checks (setup,hold), flat file, view file")
    parser.add_argument("--tolerance", type=float, default=5.0, help="ps, either direction")
    args = parser.parse_args()
    failures = []
    print("view slack minus flat slack, ps, over the instances of each pin group")
    print(f"{'corner':4} {'group':14} {'dir':6} {'check':5} {'n':>2} {'min':>7} {'max':>7}")
    try:
        for name, checks, flat_path, view_path in args.corner:
            checks = checks.split(",")
            if not set(checks) <= {"setup", "hold"}:
                raise CheckError(f"checks {checks} are not setup or hold")
            rows, corner_failures = compare(name, checks, read_slacks(flat_path), read_slacks(view_path),
                                            args.tolerance)
            failures += corner_failures
            for line in summary(name, rows):
                print(line)
    except CheckError as error:
        print(f"compare_abstract: FAIL {error}")
        return 1
    for failure in failures:
        print(f"compare_abstract: FAIL {failure}")
    if failures:
        print(f"compare_abstract: FAIL {len(failures)} group(s) more than {args.tolerance:g} ps from flat timing")
        return 1
    print(f"compare_abstract: PASS every timed group within {args.tolerance:g} ps of flat timing")
    return 0


if __name__ == "__main__":
    sys.exit(main())
