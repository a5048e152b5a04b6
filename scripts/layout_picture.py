# ==============================================================================
# layout_picture.py    Routed layout picture from the final GDS
# ==============================================================================

# klayout -zz -r scripts/layout_picture.py -rd gds=FILE -rd lyp=FILE -rd png=OUT.png
#
# Only the routing layers M2 to M7 are drawn, in solid colours. The register
# files have no layout, so they show as the gaps in M2 to M4.

import pya

width = 700
height = int(width * 1.6)
colours = {
    "M2": 0x1f77b4,
    "M3": 0xd62728,
    "M4": 0x2ca02c,
    "M5": 0xff7f0e,
    "M6": 0x9467bd,
    "M7": 0x8c564b,
}

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds, True)
view.load_layer_props(lyp)
view.max_hier()

# Property names read "20 / 0 M2 drawing": number, datatype, layer, purpose
for layer in view.each_layer():
    words = layer.name.split()
    shown = len(words) >= 5 and words[2] == "0" and words[3] in colours
    layer.visible = shown
    if shown:
        layer.fill_color = colours[words[3]]
        layer.frame_color = colours[words[3]]
        layer.dither_pattern = 0
        layer.transparent = False

view.zoom_fit()
view.save_image(png, width, height)
print(f"layout_picture.py: wrote {png}")
