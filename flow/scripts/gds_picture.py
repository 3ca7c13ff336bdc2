# Draws a GDS as a small PNG with KLayout: -rd gds=FILE -rd png=FILE [-rd layers="70 80 90"] [-rd width=800]
import pya

gds = globals()["gds"]
png = globals()["png"]
width = int(globals().get("width", "800"))
shown = [int(number) for number in globals().get("layers", "").split()]

view = pya.LayoutView()
view.load_layout(gds, True)
view.max_hier()
layout = view.active_cellview().layout()

# LAYERS
# Every drawn layer, or the listed ones, each in its own colour; cell frames off.
palette = [0x1f77b4, 0xd62728, 0x2ca02c, 0xff7f0e, 0x9467bd, 0x8c564b, 0xe377c2, 0x17becf, 0xbcbd22, 0x7f7f7f]
view.clear_layers()
index = 0
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    if info.datatype != 0 or (shown and info.layer not in shown) or not (10 <= info.layer <= 99):
        continue
    properties = pya.LayerPropertiesNode()
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = palette[index % len(palette)]
    properties.frame_color = palette[index % len(palette)]
    properties.dither_pattern = 1
    view.insert_layer(view.end_layers(), properties)
    index += 1
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.zoom_fit()

box = layout.top_cell().dbbox()
height = int(width * box.height() / box.width())
view.save_image(png, width, height)
print(f"{png}: {width} x {height}, {index} layers")
