"""Tests of scripts/cut_spacing.py on small layouts drawn here.

Run with the Python that has the klayout module ($PYTHON_EXE):
    $PYTHON_EXE -m unittest tests/test_cut_spacing.py
"""

import contextlib
import io
import os
import sys
import tempfile
import unittest

import klayout.db as kdb

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "scripts"))
import cut_spacing  # noqa: E402

V1, M2, V2, M3, V8 = 21, 20, 25, 30, 85


def draw(path, cuts, polygons=(), child=None):
    """A GDS with one top cell of boxes (layer, x0, y0, x1, y1 in nm); child,
    if given, is a list of boxes placed once more in a cell under the top
    at an offset of (dx, dy) nm: (dx, dy, boxes)."""
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("top")
    for layer, x0, y0, x1, y1 in cuts:
        top.shapes(layout.layer(layer, 0)).insert(kdb.Box(x0, y0, x1, y1))
    for layer, points in polygons:
        top.shapes(layout.layer(layer, 0)).insert(kdb.Polygon([kdb.Point(x, y) for x, y in points]))
    if child:
        dx, dy, boxes = child
        sub = layout.create_cell("sub")
        for layer, x0, y0, x1, y1 in boxes:
            sub.shapes(layout.layer(layer, 0)).insert(kdb.Box(x0, y0, x1, y1))
        top.insert(kdb.CellInstArray(sub.cell_index(), kdb.Trans(dx, dy)))
    layout.write(path)


def v8(x, y):
    return (V8, x, y, x + 40, y + 40)


def v2(x, y):
    return (V2, x, y, x + 18, y + 18)


def v2_capped(x, y, below=5, above=5):
    """A V2 cut and its M3 pad, reaching past the cut by the given nm."""
    return [v2(x, y), (M3, x, y - below, x + 18, y + 18 + above)]


def v1_capped(x, y):
    """A V1 cut and its M2 pad as the router draws it (5 nm end-caps)."""
    return [(V1, x, y, x + 18, y + 18), (M2, x - 5, y, x + 23, y + 18)]


class CutSpacing(unittest.TestCase):
    def run_check(self, **kwargs):
        with tempfile.TemporaryDirectory() as folder:
            path = os.path.join(folder, "cuts.gds")
            draw(path, **kwargs)
            out = io.StringIO()
            with contextlib.redirect_stdout(out):
                status = cut_spacing.main([path])
            return status, out.getvalue()

    def test_rules_met_exactly(self):
        # V8 at 57 nm facing, V2 at 18 nm facing and 27.6 nm corner to corner,
        # each cut with its M3 end-caps
        status, out = self.run_check(cuts=[v8(0, 0), v8(97, 0), v8(0, 97), *v2_capped(1000, 1000),
                                           *v2_capped(1036, 1000), *v2_capped(1036 + 18 + 19, 1018 + 20)])
        self.assertEqual(status, 0, out)
        self.assertIn("CUT SPACING PASS", out)

    def test_v8_short_edges_facing(self):
        # The grid stage's case: 13 nm of the two edges face each other 6 nm apart
        status, out = self.run_check(cuts=[v8(61783, 59137), v8(61829, 59110)])
        self.assertEqual(status, 1, out)
        self.assertIn("V8 gap 6.0 nm", out)

    def test_v8_corner_to_corner(self):
        # 28 nm across and 47 nm up: 54.7 nm, under 57
        status, out = self.run_check(cuts=[v8(0, 0), v8(68, 87)])
        self.assertEqual(status, 1, out)
        self.assertIn("V8 gap 54.7 nm", out)

    def test_v8_one_nm_short(self):
        status, out = self.run_check(cuts=[v8(0, 0), v8(96, 0)])
        self.assertEqual(status, 1, out)
        self.assertIn("V8 gap 56.0 nm", out)

    def test_v2_corner_to_corner(self):
        # 20 nm across and 10 nm up: 22.4 nm, over 18 but under 27
        status, out = self.run_check(cuts=[v2(0, 0), v2(38, 28)])
        self.assertEqual(status, 1, out)
        self.assertIn("V2 gap 22.4 nm", out)

    def test_v2_corner_without_end_caps(self):
        # 27.6 nm corner to corner with no M3 at all: V1.S.3 asks 30 nm
        status, out = self.run_check(cuts=[v2(0, 0), v2(37, 38)])
        self.assertEqual(status, 1, out)
        self.assertIn("V2 gap 27.6 nm (end-caps: 0 of 2)", out)

    def test_v2_corner_one_end_cap(self):
        # One cut with an end-cap towards the other: V1.S.4's 27 nm is met
        status, out = self.run_check(cuts=[*v2_capped(0, 0), v2(37, 38)])
        self.assertEqual(status, 0, out)

    def test_corner_pair_among_facing_ones(self):
        # Two end-capped cuts facing 18 nm apart on one M3 track, and a third
        # 27.6 nm corner to corner from the first
        cuts = [*v2_capped(0, 0), *v2_capped(0, 36), *v2_capped(37, 38)]
        status, out = self.run_check(cuts=cuts)
        self.assertEqual(status, 0, out)

    def test_end_cap_on_the_far_side(self):
        # M3 reaching 5 nm past each cut's end away from the other cut only
        status, out = self.run_check(cuts=[*v2_capped(0, 0, below=5, above=0), *v2_capped(37, 38, below=0, above=5)])
        self.assertEqual(status, 1, out)
        self.assertIn("V2 gap 27.6 nm (end-caps: 0 of 2)", out)

    def test_v1_diagonal_neighbours(self):
        # The router's case: diagonal neighbours on the 36 nm grid, 25.5 nm
        # apart, both end-capped; V1.S.2's 23 nm is met, V1.S.1's 27 nm is not
        status, out = self.run_check(cuts=[*v1_capped(0, 0), *v1_capped(36, 36)])
        self.assertEqual(status, 1, out)
        self.assertIn("V1 gap 25.5 nm (end-caps: 2 of 2)", out)
        self.assertIn("of which 1 between end-capped cuts meet 23 nm", out)

    def test_v2_facing(self):
        status, out = self.run_check(cuts=[v2(0, 0), v2(35, 5)])
        self.assertEqual(status, 1, out)
        self.assertIn("V2 gap 17.0 nm", out)

    def test_overlap_counts(self):
        status, out = self.run_check(cuts=[v8(0, 0), v8(20, 0)])
        self.assertEqual(status, 1, out)
        self.assertIn("V8 gap 0.0 nm", out)

    def test_same_cut_twice_is_one_cut(self):
        status, out = self.run_check(cuts=[v8(0, 0), v8(0, 0)])
        self.assertEqual(status, 0, out)

    def test_cut_in_a_placed_cell(self):
        # A cut inside a cell instance against one in the top
        status, out = self.run_check(cuts=[v8(0, 0)], child=(50, 0, [v8(0, 0)]))
        self.assertEqual(status, 1, out)
        self.assertIn("V8 gap 10.0 nm", out)

    def test_far_squares(self):
        # Pairs across the check's grid squares on both diagonals, 56.6 nm corner to corner
        status, out = self.run_check(cuts=[v8(1000, 1000), v8(1080, 1080), v8(2000, 2000), v8(2080, 1920)])
        self.assertEqual(status, 1, out)
        self.assertIn("2 pairs under 57 nm", out)

    def test_not_a_rectangle(self):
        status, out = self.run_check(cuts=[], polygons=[(V8, [(0, 0), (80, 0), (80, 40), (40, 40), (40, 80), (0, 80)])])
        self.assertEqual(status, 1, out)
        self.assertIn("not a rectangle", out)

    def test_no_cut_cannot_pass(self):
        status, out = self.run_check(cuts=[])
        self.assertEqual(status, 2, out)

    def test_missing_file_cannot_pass(self):
        out = io.StringIO()
        with contextlib.redirect_stdout(out):
            status = cut_spacing.main(["/nonexistent/cuts.gds"])
        self.assertEqual(status, 2, out.getvalue())


if __name__ == "__main__":
    unittest.main()
