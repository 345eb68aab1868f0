"""Picture of the power grid's top layers in a window of a GDS.

Draws M7's cuts (V7, orange outlines), M8 (blue outlines), V8 (red) and M9
(green outlines) of the layout, flattened, inside one window, on white.

Usage: $PYTHON_EXE scripts/cut_picture.py LAYOUT.gds OUT.png X0 Y0 X1 Y1 [m4]
(the window in um). With 'm4' it draws M4 (blue outlines), V3 (orange)
and V4 (red) instead, for the metal gaps on M4.
"""

import sys

import klayout.db as db
import klayout.lay as lay

# GDS layer: (colour, filled)
SHOWN = {(75, 0): (0xFFA000, False), (80, 0): (0x4060FF, False), (85, 0): (0xFF2020, True), (90, 0): (0x20A020, False)}
SHOWN_M4 = {(35, 0): (0xFFA000, True), (40, 0): (0x4060FF, False), (45, 0): (0xFF2020, True)}


def main(argv):
    if len(argv) not in (7, 8) or (len(argv) == 8 and argv[7] != "m4"):
        sys.exit(__doc__)
    shown = SHOWN_M4 if len(argv) == 8 else SHOWN
    gds, out = argv[1], argv[2]
    x0, y0, x1, y1 = (float(v) for v in argv[3:7])
    view = lay.LayoutView()
    view.load_layout(gds, True)
    view.max_hier()
    it = view.begin_layers()
    while not it.at_end():
        props = it.current()
        key = (props.source_layer, props.source_datatype)
        if key in shown:
            colour, filled = shown[key]
            props.fill_color = colour
            props.frame_color = colour
            props.dither_pattern = 0 if filled else 1
            props.visible = True
        else:
            props.visible = False
        view.set_layer_properties(it, props)
        it.next()
    view.set_config("background-color", "#ffffff")
    view.zoom_box(db.DBox(x0, y0, x1, y1))
    view.save_image(out, 900, int(round(900 * (y1 - y0) / (x1 - x0))))


if __name__ == "__main__":
    main(sys.argv)
