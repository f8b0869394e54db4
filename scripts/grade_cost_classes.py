#!/usr/bin/env python3
import argparse
import csv
import re
import sys

# PORTS
ENGINE_PORTS = {"clk", "crd_return", "hdr_valid", "res_ready", "res_valid", "rst_n", "scan_en", "tbl_done",
                "tbl_ready", "tbl_valid", "hdr_data", "hdr_handle", "res_data", "scan_in", "scan_out", "tbl_bucket",
                "tbl_data"}
TOP_PORTS = {"clk", "rst_n", "cfg_clk", "cfg_rst_n", "hdr_valid", "hdr_ready", "hdr_data", "hdr_handle", "res_valid",
             "res_ready", "res_data", "cfg_req", "cfg_we", "cfg_addr", "cfg_wdata", "cfg_ack", "cfg_rdata", "scan_clk",
             "scan_mode", "scan_en", "scan_in", "scan_out"}
HEADER_INPUTS = {"hdr_valid", "hdr_data", "hdr_handle"}
TOP_UNITS = re.compile(r"^(u_ingress|u_column[0-3]|u_egress|u_ctrl|u_cfg_reset|u_core_reset|u_engine[0-7])$")

CLASSES = ["partition inside", "partition ports", "header", "broadcast", "result links", "control and scan ports",
           "core reset", "other top paths"]


def bare(name):
    """A port's name without its bus index."""
    return re.sub(r"\[\d+\]$", "", name)


def top_unit(name, ports):
    """The top port or the unit of the top that holds a pin."""
    if "/" not in name and "." not in name and bare(name) in ports:
        return ("port", bare(name))
    unit = re.split(r"[./]", name, maxsplit=1)[0]
    if TOP_UNITS.match(unit):
        return ("unit", unit)
    return None


def classify_partition(start, end):
    ends = []
    for name in (start, end):
        if "/" not in name and "." not in name:
            port = bare(name)
            if port not in ENGINE_PORTS:
                return None
            ends.append(port)
    if not ends:
        return "partition inside"
    if all(port.startswith("scan_") for port in ends):
        return "control and scan ports"
    if any(port.startswith("scan_") for port in ends):
        return None
    return "partition ports"


def classify_top(start, end):
    first = top_unit(start, TOP_PORTS)
    last = top_unit(end, TOP_PORTS)
    if first is None or last is None:
        return None
    kinds = {first, last}

    # Ports and the control side first: their paths may end in any unit.
    if first[0] == "port" and first[1] in HEADER_INPUTS or last == ("port", "hdr_ready"):
        return "header"
    for kind, name in kinds:
        if kind == "port" and (name.startswith("cfg_") or name.startswith("scan_")):
            return "control and scan ports"
        if kind == "unit" and name in ("u_ctrl", "u_cfg_reset"):
            return "control and scan ports"
    for kind, name in kinds:
        if (kind, name) in (("port", "rst_n"), ("unit", "u_core_reset")):
            return "core reset"
    if first[0] == "port" and first[1] == "res_ready" or last[0] == "port" and last[1] in ("res_valid", "res_data"):
        return "result links" if (first[1] == "u_egress" or last[1] == "u_egress") else None
    if first[0] == "port" or last[0] == "port":
        return None

    # Paths between units of the top and the partitions
    a, b = first[1], last[1]
    engines = [name for name in (a, b) if name.startswith("u_engine")]
    if len(engines) == 2:
        return "partition inside" if a == b else "partition ports"
    if engines:
        return "partition ports"
    pair = {re.sub(r"\d$", "", a), re.sub(r"\d$", "", b)}
    if pair == {"u_ingress", "u_column"}:
        return "broadcast"
    if pair == {"u_column", "u_egress"} or a == b == "u_egress":
        return "result links"
    if pair <= {"u_ingress", "u_column", "u_egress"}:
        return "other top paths"
    return None


def read_facts(path, level):
    """Slack lines: slack, side, check, is port, slack in ns, end pin, start pin."""
    ends = []
    worst = {}
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "end":
                ended = True
                continue
            if fields[0] == "worst" and len(fields) == 3:
                worst[fields[1]] = float(fields[2]) * 1000
                continue
            if fields[0] != "slack":
                continue
            if len(fields) != 7 or fields[1] not in ("max", "min"):
                sys.exit(f"grade_cost_classes: FAIL {path}:{number}: can't read: {line.strip()}")
            side, check, _, slack, end, start = fields[1:]
            try:
                slack_ps = float(slack) * 1000
            except ValueError:
                sys.exit(f"grade_cost_classes: FAIL {path}:{number}: slack is not a number: {slack}")
            end = end.replace("\\", "")
            start = start.replace("\\", "")
            if level == "partition":
                group = classify_partition(start, end)
            else:
                group = classify_top(start, end)
            if group is None:
                sys.exit(f"grade_cost_classes: FAIL {path}:{number}: no class for {start} to {end} ({check})")
            ends.append((side, group, slack_ps, start, end))
    if not ended:
        sys.exit(f"grade_cost_classes: FAIL {path}: the session did not finish its facts")
    if set(worst) != {"max", "min"}:
        sys.exit(f"grade_cost_classes: FAIL {path}: no worst slack for both sides")
    return ends, worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--facts", action="append", default=[], metavar="LEVEL:MODE:CORNER:FILE",
                        help="slack facts of one session; LEVEL is partition, top or flat")
    parser.add_argument("--csv", required=True)
    args = parser.parse_args()
    if not args.facts:
        sys.exit("grade_cost_classes: FAIL no slack facts given")

    rows = []
    for entry in args.facts:
        parts = entry.split(":", 3)
        if len(parts) != 4 or parts[0] not in ("partition", "top", "flat"):
            sys.exit(f"grade_cost_classes: FAIL bad --facts {entry}")
        level, mode, corner, path = parts
        ends, worst = read_facts(path, level)
        check_names = {"max": "setup", "min": "hold"}
        for side in ("max", "min"):
            timed = [end for end in ends if end[0] == side]
            failing = [end for end in timed if end[2] < 0]
            print(f"{level:9} {mode:7} {corner} {check_names[side]:5} {len(timed):7d} endpoints, "
                  f"{len(failing):6d} failing, worst {worst[side]:+8.1f} ps, "
                  f"total {sum(end[2] for end in failing):+10.1f} ps")
            for group in CLASSES:
                members = [end for end in timed if end[1] == group]
                if not members:
                    continue
                low = min(members, key=lambda end: end[2])
                bad = [end for end in members if end[2] < 0]
                rows.append({"level": level, "mode": mode, "corner": corner, "check": check_names[side],
                             "class": group, "endpoints": len(members), "failing": len(bad),
                             "worst_ps": f"{low[2]:.1f}", "total_negative_ps": f"{sum(end[2] for end in bad):.1f}",
                             "worst_start": low[3], "worst_end": low[4]})
                print(f"    {group:24} {len(members):7d} endpoints, {len(bad):6d} failing, "
                      f"worst {low[2]:+8.1f} ps, total {sum(end[2] for end in bad):+10.1f} ps  "
                      f"({low[3]} to {low[4]})")

    with open(args.csv, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)


if __name__ == "__main__":
    main()
