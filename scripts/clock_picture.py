# Picture of the top's clk_core tree
#
# Run with klayout -zz -r scripts/clock_picture.py and these -rd values:
#   def   the top's DEF from the clock stage on
#   lefs  the partition LEFs, separated by spaces, for their outlines and
#         clock pins
#   out   the PNG
# Each net of the tree is drawn as straight lines from its driver to its
# loads: trunk nets in grey, the nets that reach a partition's clock pin in
# black with a square on the pin, and leaf nets in the colour of the register group that they clock.
# The groups follow the registers' names (see GROUPS).

import re
import sys

import pya

names = ("def", "lefs", "out")
args = {name: globals().get(name, "") for name in names}
for name in names:
    if not args[name]:
        print(f"clock_picture: no value for {name}")
        sys.exit(1)

# Register groups by instance name, first match wins
GROUPS = (
    ("lane registers", r"^lane_(data|valid)\[", "#e6194b"),
    ("port ready capture", r"^ready_capture\[", "#f58231"),
    ("broadcast registers", r"^bcast_(data|valid)\[", "#3cb44b"),
    ("return registers", r"^(credit_|count_)", "#911eb4"),
    ("descriptor and release pin slices", r"^u_(desc|rel)_slice\.", "#4363d8"),
    ("register bus and bridge", r"^u_cfg_master\.", "#42d4f4"),
    ("spare flops", r"^spare_", "#f032e6"),
    ("other registers", r".", "#808000"),
)
TRUNK = "#a0a0a0"
PARTITION_NET = "#000000"


def read_lef_blocks(paths):
    blocks = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                    blocks[macro] = {"size": None, "clock": None}
                elif macro and words[:1] == ["SIZE"]:
                    blocks[macro]["size"] = (float(words[1]), float(words[3]))
                elif macro and words[:1] == ["PIN"]:
                    pin = words[1]
                elif macro and pin == "clk_core" and words[:1] == ["RECT"] and blocks[macro]["clock"] is None:
                    x0, y0, x1, y1 = (float(value) for value in words[1:5])
                    blocks[macro]["clock"] = ((x0 + x1) / 2, (y0 + y1) / 2)
    return blocks


def read_def(path):
    with open(path) as file:
        text = file.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    components = {}
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", section):
        name, master, x, y, orient = match.groups()
        components[name.replace("\\", "")] = (master, float(x) / units, float(y) / units, orient)
    pins = {}
    section = text[text.index("\nPINS"):text.index("END PINS")]
    for match in re.finditer(r"- (\S+) \+ NET \S+.*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", section, re.S):
        pins[match.group(1)] = (float(match.group(2)) / units, float(match.group(3)) / units)
    nets = {}
    section = text[text.index("\nNETS"):text.index("END NETS")]
    for block in re.split(r"\n\s*- ", section)[1:]:
        head = block.split(None, 1)
        name = head[0].replace("\\", "")
        # Every clock net but those of clk_fabric
        if not (name == "clk_core" or "+ USE CLOCK" in block) or "clk_fabric" in name:
            continue
        connections = re.findall(r"\( (\S+) (\S+) \)", block.split("+")[0])
        nets[name] = [(inst.replace("\\", ""), pin) for inst, pin in connections]
    return die, components, pins, nets


blocks = read_lef_blocks(args["lefs"].split())
die, components, pins, nets = read_def(args["def"])
if "clk_core" not in nets:
    print("clock_picture: the DEF has no clk_core net")
    sys.exit(1)


def group_of(instance):
    for index, (_, pattern, _) in enumerate(GROUPS):
        if re.search(pattern, instance):
            return index
    return len(GROUPS) - 1


def where(instance, pin):
    if instance == "PIN":
        return pins.get(pin)
    if instance not in components:
        return None
    master, x, y, orient = components[instance]
    if master in blocks and pin == "clk_core" and blocks[master]["clock"]:
        px, py = blocks[master]["clock"]
        return (x + px, y + py)
    return (x + 0.3, y + 0.135)


layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("clock_tree")
colours = {}


def layer(colour):
    if colour not in colours:
        colours[colour] = layout.layer(len(colours) + 1, 0)
    return colours[colour]


def line(a, b, colour, width):
    top.shapes(layer(colour)).insert(pya.DPath([pya.DPoint(*a), pya.DPoint(*b)], width))


outline = layer("#d0d0d0")
top.shapes(outline).insert(pya.DPath([pya.DPoint(die[0], die[1]), pya.DPoint(die[2], die[1]), pya.DPoint(die[2], die[3]),
                                      pya.DPoint(die[0], die[3]), pya.DPoint(die[0], die[1])], 0.6))
for name, (master, x, y, orient) in components.items():
    if master in blocks and blocks[master]["size"]:
        w, h = blocks[master]["size"]
        top.shapes(outline).insert(pya.DPath([pya.DPoint(x, y), pya.DPoint(x + w, y), pya.DPoint(x + w, y + h),
                                              pya.DPoint(x, y + h), pya.DPoint(x, y)], 0.8))

# Sinks of each net: the registers behind it, for the leaf colour
counts = {}
partition_pins = 0
for name, connections in nets.items():
    driver = None
    loads = []
    for instance, pin in connections:
        if (instance == "PIN" and pin == "clk_core") or pin == "Y":
            driver = (instance, pin)
        else:
            loads.append((instance, pin))
    if driver is None:
        continue
    start = where(*driver)
    register_groups = [group_of(instance) for instance, pin in loads if pin == "CLK"]
    reaches_partition = any(instance in components and components[instance][0] in blocks for instance, pin in loads)
    if reaches_partition:
        colour, width = PARTITION_NET, 1.6
        partition_pins += 1
        for instance, pin in loads:
            if instance in components and components[instance][0] in blocks:
                x, y = where(instance, pin)
                top.shapes(layer(PARTITION_NET)).insert(pya.DBox(x - 2.5, y - 2.5, x + 2.5, y + 2.5))
    elif register_groups:
        group = max(set(register_groups), key=register_groups.count)
        colour, width = GROUPS[group][2], 0.5
        for group in register_groups:
            counts[group] = counts.get(group, 0) + 1
    else:
        colour, width = TRUNK, 0.8
    for instance, pin in loads:
        end = where(instance, pin)
        if start and end:
            line(start, end, colour, width)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.show_layout(layout, False)
view.clear_layers()
for colour, layer_index in colours.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layer_index + 1}/0@1"
    info = layout.get_info(layer_index)
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
width = 2400
height = int(width * (die[3] - die[1]) / (die[2] - die[0]))
view.save_image(args["out"], width, height)
for index, (label, _, colour) in enumerate(GROUPS):
    print(f"clock_picture: {label} in {colour}, {counts.get(index, 0)} register clock pins")
print(f"clock_picture: {partition_pins} nets reach a partition clock pin (black), trunk nets in grey")
print(f"clock_picture: wrote {args['out']}")
