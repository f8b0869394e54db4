#!/usr/bin/env python3
import argparse
import bisect
import gzip
import json
import os
import re
import sys

# Port groups of the core clock, as the chip sees them
INPUT_GROUPS = {"hdr_ input": r"hdr_(data|handle|valid)\b", "res_ input": r"res_ready$"}
OUTPUT_GROUPS = {"hdr_ready output": r"hdr_ready$", "res_ output": r"res_(valid|data)\b"}


class CheckError(Exception):
    pass


# LIBERTY
def number_list(text):
    return [float(value) for value in text.replace("\\", "").replace('"', "").split(",") if value.strip()]


def table_values(body):
    rows = re.findall(r'"([^"]*)"', re.search(r"values\s*\((.*?)\)\s*;", body, re.S).group(1))
    return [number_list(row) for row in rows]


def read_templates(text):
    templates = {}
    for match in re.finditer(r"lu_table_template\s*\(\s*(\w+)\s*\)\s*\{(.*?)\}", text, re.S):
        variables = re.findall(r"variable_\d\s*:\s*(\w+)\s*;", match.group(2))
        indices = [number_list(index) for index in re.findall(r'index_\d\s*\(\s*"([^"]*)"\s*\)', match.group(2))]
        templates[match.group(1)] = (variables, indices)
    return templates


def make_table(templates, template, body):
    if template == "scalar":
        return {"variables": [], "indices": [], "values": table_values(body)}
    if template not in templates:
        raise CheckError(f"table template {template} is not defined")
    variables, indices = templates[template]
    own = [number_list(index) for index in re.findall(r'index_\d\s*\(\s*"([^"]*)"\s*\)', body)]
    return {"variables": variables, "indices": own or indices, "values": table_values(body)}


def interpolate(points, values, x):
    if len(points) == 1:
        return values[0]
    i = max(1, min(len(points) - 1, bisect.bisect_left(points, x)))
    x0, x1 = points[i - 1], points[i]
    return values[i - 1] + (values[i] - values[i - 1]) * (x - x0) / (x1 - x0)


def lookup(table, **axes):
    variables, indices, values = table["variables"], table["indices"], table["values"]
    for variable in variables:
        if variable not in axes:
            raise CheckError(f"no value for table axis {variable}")
    if not variables:
        return values[0][0]
    if len(variables) == 1:
        row = values[0] if len(values) == 1 else [row[0] for row in values]
        return interpolate(indices[0], row, axes[variables[0]])
    column = [interpolate(indices[1], row, axes[variables[1]]) for row in values]
    return interpolate(indices[0], column, axes[variables[0]])


def read_block_liberty(path):
    """Pins of a block's timing view with their capacitance and timing groups."""
    text = open(path).read()
    unit = re.search(r'time_unit\s*:\s*"1(ps|ns)"', text)
    if not unit:
        raise CheckError(f"{path} gives no time unit")
    scale = 1.0 if unit.group(1) == "ps" else 1000.0
    templates = read_templates(text)
    pins = {}
    for match in re.finditer(r'\n\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{(.*?)\n    \}', text, re.S):
        name, body = match.group(1), match.group(2)
        capacitance = re.search(r"\n\s*capacitance\s*:\s*(\S+)\s*;", body)
        capacitance = float(capacitance.group(1)) if capacitance else 0.0
        loads = {}
        for edge in ("rise", "fall"):
            bounds = re.search(rf"\n\s*{edge}_capacitance_range\s*\(\s*([^,\s]+)\s*,\s*([^)\s]+)\s*\)", body)
            loads[edge] = {"min": float(bounds.group(1)), "max": float(bounds.group(2))} if bounds else \
                {"min": capacitance, "max": capacitance}
        direction = re.search(r"direction\s*:\s*(\w+)\s*;", body)
        arcs = []
        for group in re.split(r"\n\s*timing\s*\(\s*\)\s*\{", body)[1:]:
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', group)
            kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", group)
            condition = re.search(r"\n\s*sdf_cond\s*:", group)
            tables = {}
            for table in re.finditer(r"(\w+)\s*\(\s*(\w+)\s*\)\s*\{(.*?)\}", group, re.S):
                tables[table.group(1)] = make_table(templates, table.group(2), table.group(3))
                for row in tables[table.group(1)]["values"]:
                    row[:] = [value * scale for value in row]
            arcs.append({"related": related.group(1) if related else None,
                         "type": kind.group(1) if kind else "combinational", "early": bool(condition),
                         "tables": tables})
        pins[name] = {"loads": loads,
                      "direction": direction.group(1) if direction else "", "arcs": arcs}
    if not pins:
        raise CheckError(f"no pins in {path}")
    return pins


def read_driver(path, cell, pin):
    """Delay and transition tables of a kit cell's output pin, in ps."""
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as stream:
        text = stream.read()
    unit = re.search(r'time_unit\s*:\s*"1(ps|ns)"', text)
    scale = 1.0 if unit and unit.group(1) == "ps" else 1000.0
    templates = read_templates(text)
    start = re.search(rf"\n\s*cell\s*\(\s*\"?{re.escape(cell)}\"?\s*\)\s*\{{", text)
    if not start:
        raise CheckError(f"no cell {cell} in {path}")
    body = text[start.end():]
    body = body[:re.search(r"\n\s*cell\s*\(", body).start()] if re.search(r"\n\s*cell\s*\(", body) else body
    output = re.search(rf"\n\s*pin\s*\(\s*\"?{re.escape(pin)}\"?\s*\)\s*\{{(.*)", body, re.S)
    if not output:
        raise CheckError(f"no pin {pin} on {cell} in {path}")
    tables = {}
    for table in re.finditer(r"(cell_rise|cell_fall|rise_transition|fall_transition)\s*\(\s*(\w+)\s*\)\s*\{(.*?)\}",
                             output.group(1), re.S):
        if table.group(1) not in tables:
            tables[table.group(1)] = make_table(templates, table.group(2), table.group(3))
            for row in tables[table.group(1)]["values"]:
                row[:] = [value * scale for value in row]
    if len(tables) != 4:
        raise CheckError(f"{cell}/{pin} in {path} lacks delay or transition tables")
    return tables


def drive(driver, pin, side):
    # The timer counts only the load-dependent part of a driving cell's
    # delay, so the delay into zero load is taken off. The early side loads
    # the driver with the low end of the pin's capacitance range.
    result = {}
    for edge in ("rise", "fall"):
        load = pin["loads"][edge][side]
        delay = driver[f"cell_{edge}"]
        full = lookup(delay, input_net_transition=0.0, total_output_net_capacitance=load)
        empty = lookup(delay, input_net_transition=0.0, total_output_net_capacitance=0.0)
        slew = lookup(driver[f"{edge}_transition"], input_net_transition=0.0, total_output_net_capacitance=load)
        result[edge] = (full - empty, slew)
    return result


# SIGN-OFF
def read_effective_sdc(path, clock):
    text = open(path).read().replace("\\\n", " ")
    period = re.search(rf"create_clock -name {clock} -period (\S+)", text)
    setup = re.search(rf"set_clock_uncertainty -setup (\S+) {clock}\b", text)
    hold = re.search(rf"set_clock_uncertainty -hold (\S+) {clock}\b", text)
    if not (period and setup and hold):
        raise CheckError(f"{path}: no period or uncertainty for {clock}")
    delays = {}
    pattern = (r"set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) -add_delay"
               r"(?: -reference_pin \[get_pins \{(\S+)\}\])? \[get_ports \{(\S+)\}\]")
    for kind, value, port_clock, side, reference, port in re.findall(pattern, text):
        if port_clock == clock:
            delays[(port, side)] = (kind, float(value) * 1000, reference)
    loads = {port: float(value) for value, port in
             re.findall(r"set_load -pin_load (\S+) \[get_ports \{(\S+)\}\]", text)}
    drivers = {port: (cell, pin) for cell, pin, port in
               re.findall(r"set_driving_cell -lib_cell (\S+) -pin \{(\S+)\} .*?\[get_ports \{(\S+)\}\]", text)}
    derates = {side: float(value) for side, value in re.findall(r"set_timing_derate -(early|late) (\S+)\s*$", text, re.M)}
    if set(derates) != {"early", "late"}:
        raise CheckError(f"{path}: no early and late derate for the whole design")
    return {"period": float(period.group(1)) * 1000, "setup": float(setup.group(1)) * 1000,
            "hold": float(hold.group(1)) * 1000, "delays": delays, "loads": loads, "drivers": drivers,
            "derates": derates}


def read_paths(path):
    text = open(path).read()
    return [block for block in re.split(r"\n(?=Startpoint: )", text) if block.startswith("Startpoint: ")]


def clock_port_arrivals(paths, clock):
    """Arrival and transition at the clock port, late on the launch side and early on the capture side."""
    for block in paths:
        if f"clocked by {clock})" not in block.split("Path Group")[0]:
            continue
        rows = re.findall(rf"^\s+\d+\s+\S+\s+(\S+)\s+(\S+)\s+\S+ \^ {clock} \(in\)$", block, re.M)
        if len(rows) == 2 and "Path Type: max" in block:
            (late_slew, late), (early_slew, early) = rows
            return {"late": (float(late) * 1000, float(late_slew) * 1000),
                    "early": (float(early) * 1000, float(early_slew) * 1000)}
    raise CheckError(f"no path of {clock} in the setup report shows the clock port")


def reference_arrival(paths, reference):
    """Arrival at the reference pin that sign-off adds a port delay to."""
    for block in paths:
        if "input external delay" not in block:
            continue
        before = block.split("input external delay")[0].splitlines()
        for line in reversed(before[:-1]):
            fields = line.split()
            if len(fields) >= 4 and fields[-2] == reference:
                return float(fields[-4]) * 1000
    return None


def read_slacks(path):
    slacks = []
    with open(path) as stream:
        for line in stream:
            if not line.startswith("slack\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 6:
                raise CheckError(f"{path}: unreadable slack line: {line.strip()}")
            side, kind, value, end = fields[1], fields[2].replace(" ", "_"), fields[4], fields[5]
            start = fields[6] if len(fields) > 6 else ""
            slacks.append((side, kind, float(value) * 1000, end, start))
    if not slacks:
        raise CheckError(f"{path} holds no slack lines")
    return slacks


def read_references(path, clock):
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "reference" and fields[1] == clock:
                return fields[2], float(fields[3]) * 1000
    raise CheckError(f"{path} gives no reference pin for {clock}")


# TIMING FROM THE LIBERTY
def arc(pin, related, kind, side="max"):
    # The router's timing model writes an arc twice where its early and late
    # times differ, and marks the early one with an sdf_cond.
    found = [candidate for candidate in pin["arcs"] if candidate["related"] == related and candidate["type"] == kind]
    if len(found) <= 1:
        return found[0] if found else None
    chosen = [candidate for candidate in found if candidate["early"] == (side == "min")]
    if len(found) != 2 or len(chosen) != 1:
        raise CheckError(f"{len(found)} {kind} arcs from {related} and no single {side} one")
    return chosen[0]


def input_slack(pin, clock, edge_arrivals, reference, sdc, port, check):
    """Worst slack of one input over both data edges, in the clock port's frame."""
    kind = "setup_rising" if check == "setup" else "hold_rising"
    timing = arc(pin, clock["name"], kind)
    if timing is None:
        return None
    capture = clock["early" if check == "setup" else "late"]
    side = "max" if check == "setup" else "min"
    if (port, side) not in sdc["delays"]:
        raise CheckError(f"sign-off gives {port} no {side} input delay")
    external = sdc["delays"][(port, side)][1]
    worst = None
    for edge in ("rise", "fall"):
        table = timing["tables"].get(f"{edge}_constraint")
        if table is None:
            continue
        driver_delay, slew = edge_arrivals[edge]
        driver_delay *= sdc["derates"]["late" if check == "setup" else "early"]
        constraint = lookup(table, related_pin_transition=capture[1], constrained_pin_transition=slew)
        arrival = reference + external + driver_delay
        if check == "setup":
            slack = sdc["period"] + capture[0] - sdc["setup"] - constraint - arrival
        else:
            slack = arrival - capture[0] - constraint - sdc["hold"]
        worst = slack if worst is None else min(worst, slack)
    return worst


def output_slack(pin, clock, reference, sdc, port, check):
    timing = arc(pin, clock["name"], "rising_edge", "max" if check == "setup" else "min")
    if timing is None:
        return None
    launch = clock["late" if check == "setup" else "early"]
    side = "max" if check == "setup" else "min"
    derate = "late" if check == "setup" else "early"
    if (port, side) not in sdc["delays"]:
        raise CheckError(f"sign-off gives {port} no {side} output delay")
    external = sdc["delays"][(port, side)][1]
    load = sdc["loads"].get(port)
    if load is None:
        raise CheckError(f"sign-off gives {port} no load")
    worst = None
    for edge in ("rise", "fall"):
        table = timing["tables"].get(f"cell_{edge}")
        if table is None:
            continue
        # A chip's timer derates the model's delay arcs like any cell's, but
        # not its setup and hold checks. The model is written accordingly, with
        # its delays underated and its checks derated.
        delay = sdc["derates"][derate] * lookup(table, input_net_transition=launch[1],
                                                total_output_net_capacitance=load)
        arrival = launch[0] + delay
        if check == "setup":
            slack = sdc["period"] + reference - external - sdc["setup"] - arrival
        else:
            slack = arrival - (reference - external) - sdc["hold"]
        worst = slack if worst is None else min(worst, slack)
    return worst


# CHECK
def check_corner(label, liberty, signoff_dir, cell_library, clock_name, tolerance):
    for name in ("effective.sdc", "setup.rpt", "hold.rpt", "sta.tsv"):
        if not os.path.isfile(os.path.join(signoff_dir, name)):
            raise CheckError(f"{signoff_dir} has no {name}")
    pins = read_block_liberty(liberty)
    sdc = read_effective_sdc(os.path.join(signoff_dir, "effective.sdc"), clock_name)
    setup_paths = read_paths(os.path.join(signoff_dir, "setup.rpt"))
    hold_paths = read_paths(os.path.join(signoff_dir, "hold.rpt"))
    slacks = read_slacks(os.path.join(signoff_dir, "sta.tsv"))
    reference_pin, reference_mean = read_references(os.path.join(signoff_dir, "sta.tsv"), clock_name)

    # Sign-off adds a port delay to the reference pin's late arrival for
    # setup and its early one for hold. The mean lies midway between them.
    late = reference_arrival(setup_paths, reference_pin)
    if late is None:
        raise CheckError(f"no input path in {signoff_dir}/setup.rpt shows the reference pin {reference_pin}")
    early = 2 * reference_mean - late
    printed_early = reference_arrival(hold_paths, reference_pin)
    if printed_early is not None and abs(printed_early - early) > 0.5:
        raise CheckError(f"reference pin early arrival {printed_early:.1f} ps in hold.rpt, "
                         f"{early:.1f} ps from the mean")
    port_clock = clock_port_arrivals(setup_paths, clock_name)
    if clock_name not in pins:
        raise CheckError(f"{liberty} has no pin {clock_name}")

    # Clock at the view's pin
    # Sign-off's arrival at the clock port already holds the delay of the
    # port's own net to the tree's first buffer, because the timer puts a
    # driving cell's delay on the wires from the port. The view holds that net
    # again inside its clock arcs, so the clock is driven here into the
    # view's pin capacitance, as a chip's timer drives it.
    clock_driver = sdc["drivers"].get(clock_name)
    if clock_driver is None:
        raise CheckError(f"sign-off gives {clock_name} no driving cell")
    clock = {"name": clock_name}
    for derate, side in (("late", "max"), ("early", "min")):
        delay, slew = drive(cell_library(clock_driver), pins[clock_name], side)["rise"]
        clock[derate] = (delay * sdc["derates"][derate], slew)

    # Clock insertion in the view
    tree = {}
    for kind in ("min_clock_tree_path", "max_clock_tree_path"):
        timing = arc(pins[clock_name], clock_name, kind) or arc(pins[clock_name], None, kind)
        if timing is None:
            raise CheckError(f"{liberty}: {clock_name} has no {kind}")
        tree[kind] = lookup(timing["tables"]["cell_rise"], input_net_transition=clock["late"][1])
    print(f"{label}: reference {reference_pin} mean {reference_mean:.1f} late {late:.1f} early {early:.1f} ps, "
          f"clock port late {port_clock['late'][0]:.1f} early {port_clock['early'][0]:.1f} ps, "
          f"at the view's pin late {clock['late'][0]:.1f} early {clock['early'][0]:.1f} ps")
    print(f"{label}: view insertion at {clock['late'][1]:.1f} ps clock slew min {tree['min_clock_tree_path']:.1f} "
          f"max {tree['max_clock_tree_path']:.1f} ps, sign-off reference from the pin "
          f"{reference_mean - (port_clock['late'][0] + port_clock['early'][0]) / 2:.1f} ps")

    rows = []
    for group, pattern in INPUT_GROUPS.items():
        ports = [port for port, pin in pins.items() if pin["direction"] == "input" and re.match(pattern, port)]
        if not ports:
            raise CheckError(f"{liberty} has no {group} pins")
        for check, side, kind, reference in (("setup", "max", "setup", late), ("hold", "min", "hold", early)):
            view = {}
            for port in ports:
                driver_cell = sdc["drivers"].get(port)
                if driver_cell is None:
                    raise CheckError(f"sign-off gives {port} no driving cell")
                edges = drive(cell_library(driver_cell), pins[port], side)
                slack = input_slack(pins[port], clock, edges, reference, sdc, port, check)
                if slack is None:
                    raise CheckError(f"{liberty}: {port} has no {check} arc to {clock_name}")
                view[port] = slack
            signed = [(value, start) for line_side, line_kind, value, end, start in slacks
                      if line_side == side and line_kind == kind and start in view]
            rows.append((group, check, view, signed))
    for group, pattern in OUTPUT_GROUPS.items():
        ports = [port for port, pin in pins.items() if pin["direction"] == "output" and re.match(pattern, port)]
        if not ports:
            raise CheckError(f"{liberty} has no {group} pins")
        for check, side, kind, reference in (("setup", "max", "output_setup", late), ("hold", "min", "output_hold", early)):
            view = {}
            for port in ports:
                slack = output_slack(pins[port], clock, reference, sdc, port, check)
                if slack is None:
                    raise CheckError(f"{liberty}: {port} has no clock-to-output arc from {clock_name}")
                view[port] = slack
            signed = [(value, end) for line_side, line_kind, value, end, start in slacks
                      if line_side == side and line_kind == kind and end in view]
            rows.append((group, check, view, signed))

    failed = 0
    for group, check, view, signed in rows:
        if not signed:
            raise CheckError(f"{signoff_dir}/sta.tsv has no {check} slack of the {group} ports")
        signoff_slack, signoff_port = min(signed)
        view_port = min(view, key=view.get)
        difference = view[view_port] - signoff_slack
        status = "pass" if abs(difference) <= tolerance else "FAIL"
        failed += status == "FAIL"
        print(f"{label:4} {group:17} {check:5} {signoff_slack:9.1f} {signoff_port:22} "
              f"{view[view_port]:9.1f} {view_port:22} {difference:+7.1f}  {status}")
    return failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", nargs=4, action="append", required=True,
                        metavar=("LABEL", "LIBERTY", "SIGNOFF_DIR", "CELL_LIBRARY"))
    parser.add_argument("--report", required=True, help="the sign-off run's report.json")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--tolerance", type=float, default=5.0, help="ps")
    args = parser.parse_args()

    failed = 0
    try:
        report = json.load(open(args.report))
        if "slack" not in report.get("checks", {}):
            raise CheckError(f"{args.report} holds no slack check")
        print(f"{'':4} {'ports':17} {'check':5} {'sign-off':>9} {'worst port':22} {'view':>9} {'worst port':22} "
              f"{'diff':>7}  (ps)")
        for label, liberty, signoff_dir, library in args.corner:
            cache = {}

            def cell_library(driver, library=library):
                if driver not in cache:
                    cache[driver] = read_driver(library, *driver)
                return cache[driver]

            failed += check_corner(label, liberty, signoff_dir, cell_library, args.clock, args.tolerance)
    except (CheckError, OSError, ValueError, KeyError, AttributeError, ZeroDivisionError) as error:
        print(f"check_liberty_ports: FAIL {error}")
        return 1
    if failed:
        print(f"check_liberty_ports: FAIL {failed} port groups differ from sign-off by more than {args.tolerance} ps")
        return 1
    print(f"check_liberty_ports: pass, every port group within {args.tolerance} ps of sign-off")
    return 0


if __name__ == "__main__":
    sys.exit(main())
