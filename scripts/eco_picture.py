"""Picture of the region of a partition's ECO, drawn from its final DEF:
every cell's outline, the ECO's gates filled, and the wires of the nets that
the ECO routed again."""
import argparse
import re

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--start-def", required=True, help="the start layout, to find the rerouted nets")
parser.add_argument("--gates", default="eco_gate_")
parser.add_argument("--margin", type=float, default=3.0, help="um around the ECO's gates")
parser.add_argument("--width", type=int, default=1600, help="pixels")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# MASTER SIZES
sizes = {}
for path in args.lef:
    for name, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", open(path).read(), re.S):
        sizes[name] = (float(width), float(height))


def section(text, name):
    start = text.index("\n%s " % name)
    return text[start:text.index("\nEND %s" % name, start)]


def nets(text):
    found = {}
    for chunk in section(text, "NETS").split("\n    - ")[1:]:
        found[chunk.split()[0]] = chunk
    return found


text = open(args.def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
start_nets = nets(open(args.start_def).read())
final_nets = nets(text)
rerouted = [name for name, body in final_nets.items() if start_nets.get(name) != body]

# LAYOUT
layout = db.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("eco")
cells = layout.layer(1, 0)
gates = layout.layer(2, 0)
wires = layout.layer(3, 0)

region = None
for name, master, x, y, orient in re.findall(
        r"\n\s*- (\S+) (\S+)(?: \+ SOURCE \S+)? \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)",
        section(text, "COMPONENTS")):
    if master not in sizes:
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = db.Box(int(x), int(y), int(x) + round(width * units), int(y) + round(height * units))
    top.shapes(cells).insert(box)
    if name.startswith(args.gates):
        top.shapes(gates).insert(box)
        region = box if region is None else region + box
if region is None:
    raise SystemExit("eco_picture: no cell named %s* in %s" % (args.gates, args.def_file))

for name in rerouted:
    for layer, points in re.findall(r"(?:ROUTED|NEW) (M\d) ((?:\( [-\d*]+ [-\d*]+(?: [-\d]+)? \) ?)+)", final_nets[name]):
        coordinates = re.findall(r"\( ([-\d*]+) ([-\d*]+)", points)
        last = None
        path = []
        for px, py in coordinates:
            x = last[0] if px == "*" else int(px)
            y = last[1] if py == "*" else int(py)
            path.append(db.Point(x, y))
            last = (x, y)
        if len(path) > 1:
            top.shapes(wires).insert(db.Path(path, 24))

margin = round(args.margin * units)
region = region.enlarged(margin, margin)

# PICTURE
view = lay.LayoutView()
view.show_layout(layout, False)
view.max_hier()
for layer_index, frame, fill, pattern in ((cells, 0x909090, 0xd0d0d0, 1), (gates, 0xff3030, 0xff3030, 0), (wires, 0x3080ff, 0x3080ff, 0)):
    properties = lay.LayerPropertiesNode()
    properties.source = "%d/0" % (layer_index + 1)
    properties.frame_color = frame
    properties.fill_color = fill
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.zoom_box(db.DBox(region.left / units, region.bottom / units, region.right / units, region.top / units))
height = round(args.width * region.height() / region.width())
view.save_image(args.out, args.width, height)
print("eco_picture: %d gates, %d rerouted nets, region %.1f x %.1f um" % (
    sum(1 for _ in top.shapes(gates).each()), len(rerouted), region.width() / units, region.height() / units))
