#!/usr/bin/env python3
import argparse
import re
import sys


def read_chains(path):
    chains = []
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words or words[0] != "chain":
                if chains and words:
                    chains[-1]["flops"].append(words[0])
                continue
            fields = dict(zip(words[::2], words[1::2]))
            chains.append({
                "chain": int(fields["chain"]),
                "group": int(fields["group"]) if "group" in fields else None,
                "length": int(fields["length"]),
                "flops": [],
            })
    return chains


def read_edges(path, period_ns):
    edges = {}
    pattern = re.compile(r"create_clock\s+-name\s+\S+\s+-period\s+(\S+)\s+"
                         r"-waveform\s+\{(\S+)\s+\S+\}\s+\[get_ports\s+\{?scan_clk\[(\d)\]")
    with open(path) as sdc:
        for line in sdc:
            match = pattern.search(line)
            if match:
                period = float(match.group(1)) / 1000.0
                if abs(period - period_ns) > 1e-6:
                    raise ValueError(f"{path}: scan clock period {period} ns, expected {period_ns}")
                edges[int(match.group(3))] = float(match.group(2)) / 1000.0
    if sorted(edges) != [0, 1, 2, 3]:
        raise ValueError(f"{path}: rising edges found for groups {sorted(edges)}, expected 0 to 3")
    return edges


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-chains", default="build/prs_top/scan_stitch/chains.txt")
    parser.add_argument("--engine-chains", default="build/prs_engine/scan_stitch/chains.txt")
    parser.add_argument("--shift-sdc", default="constraints/prs_top_shift.sdc")
    parser.add_argument("--out", default="build/prs_top/stagger_map.txt")
    parser.add_argument("--max-length", type=int, default=250)
    parser.add_argument("--max-group-share", type=float, default=0.30)
    parser.add_argument("--min-edge-spacing", type=float, default=1.0, help="ns")
    parser.add_argument("--period", type=float, default=5.0, help="ns")
    args = parser.parse_args()

    try:
        top = read_chains(args.top_chains)
        engine = read_chains(args.engine_chains)
        edges = read_edges(args.shift_sdc, args.period)
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL stagger: {error}")
        return 1

    # MAP
    # Chain c of engine e is on the port bit after those of the engines
    # before it, in group e mod 4. The top's chains carry their own bit and
    # group.
    engine_chains = len(engine)
    rows = []
    for index in range(8):
        for chain in engine:
            rows.append((engine_chains * index + chain["chain"], index % 4,
                         f"u_engine{index}", chain["chain"], chain["length"],
                         [f"u_engine{index}/{flop}" for flop in chain["flops"]]))
    for chain in top:
        rows.append((chain["chain"], chain["group"], "prs_top", chain["chain"], chain["length"],
                     chain["flops"]))
    rows.sort()

    failures = []
    bits = [row[0] for row in rows]
    if len(set(bits)) != len(bits):
        failures.append("two chains on one port bit")

    with open(args.out, "w") as out:
        out.write("group  rising_ns  scan_clock\n")
        for group in range(4):
            out.write(f"{group:5d}  {edges[group]:9.3f}  scan_clk[{group}]\n")
        out.write("\nAll scan clocks are held low for one full period around every change of scan_en.\n\n")
        out.write("bit  group  owner      chain  length\n")
        for bit, group, owner, chain, length, flops in rows:
            out.write(f"{bit:3d}  {group:5d}  {owner:9s}  {chain:5d}  {length:6d}\n")
        out.write("\nOrder from scan_in to scan_out\n")
        for bit, group, owner, chain, length, flops in rows:
            out.write(f"\nbit {bit}\n")
            out.writelines(f"  {flop}\n" for flop in flops)

    # CHECKS
    total = sum(row[4] for row in rows)
    for bit, group, owner, chain, length, flops in rows:
        if length != len(flops):
            failures.append(f"bit {bit} ({owner} chain {chain}) lists {len(flops)} of {length} flops")
        if length > args.max_length:
            failures.append(f"bit {bit} ({owner} chain {chain}) holds {length} flops")
    for group in range(4):
        flops = sum(row[4] for row in rows if row[1] == group)
        share = flops / total if total else 0.0
        print(f"FIGURE group{group}_scan_flops {flops}")
        print(f"FIGURE group{group}_share_pct {100 * share:.1f}")
        if share > args.max_group_share:
            failures.append(f"group {group} holds {100 * share:.1f}% of the scan flops")
    ordered = sorted(edges.values())
    spacings = [b - a for a, b in zip(ordered, ordered[1:])]
    spacings.append(ordered[0] + args.period - ordered[-1])
    print(f"FIGURE min_edge_spacing_ns {min(spacings):.3f}")
    if min(spacings) < args.min_edge_spacing:
        failures.append(f"adjacent group edges {min(spacings):.3f} ns apart")
    print("note: edge spacing is that of the clocks at the ports; the spread of the groups' "
          "insertion delays is not included until the clock tree is built")

    print(f"FIGURE scan_flops {total}")
    print(f"FIGURE longest_chain {max(row[4] for row in rows)}")
    for failure in failures:
        print(f"FAIL stagger: {failure}")
    print("PASS stagger" if not failures else "FAIL stagger")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
