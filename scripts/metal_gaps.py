"""Metal gaps over the whole die of a GDS, short edges and corners included.

Sign-off runs the flow's ASAP7 deck on some windows of a large die only,
and the deck's spacing rules on M2, M3, M8 and M9 keep or drop a gap by
the lengths of the edges around it, so that gaps at short edges (a wire's
end, a via pad's tip) go unread. This check
merges each of the layers M2 to M9 over the whole die, flattened through
every cell, and holds every gap to the spacing that the kit's
design rule manual (sections 3.12, 3.14, 3.16 and 3.18) gives for the
lengths or the direction of the two edges that face across it:

M2, M3 (edge lengths: long > 36 nm, mid 24 to 36 nm, short < 24 nm)
  S.1    both edges long                           18 nm
  S.2    one edge long, the other mid or short     25 nm
  S.3    both edges mid                            27 nm
  S.4    both edges short                          31 nm
  S.5    one edge mid, the other short             31 nm
  S.6    corner to corner (no facing part)         20 nm, Euclidean

M4 to M7 (M4 and M6 run horizontally, M5 and M7 vertically)
  S.1    sides (edges along the layer)             24 nm on M4 and M5, 32 nm on M6 and M7
  S.2    tips (edges across the layer)             40 nm
  S.3    tips of wires on adjacent tracks          40 nm along the layer, for tips that do
         without a shared run                      not face each other and lie under 48 nm
                                                   apart across the layer (the deck widens
                                                   each wire by 48 nm to find the adjacent track)
  (S.4 and S.5, the stagger of tips and the run length of wires on adjacent
  tracks that share a run, are not measured)

M8, M9 (edge lengths: short < 80 nm)
  S.1    both edges 80 nm or longer                40 nm
  S.2    one edge short, the other 80 nm or longer 43 nm
  S.3    both edges short                          46 nm
  S.4    one edge 60 to 80 nm                      60 nm
  (S.5 to S.8, spacing by edge lengths of 80 nm and more, are not measured)

A facing gap is measured square to the edges where their projections
overlap; a corner gap is the shortest distance between the two edges.
Gaps between two parts of one polygon (notches) count like gaps between
polygons. M1 is not measured: it holds the kit's cells' own shapes, and
the router draws no wire on it.

GDS layer numbers are the platform's. Usage:
    metal_gaps.py LAYOUT.gds [--top CELL] [--layers M2,M3,...] [--report FILE] [--places N]
Exit status: 0 when no gap breaks its rule, 1 when one does, 2 when the
check cannot run (no such file, no top cell, no metal on a layer asked for).
"""

import argparse
import os
import sys

try:
    import klayout.db as kdb
except ImportError:  # pragma: no cover - depends on the Python used
    sys.stderr.write("metal_gaps: the klayout module is missing (run it with $PYTHON_EXE)\n")
    sys.exit(2)

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gds_read import read_top  # noqa: E402

# name: (GDS layer, kind, parameters); lengths and gaps in nm
LAYERS = {
    "M2": (20, "length", {}),
    "M3": (30, "length", {}),
    "M4": (40, "track", {"horizontal": True, "side": 24.0}),
    "M5": (50, "track", {"horizontal": False, "side": 24.0}),
    "M6": (60, "track", {"horizontal": True, "side": 32.0}),
    "M7": (70, "track", {"horizontal": False, "side": 32.0}),
    "M8": (80, "long", {}),
    "M9": (90, "long", {}),
}

TIP, TRACK_GROWTH = 40.0, 48.0


def length_rule(a, b):
    """(rule, gap in nm) for two facing edges of a, b nm on M2 or M3."""
    def kind(length):
        return "long" if length > 36.0 else ("mid" if length >= 24.0 else "short")
    ka, kb = sorted((kind(a), kind(b)))
    if ka == kb == "long":
        return "S.1", 18.0
    if "long" in (ka, kb):
        return "S.2", 25.0
    if ka == kb == "mid":
        return "S.3", 27.0
    if ka == kb == "short":
        return "S.4", 31.0
    return "S.5", 31.0  # one mid, one short


def long_rule(a, b):
    """(rule, gap in nm) for two facing edges of a, b nm on M8 or M9."""
    if 60.0 <= a < 80.0 or 60.0 <= b < 80.0:
        return "S.4", 60.0
    if a < 80.0 and b < 80.0:
        return "S.3", 46.0
    if a < 80.0 or b < 80.0:
        return "S.2", 43.0
    return "S.1", 40.0


def overlap(pair):
    """Length (dbu) over which the two edges' projections overlap, for
    edges that are parallel and axis-aligned; 0 for any other pair."""
    e1, e2 = pair.first, pair.second
    if e1.dy() == 0 and e2.dy() == 0:
        lo = max(min(e1.x1, e1.x2), min(e2.x1, e2.x2))
        hi = min(max(e1.x1, e1.x2), max(e2.x1, e2.x2))
        return max(hi - lo, 0)
    if e1.dx() == 0 and e2.dx() == 0:
        lo = max(min(e1.y1, e1.y2), min(e2.y1, e2.y2))
        hi = min(max(e1.y1, e1.y2), max(e2.y1, e2.y2))
        return max(hi - lo, 0)
    return 0


def both_checks(region, gap_dbu, metrics):
    """Edge pairs closer than gap_dbu between polygons and inside one."""
    return region.space_check(gap_dbu, True, metrics)


def facing_by_lengths(region, dbu_nm, name, reach_nm, rule_of):
    """Faults (rule, gap nm, pair) between facing edges, each pair held to
    rule_of(its two edges' lengths in nm)."""
    faults = []
    facing = both_checks(region, int(reach_nm / dbu_nm), kdb.Region.Projection)
    for pair in facing.each():
        gap = pair.distance() * dbu_nm
        rule, need = rule_of(pair.first.length() * dbu_nm, pair.second.length() * dbu_nm)
        if gap < need:
            faults.append((f"{name}.{rule}", need, gap, pair))
    return faults


def measure_length_layer(region, dbu_nm, name):
    """Faults (rule, gap nm, pair) on M2 or M3."""
    faults = facing_by_lengths(region, dbu_nm, name, 31.0, length_rule)
    corner = both_checks(region, int(20.0 / dbu_nm), kdb.Region.Euclidian)
    for pair in corner.each():
        if overlap(pair) > 0:
            continue
        gap = pair.distance() * dbu_nm
        if gap < 20.0:
            faults.append((f"{name}.S.6", 20.0, gap, pair))
    return faults


def measure_long_layer(region, dbu_nm, name):
    """Faults (rule, gap nm, pair) on M8 or M9."""
    return facing_by_lengths(region, dbu_nm, name, 60.0, long_rule)


def measure_track_layer(region, dbu_nm, name, horizontal, side):
    """Faults (rule, gap nm, pair) on M4 to M7."""
    faults = []
    facing = both_checks(region, int(max(side, TIP) / dbu_nm), kdb.Region.Projection)
    for pair in facing.each():
        gap = pair.distance() * dbu_nm
        is_tip = (pair.first.dy() == 0) != horizontal  # an edge across the layer's direction
        if is_tip and gap < TIP:
            faults.append((f"{name}.S.2", TIP, gap, pair))
        elif not is_tip and gap < side:
            faults.append((f"{name}.S.1", side, gap, pair))
    # Tips on adjacent tracks: the edges across the layer, paired where
    # both the gap along the layer and the gap across it are under 48 nm
    # (square metrics), kept where they do not face each other (S.2 holds
    # those) and the gap along the layer is under 40 nm.
    tips = region.edges().with_angle(90 if horizontal else 0, False)
    near = tips.space_check(int(TRACK_GROWTH / dbu_nm), True, kdb.Edges.Square)
    for pair in near.each():
        if overlap(pair) > 0:
            continue
        e1, e2 = pair.first, pair.second
        if horizontal:
            along = abs(e1.x1 - e2.x1)
            across = max(min(e1.y1, e1.y2) - max(e2.y1, e2.y2), min(e2.y1, e2.y2) - max(e1.y1, e1.y2), 0)
        else:
            along = abs(e1.y1 - e2.y1)
            across = max(min(e1.x1, e1.x2) - max(e2.x1, e2.x2), min(e2.x1, e2.x2) - max(e1.x1, e1.x2), 0)
        if along * dbu_nm < TIP and across * dbu_nm < TRACK_GROWTH:
            faults.append((f"{name}.S.3", TIP, along * dbu_nm, pair))
    return faults


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("--top", help="top cell (default: the layout's one top cell)")
    parser.add_argument("--layers", default=",".join(LAYERS), help="layers to measure (default: M2 to M9)")
    parser.add_argument("--report", help="file for every gap under its rule")
    parser.add_argument("--places", type=int, default=10, help="places to print for each layer")
    parser.add_argument("--threads", type=int, default=4, help="threads for the layout operations")
    args = parser.parse_args(argv)

    names = [name.strip() for name in args.layers.split(",") if name.strip()]
    unknown = [name for name in names if name not in LAYERS]
    if unknown or not names:
        print(f"METAL GAPS ERROR: no such layer {', '.join(unknown) or '(none given)'}; known: {', '.join(LAYERS)}")
        return 2

    opened = read_top(args.gds, args.top, "METAL GAPS")
    if opened is None:
        return 2
    layout, top = opened
    dbu_nm = layout.dbu * 1000.0

    lines, total_bad, missing = [], 0, []
    for name in names:
        gds_layer, kind, params = LAYERS[name]
        index = layout.find_layer(gds_layer, 0)
        region = kdb.Region(top.begin_shapes_rec(index)) if index is not None else kdb.Region()
        region.threads = args.threads
        if region.is_empty():
            missing.append(name)
            print(f"{name}: no shapes")
            continue
        region.merge()
        if kind == "length":
            faults = measure_length_layer(region, dbu_nm, name)
        elif kind == "long":
            faults = measure_long_layer(region, dbu_nm, name)
        else:
            faults = measure_track_layer(region, dbu_nm, name, params["horizontal"], params["side"])
        total_bad += len(faults)
        by_rule = {}
        for rule, need, gap, pair in faults:
            by_rule.setdefault(rule, []).append((gap, need, pair))
        summary = ", ".join(f"{rule} {len(items)} (least {min(g for g, _, _ in items):.1f} nm against {items[0][1]:g})"
                            for rule, items in sorted(by_rule.items()))
        print(f"{name}: {region.count()} polygons, {len(faults)} gaps under their rule" + (f": {summary}" if faults else ""))
        places = []
        for rule, need, gap, pair in sorted(faults, key=lambda f: (f[2], f[0], f[3].bbox().left, f[3].bbox().bottom)):
            box = pair.bbox()
            places.append(f"{rule} gap {gap:.1f} nm against {need:g} nm: between "
                          f"({box.left * layout.dbu:.3f}, {box.bottom * layout.dbu:.3f}) and "
                          f"({box.right * layout.dbu:.3f}, {box.top * layout.dbu:.3f}) um")
        for place in places[: args.places]:
            print("  " + place)
        if len(places) > args.places:
            print(f"  ... and {len(places) - args.places} more")
        lines.extend(places)

    if args.report:
        with open(args.report, "w") as report:
            report.write(f"# scripts/metal_gaps.py {args.gds} (top cell {top.name}, layers {','.join(names)})\n")
            report.write("\n".join(lines) + ("\n" if lines else ""))

    if missing:
        print(f"METAL GAPS ERROR: no shapes on {', '.join(missing)} in {top.name}")
        return 2
    if total_bad:
        print(f"METAL GAPS FAIL ({top.name}): {total_bad} gaps under their rule on {', '.join(names)}")
        return 1
    print(f"METAL GAPS PASS ({top.name}): {', '.join(names)} merged over the whole die, no gap under its rule")
    return 0


if __name__ == "__main__":
    sys.exit(main())
