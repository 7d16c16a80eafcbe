import sys

import klayout.lay as lay

gds_file, image_file = sys.argv[1:3]

# VIEW
# M3 to M7, each in a colour of its own over the die's outline, so that the
# cells' inner layers, the M2 rails and the M8 and M9 straps do not hide the
# routing.
styles = {
    "M3 30/0": 0x40A040,
    "M4 40/0": 0xC08020,
    "M5 50/0": 0xC04040,
    "M6 60/0": 0x8040C0,
    "M7 70/0": 0x40B0B0,
    "die 235/0": 0x000000,
}
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(gds_file, False)
view.clear_layers()
for name, color in styles.items():
    label, source = name.split()
    properties = lay.LayerPropertiesNode()
    properties.source = source
    properties.name = label
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 0 if label == "M7" else 1
    properties.transparent = label != "die"
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(image_file, 1200, 1900)
