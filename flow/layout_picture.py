import os

import pya

# LIBRARY VIEWS
# Every cell LEF names a FOREIGN GDS cell. Without that GDS, KLayout leaves the
# master empty and prints its name over each instance, and the names of the end
# caps ran past both ends of every row as black bands. Every master is
# therefore built from its LEF.
platform = os.environ["FLOW_HOME"] + "/platforms/asap7"
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = [
    platform + "/lef/asap7_tech_1x_201209.lef",
    platform + "/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    platform + "/lef/asap7sc7p5t_28_R_1x_220121a.lef",
    platform + "/lef/fakeram_256x64.lef",
]
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_routing = False
options.lefdef_config.produce_via_geometry = False
options.warn_level = 0

layout = pya.Layout()
layout.read(os.environ["LAYOUT_DEF"], options)
block = layout.top_cell()
name_key = options.lefdef_config.instance_property_name

# COLOURS
# The units take the colours of the placement picture.
colours = {
    "fill": 0xE4E4E4,
    "other": 0xB0B0B0,
    "input_buffer": 0xE6194B,
    "bmu": 0x3CB44B,
    "sova": 0x4363D8,
    "siso": 0xF58231,
    "scheduler": 0x911EB4,
    "register_file": 0x42D4F4,
    "sram": 0x404040,
    "pin": 0x000000,
}
prefixes = [
    ("u_input_buffer", "input_buffer"),
    ("u_bmu", "bmu"),
    ("u_sova", "sova"),
    ("u_scheduler/u_siso", "siso"),
    ("u_scheduler", "scheduler"),
    ("u_apb_regs", "register_file"),
    ("u_prst_sync", "register_file"),
]


def unit_of(instance):
    master = instance.cell.name
    if master.startswith(("TAPCELL", "FILLER", "DECAP")):
        return "fill"
    if master.startswith("fakeram"):
        return "sram"
    name = str(instance.property(name_key))
    for prefix, unit in prefixes:
        if name.startswith(prefix):
            return unit
    return "other"


# CELLS BY UNIT
picture = pya.Layout()
picture.dbu = layout.dbu
floorplan = picture.create_cell("floorplan")
layers = {unit: picture.layer(index + 1, 0) for index, unit in enumerate(colours)}
for instance in block.each_inst():
    floorplan.shapes(layers[unit_of(instance)]).insert(instance.bbox())

# SIGNAL PINS
# A pin is far narrower than a pixel, so each one is drawn as a 3 um tick
# outside the die edge that it sits on.
die = block.bbox()
tick = int(3.0 / layout.dbu)
half = int(0.15 / layout.dbu)
for pin_layer in (pya.LayerInfo(18, 2), pya.LayerInfo(20, 2)):
    index = layout.find_layer(pin_layer)
    if index is None:
        continue
    for shape in block.shapes(index).each():
        box = shape.bbox()
        centre = box.center()
        if box.left <= die.left:
            marker = pya.Box(die.left - tick, centre.y - half, die.left, centre.y + half)
        elif box.right >= die.right:
            marker = pya.Box(die.right, centre.y - half, die.right + tick, centre.y + half)
        elif box.bottom <= die.bottom:
            marker = pya.Box(centre.x - half, die.bottom - tick, centre.x + half, die.bottom)
        else:
            marker = pya.Box(centre.x - half, die.top, centre.x + half, die.top + tick)
        floorplan.shapes(layers["pin"]).insert(marker)
die_layer = picture.layer(100, 0)
floorplan.shapes(die_layer).insert(die)

# RENDER
view = pya.LayoutView()
view.create_layout(True)
view.active_cellview().layout().assign(picture)
view.active_cellview().cell_name = "floorplan"
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
for unit, colour in colours.items():
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0" % picture.get_info(layers[unit]).layer
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
properties = pya.LayerPropertiesNode()
properties.source = "100/0"
properties.frame_color = 0x000000
properties.dither_pattern = 1
view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["LAYOUT_PNG"], 800, 520)
