# Routed-design picture

import sys

try:
    import pya
except ImportError:
    import klayout.db as pya
    import klayout.lay as lay

    pya.LayoutView = lay.LayoutView
    pya.LayerPropertiesNode = lay.LayerPropertiesNode


def fail(message):
    # Exit with a status, since klayout returns 0 for sys.exit with a message
    print(message, file=sys.stderr)
    sys.exit(1)


settings = globals()
if "png" in settings:
    gds_path, png_path = settings["gds"], settings["png"]
elif len(sys.argv) == 3:
    gds_path, png_path = sys.argv[1], sys.argv[2]
else:
    fail("usage: picture_routed.py GDS PNG")

WIDTH = 1200
MACRO_PREFIX = "RM_IHPSG13"
# Routing layers of the kit's stream map, lowest drawn first
ROUTING = [
    ("Metal2", 10, "#d04040"),
    ("Metal3", 30, "#40a040"),
    ("Metal4", 50, "#d0a000"),
    ("Metal5", 67, "#3060d0"),
    ("TopMetal1", 126, "#9040c0"),
]

# Read the layout
layout = pya.Layout()
layout.read(gds_path)
top = layout.top_cell()
if top is None:
    fail(f"picture: no top cell in {gds_path}")
dbu = layout.dbu
die = top.bbox()

# Collect the macro outlines and the top level's own wires
macros = pya.Region()
for instance in top.each_inst():
    if instance.cell.name.startswith(MACRO_PREFIX):
        macros.insert(instance.bbox())
if macros.is_empty():
    fail(f"picture: no {MACRO_PREFIX} macros in {gds_path}")
wires = []
for name, number, colour in ROUTING:
    index = layout.find_layer(pya.LayerInfo(number, 0))
    region = pya.Region(top.shapes(index)) if index is not None else pya.Region()
    if region.is_empty():
        fail(f"picture: no {name} ({number}/0) wires in the top cell of {gds_path}")
    wires.append((name, region, colour))

# Draw the picture on its own layers
picture = pya.Layout()
picture.dbu = dbu
canvas = picture.create_cell("frc_interp")
groups = [("die", pya.Region(die), "#202020", 1)]
groups += [(name, region, colour, 0) for name, region, colour in wires]
groups.append(("macros", macros, "#8b4513", 0))
for number, (name, region, _, _) in enumerate(groups):
    canvas.shapes(picture.layer(pya.LayerInfo(number, 0, name))).insert(region)

# Render
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.clear_layers()
for number, (name, _, colour, pattern) in enumerate(groups):
    node = pya.LayerPropertiesNode()
    node.source = f"{number}/0@1"
    node.name = name
    node.frame_color = int(colour[1:], 16)
    node.fill_color = int(colour[1:], 16) if name != "macros" else 0xe0a060
    node.dither_pattern = pattern
    node.width = 1
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_box(pya.DBox(die.left * dbu, die.bottom * dbu, die.right * dbu, die.top * dbu).enlarged(20, 20))
height = int(WIDTH * (die.height() + 40 / dbu) / (die.width() + 40 / dbu))
view.save_image(png_path, WIDTH, height)
print(f"picture: {macros.count()} macros, wires on {' '.join(name for name, _, _ in wires)}, written to {png_path}")
