# klayout -zz -r picture.py -rd layout=LAYOUT.def -rd png=OUT.png -rd lefs="TECH.lef CELLS.lef ..."
import pya

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lefs.split()
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 1
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE"
lefdef.produce_placement_blockages = True
lefdef.placement_blockage_layer = "PLACEMENT_BLK"

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
index = view.load_layout(layout, options, True)
cells = view.cellview(index).layout()
view.clear_layers()

# the notch, the top M9 straps, cell and macro outlines, and the pins
styles = [
    ("PLACEMENT_BLK", 0x969696, 9),
    ("M9", 0xfdd0a2, 2),
    ("OUTLINE", 0x3a5f9a, 1),
    ("M4.PIN", 0x238b45, 0),
    ("M7.PIN", 0x238b45, 0),
]
for name, color, pattern in styles:
    for layer_index in cells.layer_indexes():
        info = cells.get_info(layer_index)
        if info.name == name:
            node = pya.LayerPropertiesNode()
            node.source_layer = info.layer
            node.source_datatype = info.datatype
            node.fill_color = color
            node.frame_color = color
            node.dither_pattern = pattern
            node.width = 1
            view.insert_layer(view.end_layers(), node)

view.max_hier()
box = cells.top_cell().dbbox()
view.zoom_box(box)
width = 900
view.save_image(png, width, round(width * box.height() / box.width()))
print("picture:", png, box)
