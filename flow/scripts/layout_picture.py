# Renders a placed or routed DEF to a small PNG, in KLayout batch mode:
#   klayout -zz -rd def_file=FILE -rd lefs="A.lef B.lef" -rd png=FILE -rd width=800 -r flow/scripts/layout_picture.py
import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"
options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
cellview = view.cellview(view.load_layout(def_file, options, True))
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("bitmap-oversampling", "2")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Cell outlines as texture, the macros by their M3 blockage, and the placement blockages hatched
view.clear_layers()
for source, fill, frame, pattern in [("31/0", 0x7090c8, 0x7090c8, 1), ("16/3", 0x404850, 0x202830, 0),
                                     ("32/0", 0xe09040, 0xc07020, 5)]:
    node = pya.LayerPropertiesNode()
    node.source = f"{source}@{cellview.index()}"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = pattern
    view.insert_layer(view.end_layers(), node)

box = cellview.layout().top_cell().dbbox()
size = int(width)
view.zoom_box(box)
view.save_image(png, size, int(size * box.height() / box.width()))
