import os
import pya

gds = os.environ["PICTURE_GDS"]
png = os.environ["PICTURE_PNG"]
width = int(os.environ.get("PICTURE_WIDTH", "1600"))

view = pya.LayoutView()
view.load_layout(gds, 0)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# routing layers, lowest first: GDS layer, colour, stipple
view.clear_layers()
metals = [
    (20, 0x9db8e8, 0),
    (30, 0x6cc07a, 0),
    (40, 0xe07a6c, 0),
    (50, 0xe8b84a, 0),
    (60, 0x8a4fc4, 0),
]
for layer, colour, stipple in metals:
    node = pya.LayerPropertiesNode()
    node.source = f"{layer}/0@1"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = stipple
    node.width = 0
    view.insert_layer(view.end_layers(), node)

# die outline
outline = pya.LayerPropertiesNode()
outline.source = "235/0@1"
outline.frame_color = 0x000000
outline.dither_pattern = 1
view.insert_layer(view.end_layers(), outline)

view.zoom_fit()
box = view.active_cellview().cell.bbox()
height = max(1, int(width * box.height() / box.width()))
view.save_image(png, width, height)
print(f"picture: {png}, {width} x {height}")
