# Picture of a level's spare cells
#
# Run with klayout -zz -r scripts/spares_picture.py and these -rd values:
#   def   a routed level's DEF
#   lefs  LEFs of its macros or partitions, separated by spaces, for outlines
#   out   the PNG
#   width the picture's width in pixels (1600 if not given)
# Registers are grey dots, macros grey outlines. Spare cells of the regular
# groups are blue, those of the node groups red, and a spare whose output
# drives a net (one that an ECO uses) is green.

import re
import sys

import pya

names = ("def", "lefs", "out")
args = {name: globals().get(name, "") for name in names}
picture_width = int(globals().get("width", "") or 1600)
for name in names:
    if not args[name]:
        print(f"spares_picture: no value for {name}")
        sys.exit(1)

REGISTER = "#b0b0b0"
MACRO = "#808080"
REGULAR = "#1f4fd0"
NODE = "#e0201b"
USED = "#10a030"
OUTPUT_PINS = ("Y", "QN", "CON", "SN")


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    sizes[macro] = (float(words[1]), float(words[3]))
                    macro = None
    return sizes


# Read the placement and the spares' driven nets
with open(args["def"]) as file:
    text = file.read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
components = {}
section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
for match in re.finditer(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", section):
    name, master, x, y, orient = match.groups()
    components[name.replace("\\", "")] = (master, float(x) / units, float(y) / units)
used = set()
section = text[text.index("\nNETS"):text.index("END NETS")]
for instance, pin in re.findall(r"\( (spare_\S+) (\S+) \)", section):
    if pin in OUTPUT_PINS:
        used.add(instance)
sizes = read_sizes(args["lefs"].split())

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("spares")
colours = {}


def layer(colour):
    if colour not in colours:
        colours[colour] = layout.layer(len(colours) + 1, 0)
    return colours[colour]


def outline(x0, y0, x1, y1, colour, width):
    points = [pya.DPoint(x0, y0), pya.DPoint(x1, y0), pya.DPoint(x1, y1), pya.DPoint(x0, y1), pya.DPoint(x0, y0)]
    top.shapes(layer(colour)).insert(pya.DPath(points, width))


# Draw the die, macros, registers and spares
scale = (die[2] - die[0]) / 400.0
outline(*die, MACRO, 0.6 * scale)
counts = {"registers": 0, "regular": 0, "node": 0, "used": 0}
for name, (master, x, y) in components.items():
    if master in sizes:
        width, height = sizes[master]
        outline(x, y, x + width, y + height, MACRO, 0.8 * scale)
    elif name.startswith("spare_"):
        if name in used:
            colour, key = USED, "used"
        elif name.startswith("spare_n"):
            colour, key = NODE, "node"
        else:
            colour, key = REGULAR, "regular"
        counts[key] += 1
        half = 0.9 * scale
        top.shapes(layer(colour)).insert(pya.DBox(x - half, y - half, x + half, y + half))
    elif master.startswith("SDFH"):
        counts["registers"] += 1
        half = 0.25 * scale
        top.shapes(layer(REGISTER)).insert(pya.DBox(x - half, y - half, x + half, y + half))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for colour in (REGISTER, MACRO, REGULAR, NODE, USED):
    if colour not in colours:
        continue
    info = layout.get_info(colours[colour])
    properties = pya.LayerPropertiesNode()
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
picture_height = int(picture_width * (die[3] - die[1]) / (die[2] - die[0]))
view.save_image(args["out"], picture_width, picture_height)
print(f"spares_picture: {counts['registers']} registers (grey), {counts['regular']} spares of regular groups (blue), "
      f"{counts['node']} of node groups (red), {counts['used']} used (green)")
print(f"spares_picture: wrote {args['out']}")
