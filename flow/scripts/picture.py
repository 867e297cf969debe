# Layout picture
import pya

view = pya.LayoutView()
view.load_layout(gds, False)
view.load_layer_props(layers)
view.max_hier()

# Show the chosen metals only, each in a colour of its own
colours = [0x3060ff, 0x20c040, 0xe03030, 0xe0c020, 0xc040e0, 0x20c0c0]
shown = {int(number): colours[index % len(colours)] for index, number in enumerate(metals.split())}
properties = view.begin_layers()
while not properties.at_end():
    layer = properties.current()
    layer.visible = layer.source_layer in shown and layer.source_datatype == 0
    if layer.visible:
        layer.fill_color = layer.frame_color = shown[layer.source_layer]
        layer.dither_pattern = 0
    properties.next()

view.zoom_fit()
view.set_config("background-color", "#000000")
view.set_config("text-visible", "false")
view.set_config("grid-visible", "false")
view.save_image(out, int(width), int(height))
print(f"picture: wrote {out}")
