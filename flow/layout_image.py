import sys

import klayout.db as db
import klayout.lay as lay

shapes_file, image_file = sys.argv[1:3]

# LAYOUT FROM THE SHAPE LIST
# Later classes are drawn over earlier ones.
styles = {
    "die": (0x000000, 1, False),
    "supply": (0x60B060, 1, True),
    "channel": (0xE0A040, 8, False),
    "blockage": (0xC03030, 5, False),
    "tap": (0x909090, 0, False),
    "logic": (0x7FA8D8, 0, False),
    "register": (0x20408F, 0, False),
    "macro": (0x404040, 2, False),
    "pin": (0xE06000, 0, False),
}
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("gmm")
layers = {name: layout.layer(index + 1, 0) for index, name in enumerate(styles)}
with open(shapes_file) as shapes:
    for line in shapes:
        kind, *box = line.split()
        x0, y0, x1, y1 = (int(value) for value in box)
        if kind == "die":
            top.shapes(layers[kind]).insert(db.Path([db.Point(x0, y0), db.Point(x1, y0), db.Point(x1, y1),
                                                     db.Point(x0, y1), db.Point(x0, y0)], 200))
        elif kind == "pin":
            # Pins are 0.2 um long, so they are drawn 3 um long to be seen.
            grow = 1400
            top.shapes(layers[kind]).insert(db.Box(x0 - grow, y0 - grow, x1 + grow, y1 + grow))
        else:
            top.shapes(layers[kind]).insert(db.Box(x0, y0, x1, y1))

# VIEW
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.max_hier()
for name, (color, pattern, transparent) in styles.items():
    properties = lay.LayerPropertiesNode()
    properties.source_layer = list(styles).index(name) + 1
    properties.source_datatype = 0
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = pattern
    properties.transparent = transparent
    properties.name = name
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()
view.save_image(image_file, 900, 1400)
