# klayout -zz -r flow/report/layout_picture.py -rd def=LAYOUT.def -rd lefs="A.lef B.lef" -rd png=OUT.png
#   [-rd width=1200] [-rd layers="OUTLINE M4 M5"]
import os

import pya

# the reader resolves lef paths from the def's folder, so give them whole
def_file = os.path.abspath(globals()["def"])
lef_files = [os.path.abspath(name) for name in lefs.split()]
shown_layers = globals().get("layers", "OUTLINE M1 M2 M3 M4 M5 M6 M7").split()
width_pixels = int(globals().get("width", "1200"))

# lef and def through the reader's own options, so cells keep their outlines
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.macro_resolution_mode = 1
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False
lefdef.produce_cell_outlines = True
lefdef.produce_placement_blockages = True
lefdef.produce_regions = True
options.lefdef_config = lefdef

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
cellview_index = view.load_layout(def_file, options, True)
view.max_hier()

# outlines of cells and macros, then the metal layers from low to high
palette = {
    "OUTLINE": "#808080",
    "M1": "#4060c0", "M2": "#40a040", "M3": "#c04040", "M4": "#c0a000",
    "M5": "#a040c0", "M6": "#00a0a0", "M7": "#ff8000", "M8": "#604020", "M9": "#202020",
}
layout = view.cellview(cellview_index).layout()
for properties in view.each_layer():
    name = properties.source_name or ""
    info = layout.get_info(properties.layer_index()) if properties.layer_index() >= 0 else None
    label = info.name if info is not None and info.name else name
    key = next((k for k in palette if label.upper().startswith(k)), None)
    if key not in shown_layers:
        key = None
    properties.visible = key is not None
    if key is not None:
        properties.fill_color = int(palette[key][1:], 16)
        properties.frame_color = int(palette[key][1:], 16)
        properties.dither_pattern = 1 if key == "OUTLINE" else 5
view.zoom_fit()

box = layout.top_cell().bbox()
height_pixels = max(200, int(width_pixels * box.height() / max(1, box.width())))
view.save_image(png, width_pixels, height_pixels)
print(f"wrote {png} ({width_pixels} x {height_pixels})")
