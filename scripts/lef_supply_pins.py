#!/usr/bin/env python3
import argparse
import re
import sys

NETS = ("VDD", "VSS")
STRAP_LAYER = "M9"
BUMP_LAYER = "Pad"


def fail(message):
    print(f"lef_supply_pins: FAIL {message}")
    sys.exit(1)


def def_straps(path):
    """M9 stripes of each supply net in the DEF, as rectangles in um."""
    straps = {net: set() for net in NETS}
    units = None
    net = None
    inside = False
    wire = re.compile(r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)")
    with open(path) as stream:
        for line in stream:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("SPECIALNETS"):
                inside = True
                continue
            if line.startswith("END SPECIALNETS"):
                break
            if not inside:
                continue
            head = re.match(r"\s*- (\S+)", line)
            if head:
                net = head.group(1) if head.group(1) in NETS else None
            if net is None:
                continue
            match = wire.search(line)
            if not match or match.group(1) != STRAP_LAYER:
                continue
            width = int(match.group(2))
            x1, y1 = int(match.group(3)), int(match.group(4))
            x2 = x1 if match.group(5) == "*" else int(match.group(5))
            y2 = y1 if match.group(6) == "*" else int(match.group(6))
            if x1 == x2:
                rect = (x1 - width // 2, min(y1, y2), x1 + width // 2, max(y1, y2))
            elif y1 == y2:
                rect = (min(x1, x2), y1 - width // 2, max(x1, x2), y1 + width // 2)
            else:
                fail(f"diagonal {STRAP_LAYER} stripe on {net}: {line.strip()}")
            straps[net].add(tuple(round(value / units, 3) for value in rect))
    if units is None:
        fail(f"no UNITS line in {path}")
    return straps


def feed_points(path):
    """Feed points of each net from the power source list."""
    points = {net: [] for net in NETS}
    net = None
    with open(path) as stream:
        for line in stream:
            head = re.match(r"sources\.(\S+) = \[", line)
            if head:
                net = head.group(1)
                if net not in NETS:
                    fail(f"unknown supply {net} in {path}")
                continue
            point = re.match(r'\s*\["(\S+)", (\S+), (\S+)\],?', line)
            if point and net:
                points[net].append((float(point.group(2)), float(point.group(3))))
            elif line.strip() == "]":
                net = None
    return points


def bumps(points, size):
    """Group feed points that lie under one bump, and give each bump's outline."""
    groups = []
    for x, y in sorted(points):
        for group in groups:
            if abs(x - group[0][0]) < size and abs(y - group[0][1]) < size:
                group.append((x, y))
                break
        else:
            groups.append([(x, y)])
    outlines = []
    for group in groups:
        xs = [x for x, _ in group]
        ys = [y for _, y in group]
        centre_x = (min(xs) + max(xs)) / 2
        centre_y = (min(ys) + max(ys)) / 2
        half = size / 2
        outlines.append((centre_x - half, centre_y - half, centre_x + half, centre_y + half))
    return outlines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--abstract", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--sources", required=True)
    parser.add_argument("--bump-size", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.abstract).read()
    size = re.search(r"\n  SIZE (\S+) BY (\S+) ;", text)
    if not size:
        fail(f"no SIZE in {args.abstract}")
    width, height = float(size.group(1)), float(size.group(2))
    straps = def_straps(args.def_file)
    points = feed_points(args.sources)

    # SUPPLY PINS
    # The abstract gives each supply every shape of its grid, from the M1
    # rails up, under the outline-wide obstructions. The chip joins the block
    # only from above, so a supply keeps its M9 straps, which must be the
    # DEF's own, and gains a port of class BUMP at each bump that feeds it.
    for net in NETS:
        pin = re.search(rf"\n  PIN {net}\n(.*?)\n  END {net}\n", text, re.S)
        if not pin:
            fail(f"the abstract has no pin {net}")
        body = pin.group(1)
        abstract_straps = set()
        layer = None
        for line in body.splitlines():
            found = re.match(r"\s*LAYER (\S+) ;", line)
            if found:
                layer = found.group(1)
            rect = re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
            if rect and layer == STRAP_LAYER:
                abstract_straps.add(tuple(round(float(value), 3) for value in rect.groups()))
        if not straps[net]:
            fail(f"the DEF has no {STRAP_LAYER} stripes on {net}")
        if abstract_straps != straps[net]:
            fail(f"{net}: the abstract has {len(abstract_straps)} {STRAP_LAYER} straps and the DEF "
                 f"{len(straps[net])}, {len(abstract_straps ^ straps[net])} differ")
        if not points[net]:
            fail(f"no feed points of {net} in {args.sources}")

        sites = bumps(points[net], args.bump_size)
        for site in sites:
            if site[0] < 0 or site[1] < 0 or site[2] > width or site[3] > height:
                fail(f"{net} bump at {site} reaches past the outline {width} x {height}")
            centre = ((site[0] + site[2]) / 2, (site[1] + site[3]) / 2)
            if not any(strap[0] <= centre[0] + args.bump_size / 2 and strap[2] >= centre[0] - args.bump_size / 2
                       for strap in straps[net]):
                fail(f"{net} bump at {centre} has no strap of its own net under it")

        use = "POWER" if net == "VDD" else "GROUND"
        lines = [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT", f"      LAYER {STRAP_LAYER} ;"]
        lines += [f"        RECT  {x1:.3f} {y1:.3f} {x2:.3f} {y2:.3f} ;" for x1, y1, x2, y2 in sorted(straps[net])]
        lines.append("    END")
        for x1, y1, x2, y2 in sites:
            lines += ["    PORT", "      CLASS BUMP ;", f"      LAYER {BUMP_LAYER} ;",
                      f"        RECT  {x1:.3f} {y1:.3f} {x2:.3f} {y2:.3f} ;", "    END"]
        lines.append(f"  END {net}")
        text = text.replace(pin.group(0), "\n" + "\n".join(lines) + "\n")
        print(f"lef_supply_pins: {net} {len(straps[net])} {STRAP_LAYER} straps, {len(sites)} bumps, "
              f"{len(points[net])} feed points")

    # UNUSED VIAS
    # The grid's via definitions served only the old supply shapes.
    for via in re.findall(r"\nVIA (\S+)\n", text):
        if not re.search(rf"\s{re.escape(via)} ;", text.split(f"END {via}\n", 1)[1]):
            text = re.sub(rf"\nVIA {re.escape(via)}\n.*?\nEND {re.escape(via)}\n", "\n", text, flags=re.S)

    with open(args.out, "w") as stream:
        stream.write(text)


if __name__ == "__main__":
    main()
