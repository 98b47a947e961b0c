import klayout.db as db
import klayout.lay as lay

# Fill color, frame color and hollow flag of each kind, drawn in this order
STYLE = {
    "die": (0xFFFFFF, 0x000000, 1),
    "tap": (0xB0B0B0, 0xB0B0B0, 0),
    "logic": (0x4A7FC1, 0x4A7FC1, 0),
    "buffer": (0x7FB77E, 0x7FB77E, 0),
    "flop": (0xE8A33D, 0xE8A33D, 0),
    "gate": (0xD0312D, 0xD0312D, 0),
    "sram": (0x8E6BB8, 0x5B3C88, 0),
    "tile": (0xDCE6F2, 0x2F4F7F, 0),
    "m5": (0x606060, 0x606060, 0),
    "m6": (0x303030, 0x303030, 0),
    "m7": (0xC03070, 0xC03070, 0),
    "m8": (0x208080, 0x208080, 0),
    "m9": (0x105050, 0x105050, 0),
    "reserved": (0xF0D0E0, 0xC080A0, 0),
    "pin": (0x000000, 0x000000, 0),
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("image")
layers = {kind: layout.layer(index, 0) for index, kind in enumerate(STYLE)}

with open(shapes) as listing:
    for line in listing:
        kind, *coordinates = line.split()
        box = db.DBox(*(float(value) for value in coordinates))
        top.shapes(layers[kind]).insert(box)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for kind, (fill, frame, hollow) in STYLE.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{list(STYLE).index(kind)}/0@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = 1 if hollow else 0
    properties.transparent = kind in ("m5", "m6", "m7", "m8", "m9", "reserved")
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(image, 1000, 1000)
