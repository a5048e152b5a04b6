# ==============================================================================
# layout_image.py    Floorplan picture from layout_boxes.tcl
# ==============================================================================

# klayout -zz -r scripts/layout_image.py -rd boxes=FILE -rd png=OUT.png

import pya

# Units in drawing order with their colours; any other kind is a grey cell
style = {
    "die":         ("#000000", 1),
    "other":       ("#b0b0b0", 0),
    "u_assembler": ("#2ca02c", 0),
    "u_store":     ("#17becf", 0),
    "u_chase":     ("#d62728", 0),
    "u_hard":      ("#9467bd", 0),
    "u_output":    ("#ff7f0e", 0),
    "u_regs":      ("#8c564b", 0),
    "channel":     ("#f0a020", 5),
    "macro":       ("#1f3f8f", 0),
    "pin":         ("#000000", 0),
}

picture = pya.Layout()
picture.dbu = 0.001
top = picture.create_cell("scd")
numbers = {}
with open(boxes) as listing:
    for line in listing:
        kind, *corners = line.split()
        if kind not in style:
            kind = "other"
        if kind not in numbers:
            numbers[kind] = len(numbers)
        layer = picture.layer(numbers[kind], 0)
        top.shapes(layer).insert(pya.Box(*[int(value) for value in corners]))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(picture, False)
view.clear_layers()
for kind, (colour, pattern) in style.items():
    if kind not in numbers:
        continue
    properties = pya.LayerPropertiesNode()
    properties.source = f"{numbers[kind]}/0@1"
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(png, 700, 1100)
