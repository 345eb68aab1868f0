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

V2, V8 = 25, 85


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
        # V8 at 57 nm facing, V2 at 18 nm facing and 27 nm corner to corner
        status, out = self.run_check(cuts=[v8(0, 0), v8(97, 0), v8(0, 97), v2(1000, 1000), v2(1036, 1000), v2(1036 + 18 + 19, 1018 + 20)])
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
