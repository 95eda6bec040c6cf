# Picture of the top's supply grid, M6 to M9 and their vias, over one area
#
# Run with klayout -zz -r scripts/grid_picture.py and these -rd values:
#   def   the top's DEF (any stage from the floorplan on)
#   lyt   the platform's KLayout technology, for its layer map
#   lefs  the technology, cell and partition LEFs, separated by spaces
#   out   the PNG
#   area  "xmin ymin xmax ymax" in um; by default the south-west corner of
#         the walker, 36 x 24 um
# The partitions' supply pins on M6 come from their LEFs and are drawn with
# the top's own M6 to M9.

import sys

import pya

names = ("def", "lyt", "lefs", "out", "area")
args = {name: globals().get(name, "") for name in names}
for name in ("def", "lyt", "lefs", "out"):
    if not args[name]:
        print(f"grid_picture: no value for {name}")
        sys.exit(1)

technology = pya.Technology()
technology.load(args["lyt"])
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = args["lefs"].split()
lefdef.read_lef_with_def = False
# Draw the partitions' LEF pins and obstructions, not empty cells
lefdef.macro_resolution_mode = 1

layout = pya.Layout()
layout.read(args["def"], options)
top = layout.top_cell()

walker = None
for inst in top.each_inst():
    if inst.cell.name == "mre_walker":
        walker = inst.bbox().to_dtype(layout.dbu)
if walker is None:
    print("grid_picture: the layout has no mre_walker")
    sys.exit(1)
if args["area"]:
    x0, y0, x1, y1 = (float(v) for v in args["area"].split())
else:
    x0, y0 = walker.left - 6.0, walker.bottom - 4.0
    x1, y1 = walker.left + 30.0, walker.bottom + 20.0

# Layers by their names in the layer map, lowest first
shown = {"M6": "#3cb44b", "V6": "#1b5e20", "M7": "#4363d8", "V7": "#1a237e",
         "M8": "#f58231", "V8": "#8d3b00", "M9": "#e6194b", "V9": "#5c0011"}
lmap = pya.LayerMap()
view = pya.LayoutView()
index = view.show_layout(layout, False)
view.clear_layers()
found = set()
for info in layout.layer_infos():
    name = info.name or ""
    key = name.split(".")[0] if name else ""
    # DEF layers read through the map carry GDS numbers; match by name
    if key not in shown:
        continue
    found.add(key)
    props = pya.LayerPropertiesNode()
    props.source = f"{info.layer}/{info.datatype}@1"
    props.fill_color = int(shown[key][1:], 16)
    props.frame_color = int(shown[key][1:], 16)
    # M9 in outline only, so that M8 shows beneath it; cuts solid
    props.dither_pattern = {"M9": 1, "M8": 5, "M7": 9, "M6": 0}.get(key, 0)
    props.width = 2 if key == "M9" else 1
    props.transparent = False
    view.insert_layer(view.end_layers(), props)
missing = sorted(set(k for k in shown if not k.startswith("V9")) - found)
if missing:
    print(f"grid_picture: the layout shows no shapes on {missing}")
    sys.exit(1)
view.max_hier()
view.zoom_box(pya.DBox(x0, y0, x1, y1))
width = 1600
height = int(width * (y1 - y0) / (x1 - x0))
view.save_image(args["out"], width, height)
print(f"grid_picture: wrote {args['out']} of ({x0:.2f}, {y0:.2f}) to ({x1:.2f}, {y1:.2f}) um")
