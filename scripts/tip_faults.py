"""Tips on adjacent tracks (S.3) on M4 to M7 of a stage, with the nets
whose wires end there, for the tips stage (flow/tips.tcl).

Reads a GDS streamed from a stage's DEF by scripts/def_to_gds.py, whose
wires carry their net's name (property 1), measures each layer as
scripts/metal_gaps.py does (S.1, S.2 and S.3), and writes one line per
gap under its rule:

    RULE GAP_NM X0 Y0 X1 Y1 NETS_A X0 Y0 X1 Y1 NETS_B

with each of the two edges in um and the names of the nets whose wires or
vias touch it, comma-separated ('-' for none: a supply shape or a cell's).

Usage: $PYTHON_EXE scripts/tip_faults.py STAGE.gds OUT.txt [--layers M4,M5,M6,M7]
Exit status 0 when it wrote the list (empty or not), 2 when it cannot run.
"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import metal_gaps  # noqa: E402
from gds_read import read_top  # noqa: E402

import klayout.db as kdb  # noqa: E402


def nets_at(layout, top, index, edge, neighbours):
    """Names of the nets whose wires on the layer touch the edge. A via's
    shapes carry no name: the wires on the via's layers that overlap its
    shape on this layer name it."""
    probe = kdb.Box(edge.p1, edge.p2).enlarged(1, 1)
    names = set()
    unnamed = []
    shapes = top.begin_shapes_rec_touching(index, probe)
    while not shapes.at_end():
        name = shapes.shape().property(1)
        if name is not None:
            names.add(str(name))
        else:
            unnamed.append(shapes.shape().bbox().transformed(shapes.trans()))
        shapes.next()
    for box in unnamed:
        for other in neighbours:
            for shape in top.shapes(other).each_overlapping(box):
                name = shape.property(1)
                if name is not None:
                    names.add(str(name))
    return sorted(names)


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("out")
    parser.add_argument("--layers", default="M4,M5,M6,M7")
    args = parser.parse_args(argv)

    opened = read_top(args.gds, None, "TIP FAULTS")
    if opened is None:
        return 2
    layout, top = opened
    dbu_nm = layout.dbu * 1000.0
    lines = []
    for name in args.layers.split(","):
        gds_layer, kind, params = metal_gaps.LAYERS[name]
        if kind != "track":
            print(f"TIP FAULTS ERROR: {name} is not one of M4 to M7")
            return 2
        index = layout.find_layer(gds_layer, 0)
        if index is None:
            print(f"TIP FAULTS ERROR: no shapes on {name}")
            return 2
        number = int(name[1:])
        neighbours = [layout.find_layer(layer, 0) for layer in (10 * number - 10, 10 * number, 10 * number + 10)]
        neighbours = [layer for layer in neighbours if layer is not None]
        region = kdb.Region(top.begin_shapes_rec(index))
        region.merge()
        faults = metal_gaps.measure_track_layer(region, dbu_nm, name, params["horizontal"], params["side"])
        for rule, _, gap, pair in faults:
            fields = [rule, f"{gap:.1f}"]
            for edge in (pair.first, pair.second):
                fields += [f"{value * layout.dbu:.4f}" for value in (min(edge.x1, edge.x2), min(edge.y1, edge.y2),
                                                                     max(edge.x1, edge.x2), max(edge.y1, edge.y2))]
                fields.append(",".join(nets_at(layout, top, index, edge, neighbours)) or "-")
            lines.append(" ".join(fields))
        print(f"{name}: {len(faults)} gaps under their rule")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + ("\n" if lines else ""))
    print(f"Wrote {len(lines)} gaps to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
