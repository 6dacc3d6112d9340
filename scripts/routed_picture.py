# Routed layout picture
# Run as: klayout -zz -r scripts/routed_picture.py -rd gds=GDS -rd png=PNG

import pya

# Draw met2 to met4 of sky130
# Met1 holds the rails and met5 the supply straps, which would hide the
# signal wiring at this scale.
LAYERS = [
    ("met2", 69, 20, 0xd04040),
    ("met3", 70, 20, 0x30a030),
    ("met4", 71, 20, 0x3070d0),
]

print(f"routed_picture: reading {gds}")
view = pya.LayoutView()
view.load_layout(gds, True)
view.max_hier()
view.clear_layers()
for name, layer, datatype, colour in LAYERS:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layer}/{datatype}@1"
    properties.name = name
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    properties.transparent = True
    view.insert_layer(view.end_layers(), properties)

# Keep the grid faint, so that the signal layers show
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(png, 1200, 760)
print(f"routed_picture: wrote {png}")
