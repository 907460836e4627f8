"""Picture of a GDS: every drawn layer, top cell, as PNG.

usage: python gds_image.py LAYOUT.gds OUT.png WIDTH_PX
Run with a Python that has the klayout module.
"""
import sys

import klayout.lay as lay


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    gds, png, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
    view = lay.LayoutView()
    view.load_layout(gds, True)
    view.max_hier()
    view.zoom_fit()
    box = view.box()
    height = max(1, int(width * box.height() / box.width()))
    view.save_image(png, width, height)


if __name__ == "__main__":
    main()
