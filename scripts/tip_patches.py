"""Wire tip patches for the tips stage

Reads a GDS streamed from a stage's DEF by scripts/def_to_gds.py, whose
wires carry their net's name (property 1), and measures M4 and M5 as
scripts/metal_gaps.py does. For each tip of a signal wire that stands
under 40 nm along the layer from a supply shape's tip on an adjacent track
(M4.S.3, M5.S.3) it writes a patch that lengthens the signal wire past the
supply shape's tip by the 44 nm of parallel run that M4.S.5 asks, so that
the two share a run instead:

    NET LAYER X0 Y0 X1 Y1        (the patch, um)

A patch must keep 40 nm along the layer and the layer's spacing across it
from every other shape of the layer. A gap that cannot be patched so, and
every other gap under its rule, is printed and written as

    LEFT RULE GAP_NM X0 Y0 X1 Y1 NETS_A X0 Y0 X1 Y1 NETS_B

Usage: $PYTHON_EXE scripts/tip_patches.py STAGE.gds OUT.txt
Exit status 0 when it wrote the list (empty or not), 2 when it cannot run.
"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import metal_gaps  # noqa: E402
from gds_read import read_top  # noqa: E402

import klayout.db as kdb  # noqa: E402

SUPPLY_NETS = {"VDD", "VSS"}
RUN, TIP = 44.0, 40.0
PATCHED_LAYERS = ("M4", "M5")


def nets_at(layout, top, index, edge, neighbours):
    """Names of the nets whose shapes on the layer touch the edge. A via's
    shapes carry no name, so the named wires on the layers next to it
    that overlap its shape name it."""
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


def polygon_at(region, edge):
    """The merged polygon whose boundary holds the edge, or None."""
    probe = kdb.Region(kdb.Box(edge.p1, edge.p2).enlarged(1, 1))
    found = region.interacting(probe)
    return next(iter(found.each()), None) if found.count() == 1 else None


def patch_for(region, dbu_nm, horizontal, signal_edge, supply_edge, side_nm, patches):
    """(box, None) lengthening the signal wire, or (None, reason). Shapes
    exactly at the clearance do not count."""
    signal = polygon_at(region, signal_edge)
    supply = polygon_at(region, supply_edge)
    if signal is None or supply is None:
        return None, "no single polygon at an edge"
    flip = kdb.Trans(kdb.Trans.M45) if not horizontal else kdb.Trans()
    sbox = signal.bbox().transformed(flip)
    pbox = supply.bbox().transformed(flip)
    tip = signal_edge.transformed(flip)
    run = int(round(RUN / dbu_nm))
    overlap = int(round(side_nm / dbu_nm))
    low, high = min(tip.y1, tip.y2), max(tip.y1, tip.y2)
    if pbox.left >= tip.x1 and sbox.right == tip.x1:
        box = kdb.Box(tip.x1 - overlap, low, pbox.left + run, high)
    elif pbox.right <= tip.x1 and sbox.left == tip.x1:
        box = kdb.Box(pbox.right - run, low, tip.x1 + overlap, high)
    else:
        return None, "the signal wire does not end towards the supply shape"
    if high - low != overlap:
        return None, f"the signal wire is {(high - low) * dbu_nm:.0f} nm wide"

    # Keep the patch's clearance to every other shape of the layer
    along = int(round(TIP / dbu_nm)) - 1
    clearance = kdb.Box(box.left - along, box.bottom - overlap + 1, box.right + along, box.top + overlap - 1)
    clearance = clearance.transformed(flip.inverted())
    near = region.interacting(kdb.Region(clearance))
    others = [polygon for polygon in near.each() if polygon != signal]
    others += [kdb.Polygon(patch) for patch in patches if patch.overlaps(clearance)]
    if others:
        places = ", ".join(str(polygon.bbox()) for polygon in others)
        return None, f"other shapes within the patch's clearance: {places}"
    return box.transformed(flip.inverted()), None


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("out")
    args = parser.parse_args(argv)

    opened = read_top(args.gds, None, "TIP PATCHES")
    if opened is None:
        return 2
    layout, top = opened
    dbu_nm = layout.dbu * 1000.0
    lines = []
    for name in PATCHED_LAYERS:
        gds_layer, _, params = metal_gaps.LAYERS[name]
        index = layout.find_layer(gds_layer, 0)
        if index is None:
            print(f"TIP PATCHES ERROR: no shapes on {name}")
            return 2
        number = int(name[1:])
        neighbours = [layout.find_layer(layer, 0) for layer in (10 * number - 10, 10 * number, 10 * number + 10)]
        neighbours = [layer for layer in neighbours if layer is not None]
        region = kdb.Region(top.begin_shapes_rec(index))
        region.merge()
        faults = metal_gaps.measure_track_layer(region, dbu_nm, name, params["horizontal"], params["side"])
        patches = []
        for rule, _, gap, pair in faults:
            edges = (pair.first, pair.second)
            nets = [nets_at(layout, top, index, edge, neighbours) for edge in edges]
            supply = [not names or set(names) <= SUPPLY_NETS for names in nets]
            reason = None
            if rule.endswith(".S.3") and supply[0] != supply[1] and len(nets[supply[0]]) == 1:
                signal = 1 if supply[0] else 0
                box, reason = patch_for(region, dbu_nm, params["horizontal"], edges[signal], edges[1 - signal],
                                        params["side"], patches)
                if box is not None:
                    patches.append(box)
                    lines.append(f"{nets[signal][0]} {name} " + " ".join(
                        f"{value * layout.dbu:.4f}" for value in (box.left, box.bottom, box.right, box.top)))
                    continue
            fields = ["LEFT", rule, f"{gap:.1f}"]
            for edge, names in zip(edges, nets):
                fields += [f"{value * layout.dbu:.4f}" for value in (min(edge.x1, edge.x2), min(edge.y1, edge.y2),
                                                                     max(edge.x1, edge.x2), max(edge.y1, edge.y2))]
                fields.append(",".join(names) or "-")
            lines.append(" ".join(fields))
            print("  left: " + " ".join(fields[1:]) + (f" ({reason})" if reason else ""))
        print(f"{name}: {len(faults)} gaps under their rule, {len(patches)} patched")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + ("\n" if lines else ""))
    print(f"Wrote {len(lines)} lines to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
