#!/usr/bin/env python3
"""Holds a placed partition and the flow's settings to the floorplan and scan targets."""

import argparse
import fnmatch
import re
import subprocess
import sys
import tomllib

TARGET_UTILIZATION = 0.53
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
EDGE_OF_ORIENT = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX"}


def read_settings(path):
    """Runs the settings file in tclsh and returns its variables, lists as Python lists."""
    script = (
        f"source {{{path}}}\n"
        "foreach name [lsort [info globals]] {\n"
        "  if {[array exists ::$name] || [string match tcl* $name]} continue\n"
        "  if {$name in {argc argv argv0 env auto_path errorCode errorInfo}} continue\n"
        "  puts \"$name\\t[join [set ::$name] \\x1f]\"\n"
        "}\n"
    )
    output = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    settings = {}
    for line in output.splitlines():
        name, value = line.split("\t", 1)
        words = value.split("\x1f")
        settings[name] = words if len(words) != 1 else words[0]
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": []}
    section = None
    statement = ""
    with open(path) as source:
        for line in source:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                design["units"] = int(stripped.split()[3])
            elif stripped.startswith("ROW "):
                words = stripped.split()
                design["rows"].append((words[2], int(words[3]), int(words[4]), int(words[7]), int(words[11])))
            elif stripped.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", stripped)]
                design["die"] = numbers[:4]
            elif re.match(r"^(COMPONENTS|PINS|NETS|SPECIALNETS) ", stripped):
                section = stripped.split()[0]
            elif stripped.startswith("END "):
                section = None
            elif section:
                statement += " " + stripped
                if stripped.endswith(";"):
                    parse_statement(design, section, statement.strip())
                    statement = ""
    return design


def parse_statement(design, section, text):
    if not text.startswith("- "):
        return
    words = text.split()
    name = words[1]
    if section == "COMPONENTS":
        match = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
        place = None
        if match:
            place = (match.group(1), int(match.group(2)), int(match.group(3)), match.group(4))
        design["components"][name] = {"master": words[2], "place": place}
    elif section == "PINS":
        net = re.search(r"\+ NET (\S+)", text).group(1)
        layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        match = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
        design["pins"][name] = {"net": net, "special": "+ SPECIAL" in text,
                                "layers": layers, "place": match.groups() if match else None}
    elif section == "NETS":
        connections = re.findall(r"\( (\S+) (\S+) \)", text)
        design["nets"][name] = connections


def pin_box(pin, units):
    status, x, y, orient = pin["place"]
    x, y = int(x), int(y)
    boxes = []
    for layer, x1, y1, x2, y2 in pin["layers"]:
        x1, y1, x2, y2 = int(x1), int(y1), int(x2), int(y2)
        if orient == "N":
            box = (x + x1, y + y1, x + x2, y + y2)
        elif orient == "S":
            box = (x - x2, y - y2, x - x1, y - y1)
        elif orient == "E":
            box = (x + y1, y - x2, x + y2, y - x1)
        else:
            box = (x - y2, y + x1, x - y1, y + x2)
        boxes.append((layer, box))
    return boxes


def check(args):
    failures = []
    settings = read_settings(args.settings)
    with open(args.limits, "rb") as file:
        limits = tomllib.load(file)
    sizes = read_lef_sizes(args.lef)
    design = read_def(args.def_file)
    units = design["units"]
    die = design["die"]
    margin = float(settings["core_margin"]) * units
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / units ** 2

    # SETTINGS
    tolerance = float(settings["utilization_tolerance"])
    if abs(float(settings["utilization"]) - TARGET_UTILIZATION) > 1e-9:
        failures.append(f"settings: utilization {settings['utilization']} is not {TARGET_UTILIZATION}")
    top_layer = limits.get("routing", {}).get("top_layer")
    if settings["max_routing_layer"] != top_layer:
        failures.append(f"settings: top routing layer {settings['max_routing_layer']} is not {top_layer}")
    if LAYERS.index(settings["min_routing_layer"]) > LAYERS.index(settings["max_routing_layer"]):
        failures.append("settings: routing layers out of order")
    if settings["pin_strap_layer"] != top_layer:
        failures.append(f"settings: supply pins on {settings['pin_strap_layer']}, not {top_layer}")
    if int(settings["scan_max_length"]) > 250:
        failures.append(f"settings: chains of {settings['scan_max_length']} flops exceed 250")

    # UTILIZATION
    macros = {}
    cell_area = 0.0
    for name, component in design["components"].items():
        master = component["master"]
        if master not in sizes:
            failures.append(f"{name}: no LEF size for {master}")
            continue
        width, height = sizes[master]
        if component["place"] is None:
            failures.append(f"{name} is not placed")
            continue
        if master in settings["macro_cells"]:
            macros[name] = component
        cell_area += width * height
    utilization = cell_area / core_area
    print(f"check_floorplan: utilization {100 * utilization:.1f}% "
          f"(target {100 * TARGET_UTILIZATION:.0f}% +- {100 * tolerance:.0f}), core {core_area:.0f} um2")
    if abs(utilization - TARGET_UTILIZATION) > tolerance:
        failures.append(f"utilization {100 * utilization:.1f}% is outside "
                        f"{100 * TARGET_UTILIZATION:.0f}% +- {100 * tolerance:.0f}")

    # MACROS
    boxes = {}
    for name, component in macros.items():
        status, x, y, orient = component["place"]
        width, height = sizes[component["master"]]
        box = (x, y, x + round(width * units), y + round(height * units))
        boxes[name] = box
        if status != "FIXED" and status != "COVER" and status != "PLACED":
            failures.append(f"macro {name} is {status}")
        if EDGE_OF_ORIENT.get(orient) not in ("R0", "MY"):
            failures.append(f"macro {name} stands in {orient}, not R0 or MY")
        if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]:
            failures.append(f"macro {name} lies outside the core")
    expected = len(settings["macro_pairs"]) * 2
    if len(macros) != expected:
        failures.append(f"{len(macros)} macros, the settings place {expected}")
    row = sorted(macros, key=lambda name: boxes[name][0])
    for index in range(0, len(row) - 1, 2):
        west, east = row[index], row[index + 1]
        if macros[west]["place"][3] != "FN" or macros[east]["place"][3] != "N":
            failures.append(f"macros {west} and {east} do not face each other (MY then R0)")
        if boxes[east][0] <= boxes[west][2]:
            failures.append(f"macros {west} and {east} leave no channel")
    for name, box in boxes.items():
        if core[3] - box[3] > 0.1 * units:
            failures.append(f"macro {name} is not on the outer edge")

    # KEEP-OUTS
    # Rows must stay off each macro by the halo. Movable cells are held to it
    # only once they are legal, after detailed placement.
    halo = float(settings["macro_halo"]) * units
    keep_outs = {macro: (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
                 for macro, box in boxes.items()}

    def inside_keep_out(x1, y1, x2, y2):
        for macro, box in keep_outs.items():
            if x1 < box[2] - 1 and x2 > box[0] + 1 and y1 < box[3] - 1 and y2 > box[1] + 1:
                return macro
        return None

    for site, x, y, count, step in design["rows"]:
        width, height = sizes[site]
        macro = inside_keep_out(x, y, x + count * step, y + height * units)
        if macro:
            failures.append(f"row at {x / units:.2f} {y / units:.2f} enters the keep-out of {macro}")
    for name, component in design["components"].items():
        if name in macros or component["place"] is None or component["master"] not in sizes:
            continue
        status, x, y, orient = component["place"]
        if status != "FIXED" and not args.legal:
            continue
        width, height = sizes[component["master"]]
        macro = inside_keep_out(x, y, x + width * units, y + height * units)
        if macro:
            failures.append(f"{name} lies within {settings['macro_halo']} um of macro {macro}")

    # PINS
    edge = settings["spine_edge"]
    for name, pin in design["pins"].items():
        if pin["place"] is None:
            failures.append(f"pin {name} is not placed")
            continue
        for layer, box in pin_box(pin, units):
            if layer in LAYERS and LAYERS.index(layer) > LAYERS.index(top_layer):
                failures.append(f"pin {name} on {layer}, above {top_layer}")
        if pin["special"]:
            continue
        shapes = [box for layer, box in pin_box(pin, units)]
        touches = {
            "bottom": any(box[1] <= die[1] for box in shapes),
            "top": any(box[3] >= die[3] for box in shapes),
            "left": any(box[0] <= die[0] for box in shapes),
            "right": any(box[2] >= die[2] for box in shapes),
        }
        if not touches[edge] or any(touches[other] for other in touches if other != edge):
            failures.append(f"pin {name} is not on the {edge} edge")

    # SCAN CHAINS
    # A chain may pass buffers and inverters that repair put in; these are
    # followed to the next scan input or scan output.
    flops = {name for name, component in design["components"].items()
             if component["master"].startswith("SDF")}
    repeaters = {name for name, component in design["components"].items()
                 if component["master"].startswith(("BUF", "INV", "HB"))}
    net_of_pin = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            net_of_pin[(instance, pin)] = net

    def next_stops(net):
        stops = []
        seen = set()
        pending = [net]
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in design["nets"].get(current, []):
                if instance in flops and pin == "SI":
                    stops.append(instance)
                elif instance == "PIN" and pin.startswith(settings["scan_out_port"] + "["):
                    stops.append(pin)
                elif instance in repeaters and pin == "A" and (instance, "Y") in net_of_pin:
                    pending.append(net_of_pin[(instance, "Y")])
        return stops

    stitched = set()
    chains = 0
    lengths = []
    for name, pin in design["pins"].items():
        match = re.fullmatch(re.escape(settings["scan_in_port"]) + r"\[(\d+)\]", name)
        if not match:
            continue
        chains += 1
        chain = match.group(1)
        order = []
        end = None
        stops = next_stops(pin["net"])
        while True:
            if len(stops) != 1:
                failures.append(f"chain {chain} has {len(stops)} ways on after {len(order)} flops")
                break
            stop = stops[0]
            if stop not in flops:
                end = stop
                break
            if stop in stitched:
                failures.append(f"chain {chain} meets {stop} twice")
                break
            stitched.add(stop)
            order.append(stop)
            stops = next_stops(net_of_pin.get((stop, "QN")))
        if end != f"{settings['scan_out_port']}[{chain}]":
            failures.append(f"chain {chain} ends at {end}, not at its own scan output")
        lengths.append(len(order))
        if len(order) > int(settings["scan_max_length"]):
            failures.append(f"chain {chain} holds {len(order)} flops")
        if order and fnmatch.fnmatchcase(order[-1].replace("\\", ""), settings["sync_first_stage"]):
            failures.append(f"chain {chain} ends on the synchronizer stage {order[-1]}")
    if chains != int(settings["scan_chains"]):
        failures.append(f"{chains} chains, the settings ask for {settings['scan_chains']}")
    left_out = flops - stitched
    if left_out:
        failures.append(f"{len(left_out)} scan flops in no chain, such as {sorted(left_out)[0]}")
    if lengths:
        print(f"check_floorplan: {len(stitched)} flops in {chains} chains of "
              f"{min(lengths)} to {max(lengths)} (at most {settings['scan_max_length']})")

    for failure in failures[:50]:
        print(f"check_floorplan: FAIL {failure}")
    if failures:
        print(f"check_floorplan: {len(failures)} failures")
        return 1
    print("check_floorplan: pass")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--legal", action="store_true", help="the cells are legally placed")
    parser.add_argument("def_file")
    return check(parser.parse_args())


if __name__ == "__main__":
    sys.exit(main())
