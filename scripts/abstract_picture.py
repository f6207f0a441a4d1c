import sys

import klayout.db as db
import klayout.lay as lay

from check_handoff import SUPPLY_USE, read_abstract

PIXELS = 1200
TAP_WIDTH = 12.0
TAP_DEPTH = 110.0
COLOURS = {
    "outline": 0x404040,
    "closed": 0xd8d8d8,
    "TopMetal2": 0x8a8a8a,
    "signal": 0x000000,
    "VDD_SW": 0xd02020,
    "VDD_AON": 0x109030,
    "VSS": 0x2050d0,
}


def main(lef_path, image_path):
    macro = read_abstract(lef_path)
    width, height = macro["size"]
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("cangw")
    layers = {name: layout.layer(number, 0, name) for number, name in enumerate(COLOURS, 1)}
    labels = layout.layer(len(COLOURS) + 1, 0, "labels")

    def box(layer, x0, y0, x1, y1):
        top.shapes(layers[layer]).insert(db.DBox(x0, y0, x1, y1))

    box("outline", 0, 0, width, height)
    for layer, x0, y0, x1, y1 in macro["obstructions"]:
        if layer == "TopMetal2":
            box(layer, x0, y0, x1, y1)
        elif layer == "Metal5":
            box("closed", x0, y0, x1, y1)

    # Taps are a few microns wide, so each is drawn as a bar into the die that
    # shows at this scale, and the supplies are labelled in a key on the right.
    counts = {}
    for name, pin in macro["pins"].items():
        for port in pin["ports"]:
            for layer, x0, y0, x1, y1 in port:
                if name in SUPPLY_USE:
                    counts[name] = counts.get(name, 0) + 1
                    x = (x0 + x1) / 2
                    inward = TAP_DEPTH if y0 < height / 2 else -TAP_DEPTH
                    edge = 0.0 if y0 < height / 2 else height
                    box(name, x - TAP_WIDTH / 2, min(edge, edge + inward), x + TAP_WIDTH / 2, max(edge, edge + inward))
                else:
                    grow = 3.0
                    box("signal", x0 - grow, y0 - grow, x1 + grow, y1 + grow)

    key_x = width + 0.04 * width
    for row, name in enumerate(SUPPLY_USE):
        y = height - 0.1 * height * (row + 1)
        box(name, key_x, y, key_x + 60, y + 60)
        top.shapes(labels).insert(db.DText(f"{name}: {counts.get(name, 0)} taps", db.DTrans(key_x + 90, y + 10)))
    for row, (name, text) in enumerate((("TopMetal2", "TopMetal2 obstructions"), ("closed", "Metal1 to Metal5 closed"),
                                        ("signal", "signal pins")), len(SUPPLY_USE)):
        y = height - 0.1 * height * (row + 1)
        box(name, key_x, y, key_x + 60, y + 60)
        top.shapes(labels).insert(db.DText(text, db.DTrans(key_x + 90, y + 10)))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("text-color", "#000000")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()

    for properties in view.each_layer():
        name = layout.get_info(properties.layer_index()).name
        colour = COLOURS.get(name, 0x000000)
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
        if name == "outline":
            properties.dither_pattern = 1
            properties.width = 2
        if name == "TopMetal2":
            properties.dither_pattern = 1

    margin = 0.03 * width
    area = db.DBox(-margin, -margin, 1.35 * width, height + margin)
    view.zoom_box(area)
    ratio = area.height() / area.width()
    view.save_image(image_path, PIXELS, int(PIXELS * ratio))


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
