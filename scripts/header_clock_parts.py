#!/usr/bin/env python3
"""The header's clocks and paths, from scripts/header_clock_parts.tcl.

Arguments are MODE:CORNER:PREFIX, PREFIX naming the .paths and .clock files
of one sign-off session. Prints, in ps:
  - the header registers' clock arrival against the mean of their clock's
    registers (the reference of the port budgets), nominal, at each corner;
  - the mean insertion of that clock by parts, and the same for the
    partitions' clock pins;
  - the clock paths of the worst header bits and of the reference pin, stage
    by stage, split into wire and cell;
  - the worst header setup and hold paths by term, with the register's
    setup or hold time and the slew at D.
Any line that can't be read, a register that can't be traced to its clock
port, or a missing file fails the run.
"""
import argparse
import re
import statistics
import sys

HEADER = re.compile(r"^u_ingress\.(port_data\[\d+\]|hdr_valid_q)")


def fail(message):
    sys.exit(f"header_clock_parts: FAIL {message}")


# CLOCK NETWORK
# Each arrival is a pair (late, early) in ps, with sign-off's derates. The
# parts and the mean use the midpoint of the two, as sign-off's mean does.
def pair(text):
    late, early = text.split()
    return (float(late) * 1000, float(early) * 1000)


def mid(value):
    return (value[0] + value[1]) / 2


def read_clock(path):
    nodes = {}       # (clock, instance) -> dict(master, at_in, at_out, driver)
    sinks = []       # dict(kind, clock, inst, master, at, driver)
    sources = {}     # port -> (late, early)
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"{path}: {error}")
    for number, line in enumerate(lines, 1):
        if line.startswith("#") or not line.strip():
            continue
        # odb escapes the brackets of bus names; the timer's reports don't
        f = line.replace("\\[", "[").replace("\\]", "]").split("\t")
        try:
            if f[0] == "source":
                sources[f[2]] = (float(f[3]) * 1000, float(f[4]) * 1000)
            elif f[0] == "cell":
                nodes[(f[1], f[2])] = dict(master=f[3], at_in=pair(f[5]), at_out=pair(f[7]), driver=f[8])
            elif f[0] in ("register", "block"):
                sinks.append(dict(kind=f[0], clock=f[1], inst=f[2], master=f[3], at=pair(f[5]), driver=f[6]))
            else:
                fail(f"{path}:{number}: unknown line kind {f[0]}")
        except (IndexError, ValueError):
            fail(f"{path}:{number}: can't read {line!r}")
    if not sources or not sinks:
        fail(f"{path}: no clock source or no sink")
    return nodes, sinks, sources


def category(name):
    if name.startswith("clock_trunk_root"):
        return "root"
    if name.startswith("clock_trunk_"):
        return "branch"
    if name.startswith(("clock_trim_", "scan_clock_trim_", "control_clock_trim")):
        return "trim"
    if name.startswith(("scan_clock_entry_", "control_clock_entry")):
        return "entry buffer"
    if ".u_mux" in name or "clock_mux" in name:
        return "mux"
    return "tree"


def output_of(name, clock, nodes, sources):
    if name in sources:
        return sources[name]
    node = nodes.get((clock, name))
    if node is None:
        fail(f"{name} is not on {clock}'s network")
    return node["at_out"]


def trace(sink, nodes, sources):
    """Stages from the port to the sink, as (instance, master, category, wire in, cell), midpoints in ps,
    and the wire from the last cell to the sink's pin."""
    clock = sink["clock"]
    stages = []
    driver = sink["driver"]
    sink_wire = mid(sink["at"]) - mid(output_of(driver, clock, nodes, sources))
    for _ in range(200):
        if driver in sources:
            return list(reversed(stages)), sink_wire
        node = nodes.get((clock, driver))
        if node is None:
            fail(f"{sink['inst']}: driver {driver} is not on {clock}'s network")
        wire = mid(node["at_in"]) - mid(output_of(node["driver"], clock, nodes, sources))
        stages.append((driver, node["master"], category(driver), wire, mid(node["at_out"]) - mid(node["at_in"])))
        driver = node["driver"]
    fail(f"{sink['inst']}: no clock port within 200 stages")


ORDER = ["entry wire (pin to first cell)", "entry buffer", "root buffer", "trunk legs (wire)", "branch buffer",
         "trims (cell and wire)", "wire into the group mux", "group mux", "group tree cells", "group tree wire",
         "group tree depth"]


def sink_parts(sink, nodes, sources):
    stages, sink_wire = trace(sink, nodes, sources)
    parts = {}

    def add(key, value):
        parts[key] = parts.get(key, 0.0) + value

    for index, (name, master, kind, wire, cell) in enumerate(stages):
        if index == 0:
            add(ORDER[0], wire)
        elif kind in ("root", "branch"):
            add("trunk legs (wire)", wire)
        elif kind == "trim":
            add("trims (cell and wire)", wire)
        elif kind == "mux":
            add("wire into the group mux", wire)
        else:
            add("group tree wire", wire)
        if kind == "root":
            add("root buffer", cell)
        elif kind == "branch":
            add("branch buffer", cell)
        elif kind == "entry buffer":
            add("entry buffer", cell)
        elif kind == "trim":
            add("trims (cell and wire)", cell)
        elif kind == "mux":
            add("group mux", cell)
        else:
            add("group tree cells", cell)
            add("group tree depth", 1)
    add("group tree wire", sink_wire)
    return parts, stages


def stage_table(sink, nodes, sources):
    stages, sink_wire = trace(sink, nodes, sources)
    rows = [(name, master, kind, wire, cell) for name, master, kind, wire, cell in stages]
    rows.append((sink["inst"], sink["master"], "sink pin", sink_wire, 0.0))
    return rows


# PATH REPORTS
NUMBER = re.compile(r"^-?\d+(\.\d+)?$")


def read_paths(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"{path}: {error}")
    blocks = [block for block in re.split(r"(?=^Startpoint: )", text, flags=re.M) if block.startswith("Startpoint")]
    if len(blocks) != 2:
        fail(f"{path}: expected a setup and a hold path, found {len(blocks)}")
    return [path_terms(block, path) for block in blocks]


def path_rows(block):
    for line in block.splitlines():
        tokens = line.split()
        numbers = []
        while tokens and NUMBER.match(tokens[0]):
            numbers.append(float(tokens.pop(0)) * 1000)
        if not numbers or not tokens:
            continue
        edge = None
        if tokens[0] in ("^", "v"):
            edge = tokens.pop(0)
        yield numbers, edge, " ".join(tokens)


def path_terms(block, source):
    kind = re.search(r"^Path Type: (max|min)", block, re.M)
    start = re.search(r"^Startpoint: (\S+)", block, re.M)
    end = re.search(r"^Endpoint: (\S+)", block, re.M)
    if not (kind and start and end):
        fail(f"{source}: a path without type, start or end")
    rows = list(path_rows(block))
    edges = [i for i, r in enumerate(rows) if re.match(r"clock \S+ \((rise|fall) edge\)", r[2])]
    external = [i for i, r in enumerate(rows) if r[2] == "input external delay"]
    arrival = [i for i, r in enumerate(rows) if r[2] == "data arrival time"]
    check = [i for i, r in enumerate(rows) if r[2] in ("library setup time", "library hold time")]
    uncertainty = [i for i, r in enumerate(rows) if r[2] == "clock uncertainty"]
    if len(edges) < 2 or len(external) != 1 or not arrival or len(check) != 1 or len(uncertainty) != 1:
        fail(f"{source}: the path lacks a clock edge, input delay, arrival, check or uncertainty")

    def clock_stages(first, last):
        """(pin, cell, delay) of a clock path's rows; the delay is the row's increment."""
        out = []
        for numbers, edge, text in rows[first + 1:last]:
            if text.startswith("clock ") or edge is None:
                continue
            out.append((text, numbers[-2], numbers[-1]))
        return out

    launch_rows = clock_stages(edges[0], external[0])
    capture_rows = clock_stages(edges[1], uncertainty[0])
    data = []
    for numbers, edge, text in rows[external[0] + 1:arrival[0] + 1]:
        if edge is None:
            continue
        slew = numbers[-3] if len(numbers) >= 3 else None
        data.append((text, numbers[-2], numbers[-1], slew))
    edge_time = rows[edges[0]][0][-1]
    capture_edge = rows[edges[1]][0][-1]
    reference = launch_rows[-1]
    capture = capture_rows[-1]
    return dict(
        type=kind.group(1), start=start.group(1), end=end.group(1),
        reference=reference[0].split()[0], reference_arrival=reference[2] - edge_time,
        capture_arrival=capture[2] - capture_edge,
        input_delay=rows[external[0]][0][-2],
        data=data, launch=launch_rows, capture=capture_rows,
        check=rows[check[0]][0][-2], uncertainty=rows[uncertainty[0]][0][-2],
        d_slew=data[-1][3] if data else None,
        slack=[r for r in rows if r[2].startswith("slack")][0][0][-1] if any(r[2].startswith("slack") for r in rows)
        else None,
    )


def split_clock(rows):
    """A clock path's rows as stages: wire to an input pin, cell to an output pin."""
    out = []
    for text, delay, time in rows:
        pin = text.split()[0]
        cell = re.search(r"\((\S+)\)", text)
        side = "wire" if pin.endswith(("/A", "/A1", "/A2", "/B1", "/B2", "/CLK", "/D")) else "cell"
        if "/" not in pin:
            side = "port"
        out.append((pin, cell.group(1) if cell else "", side, delay))
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sessions", nargs="+", help="MODE:CORNER:PREFIX")
    args = parser.parse_args()
    results = {}
    for item in args.sessions:
        try:
            mode, corner, prefix = item.split(":", 2)
        except ValueError:
            fail(f"{item}: not MODE:CORNER:PREFIX")
        nodes, sinks, sources = read_clock(prefix + ".clock")
        setup, hold = read_paths(prefix + ".paths")
        port_clock = re.search(r"clocked by (\S+)\)", open(prefix + ".paths").read())
        if not port_clock:
            fail(f"{prefix}.paths: no clock named for the header inputs")
        clock = port_clock.group(1)
        registers = [s for s in sinks if s["kind"] == "register" and s["clock"] == clock]
        blocks = [s for s in sinks if s["kind"] == "block" and s["clock"] == clock]
        if not registers:
            fail(f"{prefix}: no register on {clock}")
        mean = statistics.fmean(mid(s["at"]) for s in registers)
        header = [s for s in registers if HEADER.match(s["inst"])]
        if len(header) != 289:
            fail(f"{prefix}: {len(header)} header registers on {clock}, expected 289")
        # mean parts over the clock's registers, and over the partitions' pins
        sums = {}
        for sink in registers:
            parts, _ = sink_parts(sink, nodes, sources)
            for key, value in parts.items():
                sums[key] = sums.get(key, 0.0) + value
        mean_parts = {key: value / len(registers) for key, value in sums.items()}
        header_sums = {}
        for sink in header:
            parts, _ = sink_parts(sink, nodes, sources)
            for key, value in parts.items():
                header_sums[key] = header_sums.get(key, 0.0) + value
        header_parts = {key: value / len(header) for key, value in header_sums.items()}
        block_parts = {}
        for sink in blocks:
            parts, _ = sink_parts(sink, nodes, sources)
            for key, value in parts.items():
                block_parts[key] = block_parts.get(key, 0.0) + value / len(blocks)
        by_name = {s["inst"]: s for s in registers}
        worst = {}
        for path in (setup, hold):
            name = path["end"].rsplit("/", 1)[0]
            ref = path["reference"].rsplit("/", 1)[0]
            if name not in by_name:
                fail(f"{prefix}: {name} is not a register of {clock}")
            worst[path["type"]] = (name, ref)
        results[(mode, corner)] = dict(
            clock=clock, mean=mean, count=len(registers), header=header, mean_parts=mean_parts,
            header_parts=header_parts, block_parts=block_parts, blocks=len(blocks), setup=setup, hold=hold,
            nodes=nodes, sources=sources, by_name=by_name, worst=worst, sinks=sinks)

    for (mode, corner), r in results.items():
        print(f"== {mode} {corner}: clock {r['clock']}, {r['count']} registers, mean arrival {r['mean']:.1f} ps "
              f"(midway between early and late, as sign-off takes it)")
        offsets = [mid(s["at"]) - r["mean"] for s in r["header"]]
        print(f"header registers (289): offset from the mean min {min(offsets):+.1f} mean "
              f"{statistics.fmean(offsets):+.1f} max {max(offsets):+.1f} ps")
        for label, (name, ref) in (("setup", r["worst"]["max"]), ("hold", r["worst"]["min"])):
            sink = r["by_name"][name]
            refsink = r["by_name"].get(ref)
            ref_text = (f"{mid(refsink['at']) - r['mean']:+.1f} (late {refsink['at'][0]:.1f}, early "
                        f"{refsink['at'][1]:.1f})") if refsink else "not a register of the clock"
            print(f"worst {label} bit {name}: offset {mid(sink['at']) - r['mean']:+.1f} (late {sink['at'][0]:.1f}, "
                  f"early {sink['at'][1]:.1f}); reference {ref}: offset {ref_text} ps")
        print("insertion by parts (mean over the clock's registers | header registers | partition clock pins):")
        keys = sorted(set(r["mean_parts"]) | set(r["header_parts"]) | set(r["block_parts"]),
                      key=ORDER.index)
        for key in keys:
            print(f"  {key:34s} {r['mean_parts'].get(key, 0):8.1f} {r['header_parts'].get(key, 0):8.1f} "
                  f"{r['block_parts'].get(key, 0):8.1f}")
        total = lambda p: sum(v for k, v in p.items() if k != "group tree depth")
        print(f"  {'total':34s} {total(r['mean_parts']):8.1f} {total(r['header_parts']):8.1f} "
              f"{total(r['block_parts']):8.1f}")
        for label, (name, ref) in (("setup", r["worst"]["max"]), ("hold", r["worst"]["min"])):
            for who, inst in (("header register", name), ("reference", ref)):
                sink = r["by_name"].get(inst)
                if sink is None:
                    print(f"clock path of the {label} {who} {inst}: not a register of {r['clock']}")
                    continue
                rows = stage_table(sink, r["nodes"], r["sources"])
                cells = sum(row[4] for row in rows)
                wires = sum(row[3] for row in rows)
                print(f"clock path of the {label} {who} {inst}: cells {cells:.1f}, wires {wires:.1f} ps")
                for row in rows:
                    print(f"    {row[0]:48s} {row[1]:24s} {row[2]:12s} wire {row[3]:6.1f} cell {row[4]:6.1f}")
        for path in (r["setup"], r["hold"]):
            name = "setup" if path["type"] == "max" else "hold"
            print(f"header {name} path {path['start']} to {path['end']} (derated, as sign-off): slack "
                  f"{path['slack']:+.1f} ps")
            print(f"    reference {path['reference']} arrival {path['reference_arrival']:.1f}, input delay "
                  f"{path['input_delay']:.1f}, capture clock arrival {path['capture_arrival']:.1f}, "
                  f"uncertainty {path['uncertainty']:.1f}, {name} time {path['check']:.1f}, D slew "
                  f"{path['d_slew']:.1f} ps")
            for text, delay, time, slew in path["data"]:
                print(f"    {text:60s} {delay:7.1f} slew {slew if slew is not None else float('nan'):6.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
