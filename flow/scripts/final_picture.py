# Renders the routed GDS to a PNG, metal layers only, in KLayout batch mode:
#   klayout -zz -rd gds=FILE -rd png=FILE -rd width=900 -r flow/scripts/final_picture.py
import pya

view = pya.LayoutView()
cellview = view.cellview(view.load_layout(gds, True))
view.max_hier()
view.set_config("background-color", "#000000")
view.set_config("bitmap-oversampling", "2")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Signal layers M2 to M7 over the macro outlines; the supply straps on M8 and M9 are left out
view.clear_layers()
for layer, color in [(20, 0x3060ff), (30, 0x20c040), (40, 0xe0c020), (50, 0xff6020), (60, 0xc040ff), (70, 0x40e0e0)]:
    node = pya.LayerPropertiesNode()
    node.source = f"{layer}/0@{cellview.index()}"
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = 1
    view.insert_layer(view.end_layers(), node)

box = cellview.layout().top_cell().dbbox()
size = int(width)
view.zoom_box(box)
view.save_image(png, size, int(size * box.height() / box.width()))
