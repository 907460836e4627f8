"""Layout picture from a list of boxes, drawn by KLayout."""

import sys

import klayout.db as db
import klayout.lay as lay

# kind: (layer, fill, frame, dither pattern)
STYLES = {
    "die": (1, 0xFFFFFF, 0x404040, 1),
    "partition": (2, 0xB8D4F0, 0x2060A0, 0),
    "memory": (3, 0xF4C58A, 0xA05A00, 0),
    "soft": (4, 0xF2EC8C, 0xB0A000, 5),
    "hard": (5, 0xC8C8C8, 0x808080, 5),
    "cell": (6, 0x3C8C3C, 0x3C8C3C, 0),
    "flop": (7, 0x7040A0, 0x7040A0, 0),
    "pin": (8, 0xD02020, 0xD02020, 0),
}


def main():
    shapes_file, image_file, width = sys.argv[1:4]

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("TOP")
    layers = {kind: layout.layer(style[0], 0) for kind, style in STYLES.items()}

    with open(shapes_file) as shapes:
        for line in shapes:
            kind, *corners = line.split()
            x0, y0, x1, y1 = (int(value) for value in corners)
            if kind == "pin":
                # Pins are a fraction of a micron: draw them as 1 um marks.
                x0, y0, x1, y1 = x0 - 500, y0 - 500, x1 + 500, y1 + 500
            top.shapes(layers[kind]).insert(db.Box(x0, y0, x1, y1))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.create_layout(False)
    view.cellview(index).layout().assign(layout)
    view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)

    for kind, (number, fill, frame, pattern) in STYLES.items():
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0@1"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = pattern
        node.name = kind
        view.insert_layer(view.end_layers(), node)

    die = view.cellview(index).layout().top_cell().dbbox()
    view.zoom_box(die.enlarged(1.0, 1.0))
    view.max_hier()

    pixels_x = int(width)
    pixels_y = max(1, int(pixels_x * (die.height() + 2) / (die.width() + 2)))
    view.save_image(image_file, pixels_x, pixels_y)


if __name__ == "__main__":
    main()
