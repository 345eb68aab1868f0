"""Tests of scripts/tip_patches.py on small layouts drawn here.

Run with the Python that has the klayout module ($PYTHON_EXE):
    $PYTHON_EXE -m unittest tests/test_tip_patches.py
"""

import contextlib
import io
import os
import sys
import tempfile
import unittest

import klayout.db as kdb

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "scripts"))
import tip_patches  # noqa: E402

M4, M5 = 40, 50

# A rail stack's pad, 160 x 24 nm, 42 nm above the track at y = 0 to 24
PAD = (M4, 1000, 66, 1160, 90, "VDD")


def draw(path, boxes):
    """A GDS with one top cell of boxes (layer, x0, y0, x1, y1 in nm, net),
    each carrying its net's name as property 1 as the DEF reader gives it."""
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("top")
    for layer, x0, y0, x1, y1, net in boxes:
        shape = top.shapes(layout.layer(layer, 0)).insert(kdb.Box(x0, y0, x1, y1))
        shape.set_property(1, net)
    layout.write(path)


class TipPatches(unittest.TestCase):
    def patches(self, boxes):
        with tempfile.TemporaryDirectory() as folder:
            path = os.path.join(folder, "t.gds")
            listed = os.path.join(folder, "t.txt")
            # the script measures M5 too and cannot run on a layout without it
            draw(path, [*boxes, (M5, 5000, 5000, 5024, 6000, "e")])
            out = io.StringIO()
            with contextlib.redirect_stdout(out):
                status = tip_patches.main([path, listed])
            self.assertEqual(status, 0, out.getvalue())
            with open(listed) as file:
                return [line.split() for line in file if line.strip()], out.getvalue()

    def test_tip_before_the_pad_is_lengthened_past_it(self):
        # The wire ends 17 nm short of the pad's west tip: the patch runs on
        # its track from 24 nm inside its end to 44 nm past the pad's tip
        lines, out = self.patches([PAD, (M4, 0, 0, 983, 24, "a")])
        self.assertEqual(lines, [["a", "M4", "0.9590", "0.0000", "1.0440", "0.0240"]], out)

    def test_tip_after_the_pad_is_lengthened_back(self):
        # The wire starts 35 nm east of the pad's east tip
        lines, out = self.patches([PAD, (M4, 1195, 0, 2000, 24, "b")])
        self.assertEqual(lines, [["b", "M4", "1.1160", "0.0000", "1.2190", "0.0240"]], out)

    def test_tip_40_nm_off_needs_no_patch(self):
        lines, out = self.patches([PAD, (M4, 0, 0, 960, 24, "a")])
        self.assertEqual(lines, [], out)

    def test_shape_in_the_way_is_left(self):
        # Another net's wire on the same track 30 nm past where the patch would end
        lines, out = self.patches([PAD, (M4, 0, 0, 983, 24, "a"), (M4, 1074, 0, 1500, 24, "c")])
        self.assertEqual(len(lines), 1, out)
        self.assertEqual(lines[0][:2], ["LEFT", "M4.S.3"], out)
        self.assertIn("within the patch's clearance", out)

    def test_two_patches_at_one_pad_keep_apart(self):
        # Wires at both ends of the pad on one track: the patches keep 72 nm apart
        lines, out = self.patches([PAD, (M4, 0, 0, 983, 24, "a"), (M4, 1195, 0, 2000, 24, "b")])
        self.assertEqual(sorted(line[0] for line in lines), ["a", "b"], out)

    def test_gap_between_two_signal_wires_is_left(self):
        lines, out = self.patches([(M4, 1000, 66, 1160, 90, "d"), (M4, 0, 0, 983, 24, "a")])
        self.assertEqual(len(lines), 1, out)
        self.assertEqual(lines[0][:2], ["LEFT", "M4.S.3"], out)


if __name__ == "__main__":
    unittest.main()
