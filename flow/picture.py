# Placed-design picture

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


# Take the files from -rd under klayout, or from the command line under Python
settings = globals()
if "png" in settings:
    def_path, png_path, lef_paths = settings["def"], settings["png"], settings["lefs"].split()
elif len(sys.argv) >= 4:
    def_path, png_path, lef_paths = sys.argv[1], sys.argv[2], sys.argv[3:]
else:
    fail("usage: picture.py DEF PNG LEF...")

WIDTH = 1200
PIN_MARK = 8.0
LABEL_SIZE = 30.0
MACRO_PREFIX = "RM_IHPSG13"
FILLER_PREFIXES = ("sg13g2_fill", "sg13g2_decap")
SUPPLY_NETS = ("VDD", "VSS")

# Read the placed design with cell outlines, pins and placement blockages
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_paths
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.instance_property_name = 1
config.pin_property_name = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_placement_blockages = True
config.placement_blockage_layer = "PLACEMENT_BLK"
config.produce_pins = True
config.produce_routing = False
config.produce_special_routing = False
config.produce_via_geometry = False
design = pya.Layout()
design.read(def_path, options)
top = design.top_cell()
dbu = design.dbu


def layers_named(suffix):
    return [index for index in design.layer_indexes() if design.get_info(index).name.endswith(suffix)]


outline = design.find_layer(pya.LayerInfo("OUTLINE"))
if outline is None:
    fail(f"picture: no cell outlines in {def_path}")
die_shapes = [shape.bbox() for shape in top.shapes(outline).each()]
if len(die_shapes) != 1:
    fail(f"picture: {len(die_shapes)} die areas in {def_path}")
die = die_shapes[0]

# Sort the instances
# Only instances with an outline are cells, the rest are via cells.
cells = pya.Region()
macros = []
for instance in top.each_inst():
    box = instance.cell.bbox_per_layer(outline)
    name = instance.cell.name
    if box.empty() or name.startswith(FILLER_PREFIXES):
        continue
    box = box.transformed(instance.trans)
    if name.startswith(MACRO_PREFIX):
        macros.append((str(instance.property(1) or name), box))
    else:
        cells.insert(box)
cells.merge()
if not macros or cells.is_empty():
    fail(f"picture: {def_path} holds {len(macros)} macros and no placed cells")

# Notch and the partial blockages
notch = pya.Region()
rooms = pya.Region()
for index in layers_named("PLACEMENT_BLK"):
    for shape in top.shapes(index).each():
        box = shape.bbox()
        if box.right == die.right and box.top == die.top:
            notch.insert(box)
        else:
            rooms.insert(box)
if notch.is_empty():
    fail(f"picture: no placement blockage at the upper right corner of {def_path}")

# Mark the signal pins larger than drawn
pins = pya.Region()
half = int(PIN_MARK / dbu / 2)
for index in layers_named(".PIN"):
    for shape in top.shapes(index).each():
        if str(shape.property(1)) in SUPPLY_NETS:
            continue
        centre = shape.bbox().center()
        pins.insert(pya.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half))
if pins.is_empty():
    fail(f"picture: no signal pins in {def_path}")

# Draw the picture on its own layers
picture = pya.Layout()
picture.dbu = dbu
canvas = picture.create_cell("frc_interp")
groups = [
    ("die", pya.Region(die), "#202020", "#ffffff", 1),
    ("notch", notch, "#808080", "#c8c8c8", 5),
    ("cells", cells, "#86b6e0", "#9ec5e8", 0),
    ("room", rooms, "#2e8b57", "#2e8b57", 1),
    ("macros", pya.Region([box for _, box in macros]), "#8b4513", "#e0a060", 0),
    ("pins", pins, "#c00000", "#ff2020", 0),
]
for number, (name, region, _, _, _) in enumerate(groups):
    layer = picture.layer(pya.LayerInfo(number, 0, name))
    canvas.shapes(layer).insert(region)

# Label each macro with its unit
groups.append(("labels", None, "#000000", "#000000", 1))
labels = picture.layer(pya.LayerInfo(len(groups) - 1, 0, "labels"))
for name, box in macros:
    text = pya.Text(name.split(".")[0], pya.Trans(box.center()))
    text.halign = pya.Text.HAlignCenter
    text.valign = pya.Text.VAlignCenter
    text.size = int(LABEL_SIZE / dbu)
    canvas.shapes(labels).insert(text)

# Render
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", "#000000")
view.set_config("text-lazy-rendering", "false")
view.show_layout(picture, False)
view.clear_layers()
for number, (name, _, frame, fill, pattern) in enumerate(groups):
    node = pya.LayerPropertiesNode()
    node.source = f"{number}/0@1"
    node.name = name
    node.frame_color = int(frame[1:], 16)
    node.fill_color = int(fill[1:], 16)
    node.dither_pattern = pattern
    node.width = 1
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_box(pya.DBox(die.left * dbu, die.bottom * dbu, die.right * dbu, die.top * dbu).enlarged(20, 20))
height = int(WIDTH * (die.height() + 40 / dbu) / (die.width() + 40 / dbu))
view.save_image(png_path, WIDTH, height)
print(f"picture: {len(macros)} macros, {cells.area() * dbu * dbu:.0f} um2 of merged cell outlines, "
      f"{pins.count()} pin marks, written to {png_path}")
