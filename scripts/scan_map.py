#!/usr/bin/env python3
"""Writes the chain and stagger-group map of a routed netlist for the chip's test controller."""

import argparse
import csv
import hashlib
import os
import re
import sys
import time

from gate_netlist import Netlist
from scan_shift_sim import trace_chains

REPEATER_INPUTS = {"Y": "A", "GCLK": "CLK"}     # output pin of a clock cell and the input behind it
PROTOCOL = [
    "All four scan clocks are held low for one full shift period ({period:.1f} ns) before and after "
    "every change of scan_en.",
    "rst_n and cfg_rst_n are held high while shifting.",
    "scan_mode is static at 1 for the whole test.",
    "Shift bits enter on scan_in and leave on scan_out. Each chain lists its flops from scan_in to "
    "scan_out.",
    "Flops carry their netlist names without Verilog escapes. A partition's flop is named "
    "instance/flop.",
]


def read_settings(path):
    settings = {}
    with open(path) as source:
        for line in source:
            match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
            if match:
                settings[match.group(1)] = match.group(2).strip("{}").split()
    return settings


def read_group_skew(path):
    """Mean, first and last insertion of each group in test mode, and the closest shift edges."""
    groups = {}
    closest = None
    verdict = None
    with open(path) as log:
        for line in log:
            match = re.match(r"group_skew \w+ test group (\d) insertion ([\d.]+) ps, first ([\d.]+), "
                             r"last ([\d.]+), (\d+) registers", line)
            if match:
                groups[int(match.group(1))] = tuple(float(value) for value in match.group(2, 3, 4))
            match = re.match(r"group_skew \w+ shift closest edges ([\d.]+) ps", line)
            if match:
                closest = float(match.group(1))
            match = re.match(r"group_skew: (PASS|FAIL)", line)
            if match and verdict != "FAIL":
                verdict = match.group(1)
    return groups, closest, verdict


def digest(path):
    with open(path, "rb") as source:
        return hashlib.sha256(source.read()).hexdigest()[:12]


# A chain may end on a buffer that drives its scan output directly, where the
# tracer looks for an assign. Such a port bit gets an assign onto itself.
def close_outputs(netlist, port):
    assigned = {target for target, bits in netlist.assigns}
    for bit in netlist.port_bits("output"):
        if bit.startswith(port + "[") and bit not in assigned:
            netlist.assigns.append((bit, [bit]))
    return netlist


def plain(name):
    return name.strip().lstrip("\\")


# CLOCK GROUPS
# A flop's group is found by walking its clock net back through buffers,
# inverters and clock gates to a group mux, or to a bit of the scan clock
# port where no mux is in the way.
class ClockGroups:
    def __init__(self, netlist, settings, control_group):
        self.group_prefix = settings["clock_group_prefix"][0]
        self.control_prefix = settings["control_mux_prefix"][0]
        self.scan_clock = settings["scan_clock_port"][0]
        self.control_group = control_group
        self.netlist = netlist
        self.driver = {}
        for name, (master, pins) in netlist.instances.items():
            for pin in REPEATER_INPUTS:
                if pin in pins and len(pins[pin]) == 1:
                    self.driver[pins[pin][0]] = (name, pin)
        self.source = {target: bits[0] for target, bits in netlist.assigns if len(bits) == 1}

    def of_net(self, net):
        for step in range(1000):
            match = re.fullmatch(re.escape(self.scan_clock) + r"\[(\d+)\]", net)
            if match:
                return int(match.group(1))
            if net in self.source:
                net = self.source[net]
                continue
            if net not in self.driver:
                return None
            name, pin = self.driver[net]
            match = re.match(re.escape(self.group_prefix) + r"(\d+)\.", plain(name))
            if match:
                return int(match.group(1))
            if plain(name).startswith(self.control_prefix + "."):
                return self.control_group
            inputs = self.netlist.instances[name][1].get(REPEATER_INPUTS[pin])
            if not inputs:
                return None
            net = inputs[0]
        return None

    def of_instance(self, name, clock_pin):
        pins = self.netlist.instances[name][1]
        return self.of_net(pins[clock_pin][0]) if clock_pin in pins else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="routed netlist of the top")
    parser.add_argument("--def", dest="layout", help="layout database that the netlist was written with")
    parser.add_argument("--block", action="append", default=[], help="routed netlist of a partition")
    parser.add_argument("--settings", required=True, help="the top flow's settings")
    parser.add_argument("--skew-log", action="append", default=[], help="CORNER=PATH, the group skew run")
    parser.add_argument("--control-group", type=int, default=1)
    parser.add_argument("--port-layout", action="store_true",
                        help="hold the chains to their port bits: each partition's in instance order, then the top's "
                             "by column")
    parser.add_argument("--max-length", type=int)
    parser.add_argument("--max-group-share", type=float, default=0.30)
    parser.add_argument("--out", required=True, help="folder for scan_map.txt and scan_map.csv")
    args = parser.parse_args()
    start = time.time()

    settings = read_settings(args.settings)
    max_length = args.max_length or int(settings["scan_max_length"][0])
    period = float(settings["shift_period"][0]) / 1000
    offsets = [float(value) / 1000 for value in settings["shift_offsets"]]
    scan_in = settings["scan_in_port"][0]
    scan_out = settings["scan_out_port"][0]
    clock_pin = settings["partition_clock_pin"][0]
    failures = []

    # PARTITION CHAINS
    # A partition netlist newer than the top's means that the top was built
    # on an earlier partition, whose chain order may differ.
    blocks = {}
    for path in args.block:
        if os.path.getmtime(path) > os.path.getmtime(args.netlist):
            failures.append(f"{path} is newer than {args.netlist}; rebuild the top first")
        block = close_outputs(Netlist(path), scan_out)
        blocks[block.module], problems = trace_chains(block, scan_in, scan_out, {})
        failures += [f"{block.module}: {problem}" for problem in problems]
        roots = set()
        block_groups = ClockGroups(block, settings, args.control_group)
        for name, (master, pins) in block.instances.items():
            if "SI" in pins and "CLK" in pins:
                net = pins["CLK"][0]
                while net in block_groups.driver:
                    inst, pin = block_groups.driver[net]
                    net = block.instances[inst][1][REPEATER_INPUTS[pin]][0]
                roots.add(net)
        if roots != {clock_pin}:
            failures.append(f"{block.module}: scan flops are clocked from {sorted(roots)}, not {clock_pin} alone")

    # TOP CHAINS
    netlist = close_outputs(Netlist(args.netlist), scan_out)
    chains, problems = trace_chains(netlist, scan_in, scan_out, blocks)
    failures += problems
    if not chains:
        failures.append(f"{args.netlist} has no {scan_in} port")
    groups = ClockGroups(netlist, settings, args.control_group)
    block_group = {name: groups.of_instance(name, clock_pin)
                   for name, (master, pins) in netlist.instances.items() if master in blocks}
    rows = []
    for bit, (order, stretches) in enumerate(chains):
        flops = []
        top_flops = 0
        levels = set()
        chain_groups = set()
        for entry in order:
            entry = entry.strip()
            head, _, rest = entry.partition(".")
            if head in block_group:
                flops.append(f"{head}/{plain(rest)}")
                levels.add(head)
                chain_groups.add(block_group[head])
            else:
                flops.append(plain(entry))
                top_flops += 1
                chain_groups.add(groups.of_instance(entry, "CLK"))
        if None in chain_groups:
            failures.append(f"bit {bit}: a flop of the chain is on no stagger group's clock")
        known = sorted(group for group in chain_groups if group is not None)
        if len(known) > 1:
            failures.append(f"bit {bit}: chain crosses groups {', '.join(map(str, known))}")
        group = known[0] if len(known) == 1 else None
        if len(levels) > 1 or (levels and top_flops):
            failures.append(f"bit {bit}: chain runs through more than one level")
        level = levels.pop() if len(levels) == 1 else f"top column {'-' if group is None else group}"
        if len(flops) > max_length:
            failures.append(f"bit {bit}: chain holds {len(flops)} flops, more than {max_length}")
        if args.port_layout and blocks and group is not None:
            width = len(next(iter(blocks.values())))
            first_top_bit = len(block_group) * width
            if level.startswith("top"):
                expected = (bit - first_top_bit) // width if bit >= first_top_bit else None
            else:
                index = int(re.search(r"(\d+)$", level).group(1))
                expected = index % 4 if bit // width == index else None
            if expected != group:
                failures.append(f"bit {bit}: {level} in group {group} is not where the port bits put it")
        rows.append({"bit": bit, "group": group, "level": level, "length": len(flops), "flops": flops})

    # INSERTION DELAY
    insertion = {}
    closest = {}
    for item in args.skew_log:
        corner, _, path = item.partition("=")
        if not os.path.exists(path):
            failures.append(f"no group skew report {path}")
            continue
        if os.path.getmtime(path) < os.path.getmtime(args.netlist):
            failures.append(f"group skew report {path} is older than {args.netlist}")
        measured, closest[corner], verdict = read_group_skew(path)
        if sorted(measured) != [0, 1, 2, 3]:
            failures.append(f"{path} gives test-mode insertion for groups {sorted(measured)}")
        if verdict != "PASS":
            failures.append(f"{path} does not report a passing group skew check")
        insertion[corner] = measured
    corners = list(insertion)

    # SHARES
    total = sum(row["length"] for row in rows)
    group_flops = {group: sum(row["length"] for row in rows if row["group"] == group) for group in range(4)}
    for group, count in group_flops.items():
        if total and count / total > args.max_group_share:
            failures.append(f"group {group} holds {100 * count / total:.1f}% of the scan flops")

    # MAP
    os.makedirs(args.out, exist_ok=True)
    sources = [args.netlist] + ([args.layout] if args.layout else []) + args.block
    source_text = ", ".join(f"{path} (sha256 {digest(path)})" for path in sources)
    text_path = os.path.join(args.out, "scan_map.txt")
    with open(text_path, "w") as out:
        out.write(f"# Generated by scripts/scan_map.py from {source_text}, with {args.settings}")
        out.write("".join(f" and {item.partition('=')[2]}" for item in args.skew_log) + ".\n")
        out.write("\nPROTOCOL\n")
        out.writelines(f"  {line.format(period=period)}\n" for line in PROTOCOL)
        out.write(f"\nGROUPS (shift period {period:.2f} ns, insertion delay in ns from the clock port, "
                  f"mean and first to last flop)\n")
        heading = "group  clock port   offset_ns  chains  flops  share_pct"
        heading += "".join(f"  {corner + '_insertion':>25s}" for corner in corners)
        out.write(heading + "\n")
        for group in range(4):
            chains_in_group = sum(1 for row in rows if row["group"] == group)
            share = 100 * group_flops[group] / total if total else 0.0
            line = (f"{group:5d}  scan_clk[{group}]  {offsets[group]:9.2f}  {chains_in_group:6d}  "
                    f"{group_flops[group]:5d}  {share:9.1f}")
            for corner in corners:
                mean, first, last = insertion[corner].get(group, (0.0, 0.0, 0.0))
                line += f"  {mean / 1000:7.3f} ({first / 1000:.3f}-{last / 1000:.3f})"
            out.write(line + "\n")
        for corner in corners:
            if closest[corner] is not None:
                out.write(f"Closest edges of adjacent groups at the {corner} corner: {closest[corner] / 1000:.3f} ns\n")
        out.write("\nCHAINS\n")
        out.write(" bit  scan_in       scan_out       group  level                 length\n")
        for row in rows:
            group = "-" if row["group"] is None else row["group"]
            out.write(f"{row['bit']:4d}  {scan_in + '[' + str(row['bit']) + ']':12s}  "
                      f"{scan_out + '[' + str(row['bit']) + ']':13s}  {group!s:>5}  {row['level']:20s}  "
                      f"{row['length']:6d}\n")
        out.write("\nFLOP ORDER (first flop after scan_in first)\n")
        for row in rows:
            group = "-" if row["group"] is None else row["group"]
            out.write(f"\nbit {row['bit']} group {group} {row['level']} length {row['length']}\n")
            out.writelines(f"  {index:3d}  {flop}\n" for index, flop in enumerate(row["flops"]))

    with open(os.path.join(args.out, "scan_map.csv"), "w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(["scan_in", "scan_out", "group", "clock", "offset_ns", "level", "length",
                         "position", "flop"])
        for row in rows:
            offset = "" if row["group"] is None else f"{offsets[row['group']]:.2f}"
            clock = "" if row["group"] is None else f"scan_clk[{row['group']}]"
            for index, flop in enumerate(row["flops"]):
                writer.writerow([f"{scan_in}[{row['bit']}]", f"{scan_out}[{row['bit']}]", row["group"], clock,
                                 offset, row["level"], row["length"], index, flop])

    # SUMMARY
    for group in range(4):
        lengths = [row["length"] for row in rows if row["group"] == group]
        if lengths:
            print(f"scan_map: group {group} {len(lengths)} chains, {sum(lengths)} flops, "
                  f"{min(lengths)} to {max(lengths)} long")
        print(f"FIGURE group{group}_share_pct {100 * group_flops[group] / total if total else 0.0:.1f}")
    print(f"FIGURE scan_flops {total}")
    print(f"FIGURE longest_chain {max((row['length'] for row in rows), default=0)}")
    print(f"scan_map: wrote {text_path} in {time.time() - start:.0f} s")
    for failure in failures[:40]:
        print(f"scan_map: FAIL {failure}")
    print("scan_map: FAIL" if failures else "scan_map: PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
