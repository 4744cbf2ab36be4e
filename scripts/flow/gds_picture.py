"""Draw a level's GDS as a PNG for the run records.

Usage: $PYTHON_EXE scripts/flow/gds_picture.py GDS PNG [PIXELS]

Every cell level is drawn, routing metals M2 to M7 only (ASAP7 GDS layers 20
to 70, datatype 0), each in one colour, lower layers first. The pictures in
runs/ named *_route.png are written by this script.
"""
import os
import sys

import klayout.lay as lay


LAYERS = [
    ("M2", 20, 0x2E7D32),
    ("M3", 30, 0x9CCC65),
    ("M4", 40, 0xD81B60),
    ("M5", 50, 0x26C6DA),
    ("M6", 60, 0xFFB300),
    ("M7", 70, 0x5E35B1),
]


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    gds, png = sys.argv[1], sys.argv[2]
    pixels = int(sys.argv[3]) if len(sys.argv) == 4 else 1000
    if not os.path.isfile(gds):
        sys.exit(f"gds_picture: no GDS at {gds}")
    view = lay.LayoutView()
    view.load_layout(gds, True)
    view.clear_layers()
    for name, number, colour in LAYERS:
        props = lay.LayerProperties()
        props.source = f"{number}/0@1"
        props.name = name
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = 0
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_fit()
    view.save_image(png, pixels, pixels)
    print(f"gds_picture: {png} from {gds}")


if __name__ == "__main__":
    main()
