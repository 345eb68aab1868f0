"""Cut spacing over the whole die of a GDS.

Sign-off runs the ASAP7 deck on some windows of a large die only. This
check reads every cut of the via layers V1 to V9 in the layout, flattened
through every cell, and measures the gap between each two cuts of a layer
as the Euclidean distance between their rectangles, so that a gap between
two short edges, or corner to corner, counts like any other. It fails on:

- two cuts of one layer closer than that layer's spacing rule (a touching
  or overlapping pair counts as a gap of 0, unless the two are one
  rectangle drawn twice, which is one cut);
- a cut that is not a rectangle.

Spacing in nm, from the design rules of ASAP7 (V1.S.1 to V9.S.1-2): V1 to
V3 take 18 nm where two cuts face each other (their projections on one axis
overlap) and 27 nm corner to corner (V1.S.1, cuts on parallel tracks that
are not aligned); V4 and V5 take 33 nm, V6 and V7 45 nm, V8 and V9 57 nm.
Corner to corner on V1 to V3 the check also reads each cut's end-cap, the
metal above it (M2 for V1, M3 for V2, M4 for V3) reaching 5 nm past the
cut's end that looks towards the other cut along that metal's direction: a
pair of which neither cut has one takes 30 nm (V1.S.3). A pair under 27 nm
whose cuts both have one meets V1.S.2's 23 nm and still breaks V1.S.1, and
is counted apart. GDS layer numbers are the platform's.

Usage: cut_spacing.py LAYOUT.gds [--top CELL] [--report FILE] [--places N]
Exit status: 0 when no pair breaks its rule, 1 when one does, 2 when the
check cannot run (no such file, no top cell, no cut at all).
"""

import argparse
import os
import sys

import numpy as np

try:
    import klayout.db as kdb
except ImportError:  # pragma: no cover - depends on the Python used
    sys.stderr.write("cut_spacing: the klayout module is missing (run it with $PYTHON_EXE)\n")
    sys.exit(2)

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gds_read import read_top  # noqa: E402

# layer name: (GDS layer, spacing facing in nm, spacing corner to corner in nm)
CUT_LAYERS = {
    "V1": (21, 18.0, 27.0),
    "V2": (25, 18.0, 27.0),
    "V3": (35, 18.0, 27.0),
    "V4": (45, 33.0, 33.0),
    "V5": (55, 33.0, 33.0),
    "V6": (65, 45.0, 45.0),
    "V7": (75, 45.0, 45.0),
    "V8": (85, 57.0, 57.0),
    "V9": (95, 57.0, 57.0),
}

# cut layer: (GDS layer of the metal above, whether that metal runs along x)
END_CAP_METAL = {"V1": (20, True), "V2": (30, False), "V3": (40, True)}
END_CAP, BOTH_CAPPED, NO_CAP = 5.0, 23.0, 30.0

# Offsets of neighbouring grid squares, each unordered pair of squares once
OFFSETS = ((0, 0), (1, 0), (0, 1), (1, 1), (1, -1))


def read_cuts(layout, top, gds_layer):
    """Rectangles (N x 4, database units) of one layer, flattened, each
    distinct rectangle once, and the places of shapes that are not
    rectangles."""
    index = layout.find_layer(gds_layer, 0)
    rects = []
    odd = []
    if index is None:
        return np.zeros((0, 4), dtype=np.int64), odd
    it = top.begin_shapes_rec(index)
    while not it.at_end():
        shape = it.shape()
        trans = it.trans()
        if shape.is_box():
            box = shape.box.transformed(trans)
            rects.append((box.left, box.bottom, box.right, box.top))
        elif shape.is_polygon() or shape.is_path() or shape.is_simple_polygon():
            poly = shape.polygon.transformed(trans)
            if poly.is_box():
                box = poly.bbox()
                rects.append((box.left, box.bottom, box.right, box.top))
            else:
                box = poly.bbox()
                odd.append((box.left, box.bottom, box.right, box.top))
        it.next()
    if not rects:
        return np.zeros((0, 4), dtype=np.int64), odd
    return np.unique(np.array(rects, dtype=np.int64), axis=0), odd


def crowded_pairs(rects, facing, corner):
    """Pairs (i, j, gap) of rectangles whose gap is under the rule.
    Both rules and the gap are in database units."""
    if len(rects) < 2:
        return []
    width = rects[:, 2] - rects[:, 0]
    height = rects[:, 3] - rects[:, 1]
    # A square no smaller than the largest cut plus the longer rule, so that
    # every cut within reach of a cut has its lower left corner in the same
    # square or in one of the eight around it
    size = int(max(width.max(), height.max()) + np.ceil(max(facing, corner)) + 1)
    cx = rects[:, 0] // size
    cy = rects[:, 1] // size
    order = np.lexsort((cy, cx))
    keys = {}
    skx = cx[order]
    sky = cy[order]
    bounds = np.flatnonzero(np.r_[True, (skx[1:] != skx[:-1]) | (sky[1:] != sky[:-1]), True])
    for start, end in zip(bounds[:-1], bounds[1:]):
        keys[(int(skx[start]), int(sky[start]))] = order[start:end]
    found = []
    for (kx, ky), members in keys.items():
        for dx, dy in OFFSETS:
            other = keys.get((kx + dx, ky + dy))
            if other is None:
                continue
            a = np.repeat(members, len(other))
            b = np.tile(other, len(members))
            if dx == 0 and dy == 0:
                keep = a < b
                a, b = a[keep], b[keep]
            if len(a) == 0:
                continue
            ra, rb = rects[a], rects[b]
            gx = np.maximum(np.maximum(rb[:, 0] - ra[:, 2], ra[:, 0] - rb[:, 2]), 0)
            gy = np.maximum(np.maximum(rb[:, 1] - ra[:, 3], ra[:, 1] - rb[:, 3]), 0)
            gap = np.hypot(gx, gy)
            faces = (gx == 0) | (gy == 0)
            rule = np.where(faces, facing, corner)
            bad = gap < rule
            for i, j, g, f in zip(a[bad], b[bad], gap[bad], faces[bad]):
                found.append((int(i), int(j), float(g), bool(f)))
    return found


def end_caps(layout, top, metal_layer, along_x, rects, pairs, cap):
    """For each corner pair (i, j, ...), whether each cut has an end-cap:
    metal reaching cap database units past its end that looks towards the
    other cut along the metal's direction."""
    index = layout.find_layer(metal_layer, 0)
    metal = kdb.Region(top.begin_shapes_rec(index)) if index is not None else kdb.Region()
    metal.merge()
    strips = []
    for i, j, _, _ in pairs:
        a, b = rects[i], rects[j]
        axis = 0 if along_x else 1
        a_first = a[axis] < b[axis]
        for cut, forward in ((a, a_first), (b, not a_first)):
            x0, y0, x1, y1 = (int(v) for v in cut)
            if along_x:
                strips.append(kdb.Box(x1, y0, x1 + cap, y1) if forward else kdb.Box(x0 - cap, y0, x0, y1))
            else:
                strips.append(kdb.Box(x0, y1, x1, y1 + cap) if forward else kdb.Box(x0, y0 - cap, x1, y0))
    region = kdb.Region()
    region.merged_semantics = False
    for strip in strips:
        region.insert(strip)
    covered = {polygon.bbox() for polygon in region.inside(metal).each()}
    flags = [strip in covered for strip in strips]
    return [(flags[2 * k], flags[2 * k + 1]) for k in range(len(pairs))]


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("--top", help="top cell (default: the layout's one top cell)")
    parser.add_argument("--report", help="file for every crowded pair")
    parser.add_argument("--places", type=int, default=10, help="places to print for each layer")
    args = parser.parse_args(argv)

    opened = read_top(args.gds, args.top, "CUT SPACING")
    if opened is None:
        return 2
    layout, top = opened
    dbu_nm = layout.dbu * 1000.0

    lines = []
    total_cuts = 0
    total_bad = 0
    for name, (gds_layer, facing_nm, corner_nm) in CUT_LAYERS.items():
        rects, odd = read_cuts(layout, top, gds_layer)
        total_cuts += len(rects) + len(odd)
        capped = {}
        if name in END_CAP_METAL:
            pairs = crowded_pairs(rects, facing_nm / dbu_nm, NO_CAP / dbu_nm)
            corner = [pair for pair in pairs if not pair[3]]
            metal_layer, along_x = END_CAP_METAL[name]
            for pair, caps in zip(corner, end_caps(layout, top, metal_layer, along_x, rects, corner,
                                                   int(round(END_CAP / dbu_nm)))):
                capped[pair[:2]] = caps
            pairs = [pair for pair in pairs
                     if pair[3] or pair[2] * dbu_nm < corner_nm or not any(capped[pair[:2]])]
        else:
            pairs = crowded_pairs(rects, facing_nm / dbu_nm, corner_nm / dbu_nm)
        total_bad += len(pairs) + len(odd)
        rule = f"{facing_nm:g} nm" if facing_nm == corner_nm else f"{facing_nm:g} nm facing, {corner_nm:g} nm corner to corner"
        if name in END_CAP_METAL:
            rule += f" ({NO_CAP:g} nm with no end-cap)"
            both = sum(1 for pair in pairs if not pair[3] and all(capped[pair[:2]]) and pair[2] * dbu_nm >= BOTH_CAPPED)
            rule += f", of which {both} between end-capped cuts meet {BOTH_CAPPED:g} nm"
        print(f"{name}: {len(rects)} cuts, {len(pairs)} pairs under {rule}, {len(odd)} cuts not rectangles")
        places = []
        for i, j, gap, _ in sorted(pairs, key=lambda p: (p[2], tuple(rects[p[0]]))):
            a = rects[i] * layout.dbu
            b = rects[j] * layout.dbu
            caps = capped.get((i, j))
            note = "" if caps is None else f" (end-caps: {sum(caps)} of 2)"
            places.append(
                f"{name} gap {gap * dbu_nm:.1f} nm{note}: "
                f"({a[0]:.3f}, {a[1]:.3f}, {a[2]:.3f}, {a[3]:.3f}) and "
                f"({b[0]:.3f}, {b[1]:.3f}, {b[2]:.3f}, {b[3]:.3f}) um"
            )
        for box in odd:
            b = np.array(box) * layout.dbu
            places.append(f"{name} not a rectangle: bounding box ({b[0]:.3f}, {b[1]:.3f}, {b[2]:.3f}, {b[3]:.3f}) um")
        for place in places[: args.places]:
            print("  " + place)
        if len(places) > args.places:
            print(f"  ... and {len(places) - args.places} more")
        lines.extend(places)

    if args.report:
        with open(args.report, "w") as report:
            report.write(f"# scripts/cut_spacing.py {args.gds} (top cell {top.name})\n")
            report.write("\n".join(lines) + ("\n" if lines else ""))

    if total_cuts == 0:
        print(f"CUT SPACING ERROR: no cut on V1 to V9 in {top.name}")
        return 2
    if total_bad:
        print(f"CUT SPACING FAIL ({top.name}): {total_bad} crowded pairs or odd cuts among {total_cuts} cuts")
        return 1
    print(f"CUT SPACING PASS ({top.name}): {total_cuts} cuts on V1 to V9, whole die, no pair under its rule")
    return 0


if __name__ == "__main__":
    sys.exit(main())
