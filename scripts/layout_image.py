#!/usr/bin/env python3
"""Picture of a placed level from its DEF, drawn with KLayout."""
import sys
import klayout.db as db
import klayout.lay as lay

definition, image = sys.argv[1], sys.argv[2]
lefs = sys.argv[3:]
styles = {
    "M1": (0xD0D0D0, 0xE8E8E8, 0),
    "M4": (0x2040A0, 0x5070C0, 0),
    "M5": (0xC03020, 0xE06050, 2),
    "M6": (0x208040, 0x40B060, 2),
    "M7": (0x806020, 0xC09040, 2),
}

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs
config.produce_cell_outlines = False
config.produce_labels = False
config.produce_pin_names = False
config.produce_net_names = False
config.produce_cell_names = False
config.produce_inst_names = False

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.load_layout(definition, options, False)
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.clear_layers()
layout = view.cellview(index).layout()
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    if info.name not in styles:
        continue
    frame, fill, pattern = styles[info.name]
    node = lay.LayerPropertiesNode()
    node.source = f"{info.name} {info.layer}/{info.datatype}@1" if info.layer >= 0 else f"{info.name}@1"
    node.frame_color = frame
    node.fill_color = fill
    node.dither_pattern = pattern
    view.insert_layer(view.end_layers(), node)
view.max_hier()
box = layout.top_cell().dbbox()
width = 1600
view.zoom_box(box)
view.save_image(image, width, int(width * box.height() / box.width()))
