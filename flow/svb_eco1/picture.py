# Routed top picture from the GDS

import pya

view = pya.LayoutView()
index = view.load_layout(gds, True)
view.max_hier()

# Show the cells' active area and M1
# The wires are left out, since the routing and the supply straps would
# cover the cells.
# The GDS carries the tiles' own layout, so their cells show beside the
# top's. The SRAM banks stay blank, since the kit ships no layout for them.
styles = {
    11: 0x909090,
    19: 0x6f97d0,
}
layout = view.cellview(index).layout()
view.clear_layers()
for layer in layout.layer_indexes():
    info = layout.get_info(layer)
    props = pya.LayerPropertiesNode()
    props.source = f"{info.layer}/{info.datatype}@{index + 1}"
    if info.layer in styles and info.datatype == 0:
        props.fill_color = props.frame_color = styles[info.layer]
        props.dither_pattern = 0
    else:
        props.visible = False
    view.insert_layer(view.end_layers(), props)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.zoom_fit()
view.save_image(out, 1200, 420)
print(f"picture: {out}")
