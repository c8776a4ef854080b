"""PNG of a placed or routed block from its DEF.

    $PYTHON_EXE scripts/layout_picture.py BLOCK.def OUT.png TECH.lef CELLS.lef...

Cell and macro outlines, the M5 and M6 supply straps and the signal pins
are drawn, nothing else, so that the floorplan reads at a small size.
"""

import sys

import klayout.db as db
import klayout.lay as lay

STYLES = [
    ("OUTLINE", 0x4a6fa5, 1),
    ("M5", 0xbdbdbd, 0),
    ("M6", 0xfdae6b, 0),
    ("M5.PIN", 0xd7301f, 0),
    ("M6.PIN", 0xfdae6b, 0),
]


def main():
    def_path, png_path, lefs = sys.argv[1], sys.argv[2], sys.argv[3:]
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.macro_resolution_mode = 1
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    config.produce_routing = False

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    index = view.load_layout(def_path, options, True)
    layout = view.cellview(index).layout()
    view.clear_layers()
    for name, color, pattern in STYLES:
        for layer_index in layout.layer_indexes():
            info = layout.get_info(layer_index)
            if info.name == name:
                node = lay.LayerPropertiesNode()
                node.source_layer = info.layer
                node.source_datatype = info.datatype
                node.fill_color = color
                node.frame_color = color
                node.dither_pattern = pattern
                node.width = 1
                view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_box(layout.top_cell().dbbox())
    view.save_image(png_path, 800, 800)


if __name__ == "__main__":
    main()
