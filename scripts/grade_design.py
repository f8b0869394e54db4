#!/usr/bin/env python3
"""Writes a speed grade's design description from a release's."""
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="the release's design description")
    parser.add_argument("--clock", required=True, help="port of the clock whose period changes")
    parser.add_argument("--period-ns", required=True, type=float)
    parser.add_argument("--sdc", action="append", default=[], help="the grade's flow constraints, in order")
    parser.add_argument("--config", help="the grade's flow settings")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.source) as handle:
        design = json.load(handle)
    clocks = [clock for clock in design.get("clocks", []) if clock.get("port") == args.clock]
    if len(clocks) != 1:
        sys.exit(f"grade_design: {len(clocks)} clocks on port {args.clock} in {args.source}, expected 1")
    clocks[0]["period_ns"] = args.period_ns
    clocks[0]["target_ns"] = args.period_ns
    if args.sdc:
        flow = design.get("flow")
        if not isinstance(flow, dict) or "sdc" not in flow:
            sys.exit(f"grade_design: no flow constraints in {args.source}")
        flow["sdc"] = args.sdc
        if args.config and flow.get("config"):
            flow["config"] = args.config
    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
