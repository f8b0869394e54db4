#!/usr/bin/env python3
import argparse
import re
import sys

NUMBER = re.compile(r"^-?\d+(\.\d+)?$")
HOLD_CELL = re.compile(r"^hold\d+/")
WIRE_CELL = re.compile(r"^header_(wire_near|wire_far|d_driver)_\d+/")


def fail(message):
    sys.exit(f"grade_cost_header: FAIL {message}")


def rows(lines):
    """Report lines as (delay, time, description); delay is None where the line has only a time."""
    for line in lines:
        tokens = line.split()
        numbers = []
        while tokens and NUMBER.match(tokens[0]):
            numbers.append(float(tokens.pop(0)) * 1000)
        if not tokens or not numbers:
            continue
        description = " ".join(tokens)
        if len(numbers) >= 2:
            yield numbers[-2], numbers[-1], description
        else:
            yield None, numbers[-1], description


def parts(text, source):
    """The terms of one path of report_checks -format full_clock_expanded, in ps."""
    lines = text.splitlines()
    start = re.search(r"^Startpoint: (\S+)", text, re.M)
    end = re.search(r"^Endpoint: (\S+)", text, re.M)
    kind = re.search(r"^Path Type: (max|min)", text, re.M)
    if not (start and end and kind):
        fail(f"{source}: no startpoint, endpoint or path type")
    table = list(rows(lines))
    edges = [index for index, row in enumerate(table) if re.match(r"clock \S+ \((rise|fall) edge\)", row[2])]
    arrival = [index for index, row in enumerate(table) if row[2] == "data arrival time"]
    external = [index for index, row in enumerate(table) if row[2].endswith("input external delay")]
    if len(edges) != 2 or len(arrival) < 1 or len(external) != 1:
        fail(f"{source}: expected two clock edges, an arrival and one input delay")
    launch, capture, arrived, delay_at = edges[0], edges[1], arrival[0], external[0]

    # Launch side: the reference pin's clock arrival, then the input delay on it
    reference = table[delay_at - 1]
    if not reference[2].split()[0].endswith("/CLK") and "/" not in reference[2]:
        fail(f"{source}: no reference pin before the input delay ({reference[2]})")
    result = {
        "path": f"{start.group(1)} to {end.group(1)}",
        "check": "setup" if kind.group(1) == "max" else "hold",
        "reference_pin": reference[2].split()[1] if reference[2].startswith(("^", "v")) else reference[2].split()[0],
        "reference_arrival": reference[1] - table[launch][1],
        "input_delay": table[delay_at][0],
    }

    # Data side: each cell's delay with its wire counts with the hold cells,
    # with the grade's wire buffers or, for any other cell, with the port
    # buffer.
    cells = table[delay_at + 1:arrived]
    previous = table[delay_at][1]
    sums = {"hold": 0.0, "wire": 0.0, "port": 0.0}
    counts = {"hold": 0, "wire": 0}
    for row in cells:
        name = row[2].lstrip("^v ")
        step = row[1] - previous
        previous = row[1]
        if HOLD_CELL.match(name):
            sums["hold"] += step
            counts["hold"] += 1
        elif WIRE_CELL.match(name):
            sums["wire"] += step
            counts["wire"] += 1
        else:
            sums["port"] += step
    result["port_buffer"] = sums["port"]
    result["hold_cells"] = sums["hold"]
    result["hold_count"] = counts["hold"]
    result["wire_cells"] = sums["wire"]
    result["wire_count"] = counts["wire"]
    result["arrival"] = table[arrived][1]

    # Capture side
    names = {row[2]: row for row in table[capture:]}
    uncertainty = [index for index, row in enumerate(table) if row[2] == "clock uncertainty" and index > capture]
    if not uncertainty:
        fail(f"{source}: no clock uncertainty on the capture side")
    clock_pin = table[uncertainty[0] - 1]
    result["capture_arrival"] = clock_pin[1] - table[capture][1]
    result["uncertainty"] = abs(table[uncertainty[0]][0])
    library = names.get(f"library {result['check']} time")
    pessimism = names.get("clock reconvergence pessimism")
    if library is None or pessimism is None:
        fail(f"{source}: no library {result['check']} time or reconvergence pessimism")
    result["library_time"] = abs(library[0])
    result["pessimism"] = pessimism[0]
    slack = re.search(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", text, re.M)
    if not slack:
        fail(f"{source}: no slack")
    result["slack"] = float(slack.group(1)) * 1000

    # The terms must give the slack back.
    edge = table[capture][1] - table[launch][1]
    if result["check"] == "setup":
        rebuilt = (edge + result["capture_arrival"] - result["uncertainty"] + result["pessimism"]
                   - result["library_time"] - (result["arrival"] - table[launch][1]))
    else:
        rebuilt = ((result["arrival"] - table[launch][1]) - edge - result["capture_arrival"]
                   - result["uncertainty"] + result["pessimism"] - result["library_time"])
    if abs(rebuilt - result["slack"]) > 0.6:
        fail(f"{source}: the terms give {rebuilt:.1f} ps against a slack of {result['slack']:.1f} ps")
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+", metavar="MODE:CORNER:FILE")
    args = parser.parse_args()

    columns = []
    for entry in args.reports:
        mode, corner, path = entry.split(":", 2)
        with open(path) as handle:
            text = handle.read()
        paths = [chunk for chunk in re.split(r"(?=^Startpoint: )", text, flags=re.M) if chunk.startswith("Startpoint")]
        if len(paths) != 2:
            fail(f"{path}: expected one setup and one hold path, found {len(paths)}")
        for chunk in paths:
            found = parts(chunk, path)
            if found["check"] == "setup" and corner != "SS":
                continue
            columns.append((f"{found['check']} {corner} {mode}", found))

    terms = [
        ("Path", lambda part: part["path"]),
        ("Reference pin", lambda part: part["reference_pin"]),
        ("Reference arrival", lambda part: f"{part['reference_arrival']:.1f}"),
        ("Input delay", lambda part: f"{part['input_delay']:.1f}"),
        ("Port buffer, pin wire and other cells", lambda part: f"{part['port_buffer']:.1f}"),
        ("Hold cells", lambda part: f"{part['hold_cells']:.1f} ({part['hold_count']})"),
        ("Wire buffers, D driver and their wires", lambda part: f"{part['wire_cells']:.1f} ({part['wire_count']})"),
        ("Capture clock at the port register", lambda part: f"{part['capture_arrival']:.1f}"),
        ("Uncertainty", lambda part: f"{part['uncertainty']:.1f}"),
        ("Reconvergence pessimism", lambda part: f"{part['pessimism']:.1f}"),
        ("Setup or hold time", lambda part: f"{part['library_time']:.1f}"),
        ("Slack", lambda part: f"{part['slack']:+.1f}"),
    ]
    for name, column in columns:
        print(f"== {name}")
        for term, value in terms:
            print(f"   {term:36} {value(column)}")


if __name__ == "__main__":
    main()
