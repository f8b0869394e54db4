#!/usr/bin/env python3
"""Predicted header timing of the release 1.3.1 data path, from measured parts.

Release 1.3's header bit runs: port driver, [hold cells], port buffer, wire
buffer ("near") beside the pin, 70 um of wire up or down the west strip, wire
buffer ("far"), 70 um back, [hold cells], port register D. Release 1.3.1
drops the near buffer (the port buffer, as strong as the near one was, drives
the wire itself) and every hold cell, and puts a driver in front of D beside
the register. This script predicts that path's setup slack at SS in func and
its hold slack at FF and SS in every mode from:
  - the worst header paths of release 1.3's sign-off sessions, split into
    stages by scripts/header_clock_parts.py's reports (.paths files): clock
    arrivals, the port driver, the near and far buffers and their wires;
  - the Liberty tables (delay and slew of the candidate D drivers, setup and
    hold of the port register against D slew);
  - the routed DEF: each bit's cells and register, for the length of its two
    wire legs, which scale the measured wire delays (Elmore, as length squared).
Every figure is in ps. A missing table, cell, path or bit fails the run.
"""
import argparse
import gzip
import math
import re
import statistics
import sys


def fail(message):
    sys.exit(f"header_predict: FAIL {message}")


# LIBERTY
def read_text(path):
    try:
        return (gzip.open if path.endswith(".gz") else open)(path, "rt").read()
    except OSError as error:
        fail(f"{path}: {error}")


def cell_text(libs, name):
    for text in libs:
        at = text.find(f"cell ({name})")
        if at >= 0:
            end = text.find("\n  cell (", at + 10)
            return text[at:end if end > 0 else len(text)]
    fail(f"no cell {name} in the libraries given")


def block(text, start):
    """The braces block that begins at or after start."""
    open_at = text.index("{", start)
    depth = 0
    for index in range(open_at, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[open_at:index + 1]
    fail("unbalanced braces")


def table(text, kind):
    at = text.find(kind + " (")
    if at < 0:
        fail(f"no {kind} table")
    body = block(text, at)
    index_1 = [float(v) for v in re.search(r'index_1 \("([^"]*)"\)', body).group(1).split(",")]
    index_2 = [float(v) for v in re.search(r'index_2 \("([^"]*)"\)', body).group(1).split(",")]
    rows = re.search(r"values \((.*?)\);", body, re.S).group(1)
    values = [[float(v) for v in row.split(",")] for row in re.findall(r'"([^"]*)"', rows)]
    return index_1, index_2, values


def interpolate(tab, x, y):
    index_1, index_2, values = tab

    def bracket(index, v):
        i = 0
        while i < len(index) - 2 and v > index[i + 1]:
            i += 1
        return i, (v - index[i]) / (index[i + 1] - index[i])

    i, fx = bracket(index_1, x)
    j, fy = bracket(index_2, y)
    top = values[i][j] * (1 - fy) + values[i][j + 1] * fy
    bottom = values[i + 1][j] * (1 - fy) + values[i + 1][j + 1] * fy
    return top * (1 - fx) + bottom * fx


def arc(cell, pin, related):
    """The timing group of output pin from related pin."""
    at = cell.find(f"pin ({pin})")
    if at < 0:
        fail(f"no pin {pin}")
    body = block(cell, at)
    for match in re.finditer(r"timing \(\) \{", body):
        group = block(body, match.start())
        if f'related_pin : "{related}"' in group:
            return group
    fail(f"no arc {related} to {pin}")


def buffer_delay(cell, slew, load):
    """Rising and falling delay and output slew of a buffer, worst of the two edges."""
    group = arc(cell, "Y", "A")
    delay = max(interpolate(table(group, "cell_rise"), slew, load), interpolate(table(group, "cell_fall"), slew, load))
    out = max(interpolate(table(group, "rise_transition"), slew, load),
              interpolate(table(group, "fall_transition"), slew, load))
    return delay, out


def input_cap(cell, pin):
    at = cell.find(f"pin ({pin})")
    body = block(cell, at)
    return float(re.search(r"\n\s*capacitance : ([\d.]+);", body).group(1))


def check_time(cell, kind, d_slew, clock_slew):
    """Worst setup_rising or hold_rising of D over its when conditions with SE low, both edges."""
    at = cell.find("pin (D)")
    body = block(cell, at)
    worst = None
    for match in re.finditer(r"timing \(\) \{", body):
        group = block(body, match.start())
        if f"timing_type : {kind}_rising" not in group or "!SE" not in group:
            continue
        for edge in ("rise_constraint", "fall_constraint"):
            value = interpolate(table(group, edge), d_slew, clock_slew)
            worst = value if worst is None else max(worst, value)
    if worst is None:
        fail(f"no {kind} arc on D")
    return worst


# MEASURED PATHS
NUMBER = re.compile(r"^-?\d+(\.\d+)?$")


def measured(path):
    text = read_text(path)
    blocks = [b for b in re.split(r"(?=^Startpoint: )", text, flags=re.M) if b.startswith("Startpoint")]
    out = {}
    for b in blocks:
        kind = re.search(r"^Path Type: (max|min)", b, re.M).group(1)
        rows = []
        for line in b.splitlines():
            tokens = line.split()
            numbers = []
            while tokens and NUMBER.match(tokens[0]):
                numbers.append(float(tokens.pop(0)))
            if numbers and tokens:
                edge = tokens.pop(0) if tokens[0] in ("^", "v") else None
                rows.append((numbers, edge, " ".join(tokens)))
        names = [r[2] for r in rows]
        external = names.index("input external delay")
        uncertainty = names.index("clock uncertainty")
        edges = [i for i, r in enumerate(rows) if r[2].startswith("clock ") and r[2].endswith("edge)")]
        launch_edge, capture_edge = rows[edges[0]][0][-1], rows[edges[1]][0][-1]
        ref = rows[external - 1][0][-1] - launch_edge
        capture = rows[uncertainty - 1][0][-1] - capture_edge
        # capture clock slew at the register
        clock_slew = rows[uncertainty - 1][0][-3] if len(rows[uncertainty - 1][0]) >= 3 else None
        data = []
        arrived = names.index("data arrival time")
        for numbers, edge, name in rows[external + 1:arrived]:
            if edge is None:
                continue
            data.append((name.split()[0], numbers[-2], numbers[-3] if len(numbers) >= 3 else None))
        out[kind] = dict(ref=ref, capture=capture, clock_slew=clock_slew, data=data,
                         start=re.search(r"^Startpoint: (\S+)", b, re.M).group(1),
                         end=re.search(r"^Endpoint: (\S+)", b, re.M).group(1),
                         slack=[r for r in rows if r[2].startswith("slack")][0][0][-1])
    if set(out) != {"max", "min"}:
        fail(f"{path}: expected a setup and a hold path")
    return out


def legs(data):
    """Wire and cell terms of a measured header path (ps): the input (with the port driver and any wire or
    hold cell before the port buffer), the port buffer, the near buffer, the up wire, the far buffer, the
    back wire, the hold cells' own delays, and the slew at D."""
    terms = dict(inp=0.0, port=0.0, near=0.0, up=0.0, far=0.0, back=0.0, hold=0.0, d_slew=None)
    leg = {"before": "inp", "port": "port", "near": "up", "far": "back"}
    where = "before"
    for pin, delay, slew in data:
        if "/" not in pin:
            terms["inp"] += delay
            continue
        cell = pin.split("/")[0]
        output = pin.endswith("/Y")
        if not output:
            terms[leg[where]] += delay
            if pin.endswith("/D"):
                terms["d_slew"] = slew
            continue
        if cell.startswith("hold"):
            terms["hold"] += delay
        elif cell.startswith("port_buffer"):
            terms["port"] += delay
            where = "port"
        elif cell.startswith("header_wire_near"):
            terms["near"] += delay
            where = "near"
        elif cell.startswith("header_wire_far"):
            terms["far"] += delay
            where = "far"
        else:
            fail(f"unexpected cell {cell} on a header path")
    return terms


# DEF
def read_def(path):
    text = read_text(path)
    unit = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    where = {}
    comps = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for m in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", comps, re.M | re.S):
        p = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", m.group(3))
        if p:
            where[m.group(1)] = (int(p.group(1)) / unit, int(p.group(2)) / unit, m.group(2))
    pins = text[text.index("\nPINS"):text.index("END PINS")]
    for m in re.finditer(r"^\s*- (\S+) \+ NET.*?\+ PLACED \( (-?\d+) (-?\d+) \)", pins, re.M | re.S):
        where[m.group(1)] = (int(m.group(2)) / unit, int(m.group(3)) / unit, "PIN")
    nets = text[text.index("\nNETS"):text.index("END NETS")]
    drives = {}  # driver instance -> loads
    port_loads = {}
    for m in re.finditer(r"^\s*- (\S+)((?:\s*\( \S+ \S+ \))+)", nets, re.M):
        conns = re.findall(r"\( (\S+) (\S+) \)", m.group(2))
        driver = [c for c in conns if c[1] in ("Y", "QN", "Q")]
        port = [c for c in conns if c[0] == "PIN"]
        if port:
            port_loads[port[0][1]] = [c for c in conns if c[0] != "PIN"]
        elif driver:
            drives[driver[0][0]] = [c for c in conns if c[1] not in ("Y", "QN", "Q")]
    return where, drives, port_loads


def bits(where, drives, port_loads):
    """Each header input's chain: list of instances from the port to the register."""
    out = {}
    for port, loads in port_loads.items():
        if not re.match(r"hdr_(data|handle|valid)", port.replace("\\", "")):
            continue
        chain = []
        current = loads
        for _ in range(20):
            if len(current) != 1:
                fail(f"{port}: a header net with {len(current)} loads")
            inst, pin = current[0]
            chain.append(inst)
            if pin == "D":
                break
            current = drives.get(inst)
            if current is None:
                fail(f"{port}: {inst} drives nothing")
        out[port.replace("\\", "")] = chain
    if len(out) != 289:
        fail(f"{len(out)} header inputs traced, expected 289")
    return out


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--paths", nargs="+", required=True, help="MODE:CORNER:FILE.paths")
    parser.add_argument("--slow-libs", nargs="+", required=True)
    parser.add_argument("--fast-libs", nargs="+", required=True)
    parser.add_argument("--port-buffer", default="BUFx12f_ASAP7_75t_L")
    parser.add_argument("--d-drivers", nargs="+", default=["BUFx2_ASAP7_75t_L", "BUFx4f_ASAP7_75t_L",
                                                            "BUFx6f_ASAP7_75t_L", "BUFx12f_ASAP7_75t_L"])
    parser.add_argument("--register", default="SDFHx1_ASAP7_75t_R")
    parser.add_argument("--driving-cell", default="BUFx2_ASAP7_75t_R")
    parser.add_argument("--equalize", nargs="*", type=float, default=None,
                        help="also predict with every bit's legs set to the same sum of squares, um2 (a list)")
    parser.add_argument("--d-load", type=float, default=1.0, help="fF at the D driver: the register's pin and "
                        "a wire of a few um")
    args = parser.parse_args()
    libs = {"SS": [read_text(p) for p in args.slow_libs], "FF": [read_text(p) for p in args.fast_libs]}
    derate = {"SS": (1.05, 0.95), "FF": (1.05, 0.95)}

    where, drives, port_loads = read_def(args.def_file)
    chains = bits(where, drives, port_loads)
    geometry = {}
    for port, chain in chains.items():
        near = [c for c in chain if c.startswith("header_wire_near")]
        far = [c for c in chain if c.startswith("header_wire_far")]
        if len(near) != 1 or len(far) != 1:
            fail(f"{port}: no single near and far buffer")
        reg = chain[-1]
        geometry[port] = dict(up=distance(where[near[0]], where[far[0]]), back=distance(where[far[0]], where[reg]),
                              reg=reg, holds=sum(c.startswith("hold") for c in chain))
    ups = [g["up"] for g in geometry.values()]
    backs = [g["back"] for g in geometry.values()]
    print(f"legs of the 289 header bits in release 1.3 (placement distance, um): up {min(ups):.1f} to "
          f"{max(ups):.1f}, back {min(backs):.1f} to {max(backs):.1f} (mean {statistics.fmean(backs):.1f}); "
          f"bits with hold cells {sum(g['holds'] > 0 for g in geometry.values())}")

    sessions = {}
    for item in args.paths:
        mode, corner, path = item.split(":", 2)
        sessions[(mode, corner)] = measured(path)

    # Calibration: the setup-worst bit at SS and FF in func, whose legs carry no hold cell.
    cal = {}
    for corner in ("SS", "FF"):
        path = sessions[("func", corner)]["max"]
        port = path["start"]
        terms = legs([(p, d * 1000, s * 1000 if s is not None else None) for p, d, s in path["data"]])
        g = geometry[port]
        cal[corner] = dict(terms=terms, port=port, k_up=terms["up"] / g["up"] ** 2,
                           k_back=terms["back"] / g["back"] ** 2, g=g)
        print(f"calibration {corner} on {port}: input {terms['inp']:.1f}, port buffer {terms['port']:.1f}, hold "
              f"cells {terms['hold']:.1f}, near {terms['near']:.1f}, up wire {terms['up']:.1f} over {g['up']:.1f} um, "
              f"far {terms['far']:.1f}, back wire {terms['back']:.1f} over {g['back']:.1f} um, D slew "
              f"{terms.get('d_slew', float('nan')):.1f}")

    reg = {c: cell_text(libs[c], args.register) for c in libs}
    drv = {c: cell_text(libs[c], args.driving_cell) for c in libs}
    port_buf = {c: cell_text(libs[c], args.port_buffer) for c in libs}
    # The port driver now drives the new port buffer's input instead of the old one's.
    old_cap = {c: input_cap(cell_text(libs[c], "BUFx2_ASAP7_75t_R"), "A") for c in libs}
    new_cap = {c: input_cap(port_buf[c], "A") for c in libs}

    def evaluate(geometry):
        results = []
        for name in args.d_drivers:
            d_cell = {c: cell_text(libs[c], name) for c in libs}
            d_cap = {c: input_cap(d_cell[c], "A") for c in libs}
            row = {"driver": name}
            for corner in ("SS", "FF"):
                late, early = derate[corner]
                t = cal[corner]["terms"]
                slew_in = 20.0 if corner == "SS" else 10.0
                grow = (buffer_delay(drv[corner], slew_in, 1.0 + new_cap[corner])[0]
                        - buffer_delay(drv[corner], slew_in, 1.0 + old_cap[corner])[0])
                row[f"{corner} port"] = t["inp"] + grow
                row[f"{corner} wire driver"] = t["near"]
            # per bit: data at SS (late) and FF/SS (early); the D driver sees the back leg's end slew, which
            # grows with the leg from the far buffer's own slew (calibrated at the measured bit)
            per_bit = []
            for port, g in geometry.items():
                entry = {}
                for corner in ("SS", "FF"):
                    late, early = derate[corner]
                    c = cal[corner]
                    up = c["k_up"] * g["up"] ** 2
                    back = c["k_back"] * g["back"] ** 2
                    end_slew_cal = c["terms"].get("d_slew") or 50.0
                    far_slew = 31.0 if corner == "SS" else 12.7
                    end_slew = far_slew + (end_slew_cal - far_slew) * (g["back"] / c["g"]["back"]) ** 2
                    d_delay, d_slew = buffer_delay(d_cell[corner], end_slew, args.d_load)
                    base = row[f"{corner} port"] + row[f"{corner} wire driver"] + up + c["terms"]["far"] + back
                    # the measured terms carry the session's derate (late at SS setup, early at FF hold); the
                    # D driver's Liberty delay gets the same
                    entry[corner] = dict(base=base, d=d_delay, slew=d_slew)
                per_bit.append((port, entry))
            row["bits"] = per_bit
            results.append(row)

        return results

    variants = [("release 1.3's legs", geometry)]
    for total in args.equalize or []:
        legs_um = math.sqrt(total / 2)
        variants.append((f"legs equalized at {total:.0f} um2 ({legs_um:.1f} um each)",
                         {p: dict(g, up=legs_um, back=legs_um) for p, g in geometry.items()}))
    for label, variant in variants:
        results = evaluate(variant)
        print()
        print(f"== {label}")
        report(results, sessions, derate, reg)
    return 0


def report(results, sessions, derate, reg):
    # Clock and check terms per session, from the measured worst paths
    print()
    print("predicted worst bit per session (ps); clocks and uncertainty as measured on release 1.3")
    for row in results:
        print(f"D driver {row['driver']}:")
        for (mode, corner), s in sorted(sessions.items()):
            late, early = derate[corner]
            setup, hold = s["max"], s["min"]
            clock_slew = (hold["clock_slew"] or 0.02) * 1000
            if mode == "func" and corner == "SS":
                worst = None
                for port, e in row["bits"]:
                    # measured terms of the calibration bit are late-derated at SS; scale the D driver
                    data = e["SS"]["base"] + e["SS"]["d"] * late
                    setup_time = check_time(reg["SS"], "setup", e["SS"]["slew"], clock_slew)
                    slack = (888.888 - 612.0 - 28.0 + setup["capture"] * 1000 - setup["ref"] * 1000 - data - setup_time)
                    if worst is None or slack < worst[0]:
                        worst = (slack, port, data, setup_time, e["SS"]["slew"])
                print(f"  setup {mode} {corner}: slack {worst[0]:+.1f} on {worst[1]} (data {worst[2]:.1f}, setup time "
                      f"{worst[3]:.1f} at D slew {worst[4]:.1f}; clocks {(setup['ref'] - setup['capture']) * 1000:.1f})")
            worst = None
            for port, e in row["bits"]:
                # hold: the calibration's FF terms are early-derated at FF; at SS the late-derated terms are
                # scaled to early
                if corner == "FF":
                    data = e["FF"]["base"] + e["FF"]["d"] * early
                    slew = e["FF"]["slew"]
                else:
                    data = (e["SS"]["base"] + e["SS"]["d"] * late) * early / late
                    slew = e["SS"]["slew"]
                hold_time = check_time(reg[corner], "hold", slew, clock_slew)
                slack = data + hold["ref"] * 1000 - hold["capture"] * 1000 - 8.0 - hold_time
                if worst is None or slack < worst[0]:
                    worst = (slack, port, data, hold_time, slew)
            print(f"  hold {mode} {corner}: slack {worst[0]:+.1f} on {worst[1]} (data {worst[2]:.1f}, hold time "
                  f"{worst[3]:.1f} at D slew {worst[4]:.1f}; clock gap {(hold['capture'] - hold['ref']) * 1000:.1f}, "
                  f"release 1.3 {hold['slack'] * 1000:+.1f})")


if __name__ == "__main__":
    sys.exit(main())
