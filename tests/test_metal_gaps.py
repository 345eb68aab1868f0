"""Tests of scripts/metal_gaps.py on small layouts drawn here.

Run with the Python that has the klayout module ($PYTHON_EXE):
    $PYTHON_EXE -m unittest tests/test_metal_gaps.py
"""

import contextlib
import io
import os
import sys
import tempfile
import unittest

import klayout.db as kdb

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "scripts"))
import metal_gaps  # noqa: E402

M2, M3, M4, M5, M6, M8, M9 = 20, 30, 40, 50, 60, 80, 90


def draw(path, boxes, child=None):
    """A GDS with one top cell of boxes (layer, x0, y0, x1, y1 in nm);
    child, if given, is (dx, dy, boxes) placed in a cell under the top."""
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("top")
    for layer, x0, y0, x1, y1 in boxes:
        top.shapes(layout.layer(layer, 0)).insert(kdb.Box(x0, y0, x1, y1))
    if child:
        dx, dy, inner = child
        sub = layout.create_cell("sub")
        for layer, x0, y0, x1, y1 in inner:
            sub.shapes(layout.layer(layer, 0)).insert(kdb.Box(x0, y0, x1, y1))
        top.insert(kdb.CellInstArray(sub.cell_index(), kdb.Trans(dx, dy)))
    layout.write(path)


class MetalGaps(unittest.TestCase):
    def run_check(self, boxes, layers, child=None, extra=()):
        with tempfile.TemporaryDirectory() as folder:
            path = os.path.join(folder, "t.gds")
            draw(path, boxes, child)
            out = io.StringIO()
            with contextlib.redirect_stdout(out):
                status = metal_gaps.main([path, "--layers", layers, "--threads", "1", *extra])
        return status, out.getvalue()

    def assertRule(self, boxes, layers, rule, child=None):
        status, text = self.run_check(boxes, layers, child)
        self.assertEqual(status, 1, text)
        self.assertIn(rule, text)

    def assertClean(self, boxes, layers, child=None):
        status, text = self.run_check(boxes, layers, child)
        self.assertEqual(status, 0, text)

    # M2: horizontal wires 18 nm wide; their ends are short, their sides long
    def test_m2_sides_at_18_pass_and_at_17_fail(self):
        self.assertClean([(M2, 0, 0, 1000, 18), (M2, 0, 36, 1000, 54)], "M2")
        self.assertRule([(M2, 0, 0, 1000, 18), (M2, 0, 35, 1000, 53)], "M2", "M2.S.1")

    def test_m2_ends_at_31_pass_and_at_30_fail(self):
        self.assertClean([(M2, 0, 0, 500, 18), (M2, 531, 0, 1000, 18)], "M2")
        self.assertRule([(M2, 0, 0, 500, 18), (M2, 530, 0, 1000, 18)], "M2", "M2.S.4")

    def test_m2_end_to_side_at_25_pass_and_at_24_fail(self):
        # a wire's end (18 nm) facing the long side of a wide shape
        self.assertClean([(M2, 0, 0, 500, 18), (M2, 525, -200, 700, 200)], "M2")
        self.assertRule([(M2, 0, 0, 500, 18), (M2, 524, -200, 700, 200)], "M2", "M2.S.2")

    def test_m2_mid_edges_at_27_pass_and_at_26_fail(self):
        # two 30 nm wide shapes end to end
        self.assertClean([(M2, 0, 0, 500, 30), (M2, 527, 0, 1000, 30)], "M2")
        self.assertRule([(M2, 0, 0, 500, 30), (M2, 526, 0, 1000, 30)], "M2", "M2.S.3")

    def test_m2_mid_and_short_at_31_pass_and_at_30_fail(self):
        # a 30 nm wide shape's end facing an 18 nm wire's end
        self.assertClean([(M2, 0, 0, 500, 30), (M2, 531, 6, 1000, 24)], "M2")
        self.assertRule([(M2, 0, 0, 500, 30), (M2, 530, 6, 1000, 24)], "M2", "M2.S.5")

    def test_m2_corner_at_20_pass_and_at_19_fail(self):
        # ends on adjacent tracks, 18 nm apart across and 8 or 9 nm along
        self.assertClean([(M2, 0, 0, 500, 18), (M2, 509, 36, 1000, 54)], "M2")
        self.assertRule([(M2, 0, 0, 500, 18), (M2, 507, 36, 1000, 54)], "M2", "M2.S.6")

    def test_m2_notch_inside_one_polygon(self):
        # a U: two prongs 15 nm apart joined at the bottom
        u = [(M2, 0, 0, 1000, 100), (M2, 0, 100, 400, 1000), (M2, 415, 100, 1000, 1000)]
        self.assertRule(u, "M2", "M2.S.1")

    def test_m3_inside_a_placed_cell(self):
        self.assertRule([(M3, 0, 0, 18, 1000)], "M3", "M3.S.1", child=(35, 0, [(M3, 0, 0, 18, 1000)]))

    # M4 runs horizontally: sides 24 nm, tips 40 nm, tips on adjacent tracks 40 nm
    def test_m4_sides_and_tips(self):
        self.assertClean([(M4, 0, 0, 1000, 24), (M4, 0, 48, 1000, 72), (M4, 1040, 0, 2000, 24)], "M4")
        self.assertRule([(M4, 0, 0, 1000, 24), (M4, 0, 47, 1000, 71)], "M4", "M4.S.1")
        self.assertRule([(M4, 0, 0, 1000, 24), (M4, 1039, 0, 2000, 24)], "M4", "M4.S.2")

    def test_m4_tips_on_adjacent_tracks(self):
        # the upper wire starts 40 or 39 nm after the lower one ends
        self.assertClean([(M4, 0, 0, 1000, 24), (M4, 1040, 48, 2000, 72)], "M4")
        self.assertRule([(M4, 0, 0, 1000, 24), (M4, 1039, 48, 2000, 72)], "M4", "M4.S.3")
        # two tracks apart is not adjacent
        self.assertClean([(M4, 0, 0, 1000, 24), (M4, 1010, 96, 2000, 120)], "M4")

    def test_m5_runs_vertically(self):
        self.assertClean([(M5, 0, 0, 24, 1000), (M5, 48, 0, 72, 1000), (M5, 0, 1040, 24, 2000)], "M5")
        self.assertRule([(M5, 0, 0, 24, 1000), (M5, 0, 1039, 24, 2000)], "M5", "M5.S.2")
        self.assertRule([(M5, 0, 0, 24, 1000), (M5, 48, 1030, 72, 2000)], "M5", "M5.S.3")

    def test_m6_sides_at_32(self):
        self.assertClean([(M6, 0, 0, 1000, 32), (M6, 0, 64, 1000, 96)], "M6")
        self.assertRule([(M6, 0, 0, 1000, 32), (M6, 0, 63, 1000, 95)], "M6", "M6.S.1")

    # M8 and M9: short edges are under 80 nm
    def test_m8_short_edges(self):
        # two 40 nm wide pads end to end: both edges short, 46 nm
        self.assertClean([(M8, 0, 0, 500, 40), (M8, 546, 0, 1000, 40)], "M8")
        self.assertRule([(M8, 0, 0, 500, 40), (M8, 545, 0, 1000, 40)], "M8", "M8.S.3")
        # a 40 nm end facing a strap's long side: 43 nm
        self.assertClean([(M8, 0, 0, 500, 40), (M8, 543, -800, 2143, 800)], "M8")
        self.assertRule([(M8, 0, 0, 500, 40), (M8, 542, -800, 2142, 800)], "M8", "M8.S.2")
        # a 70 nm end: 60 nm
        self.assertClean([(M8, 0, 0, 500, 70), (M8, 560, -800, 2160, 800)], "M8")
        self.assertRule([(M8, 0, 0, 500, 70), (M8, 559, -800, 2159, 800)], "M8", "M8.S.4")

    def test_m9_long_edges_at_40(self):
        self.assertClean([(M9, 0, 0, 400, 5000), (M9, 440, 0, 840, 5000)], "M9")
        self.assertRule([(M9, 0, 0, 400, 5000), (M9, 439, 0, 839, 5000)], "M9", "M9.S.1")

    # cannot run
    def test_no_shapes_on_a_layer_asked_for(self):
        status, text = self.run_check([(M2, 0, 0, 1000, 18)], "M2,M3")
        self.assertEqual(status, 2, text)
        self.assertIn("no shapes on M3", text)

    def test_unknown_layer(self):
        status, text = self.run_check([(M2, 0, 0, 1000, 18)], "M1")
        self.assertEqual(status, 2, text)

    def test_no_file(self):
        out = io.StringIO()
        with contextlib.redirect_stdout(out):
            status = metal_gaps.main(["/nonexistent/none.gds"])
        self.assertEqual(status, 2, out.getvalue())


if __name__ == "__main__":
    unittest.main()
