import os

import pya

# COLOURS
colours = {
    "sram": 0x404040,
    "input_buffer": 0xE6194B,
    "bmu": 0x3CB44B,
    "sova": 0x4363D8,
    "siso": 0xF58231,
    "scheduler": 0x911EB4,
    "register_file": 0x42D4F4,
    "port_register": 0x000000,
    "other": 0xD0D0D0,
}
order = ["other", "sram", "input_buffer", "bmu", "sova", "siso", "scheduler", "register_file", "port_register"]

# BOXES
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("units")
layers = {unit: layout.layer(index + 1, 0) for index, unit in enumerate(order)}
die_layer = layout.layer(100, 0)
with open(os.environ["UNIT_MAP"]) as lines:
    for line in lines:
        unit, x0, y0, x1, y1 = line.split()
        box = pya.DBox(float(x0), float(y0), float(x1), float(y1))
        if unit == "die":
            top.shapes(die_layer).insert(box)
        else:
            top.shapes(layers[unit]).insert(box)

# RENDER
view = pya.LayoutView()
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "units"
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
for unit in order + ["die"]:
    properties = pya.LayerPropertiesNode()
    if unit == "die":
        properties.source = "100/0"
        properties.frame_color = 0x000000
        properties.fill_color = 0xFFFFFF
        properties.dither_pattern = 1
    else:
        properties.source = "%d/0" % (order.index(unit) + 1)
        properties.fill_color = colours[unit]
        properties.frame_color = colours[unit]
        properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["LAYOUT_PNG"], 1400, 900)
