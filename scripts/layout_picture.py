# Layout picture of a placed or routed DEF, cells coloured by unit

import argparse
import glob
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

UNITS = [
    ("u_ingress", "#1f77b4"),
    ("u_twiddle", "#17becf"),
    ("u_fold", "#9467bd"),
    ("u_mul_pool/multiplier[0]", "#d62728"),
    ("u_mul_pool/multiplier[1]", "#ff7f0e"),
    ("u_mul_pool/multiplier[2]", "#bcbd22"),
    ("u_mul_pool", "#8c564b"),
    ("u_round_poly", "#2ca02c"),
    ("u_leaf_packer", "#e377c2"),
    ("u_writeback", "#7f7f7f"),
    ("u_round_ctrl", "#393b79"),
    ("u_ring_node", "#637939"),
]
OTHER_COLOUR = "#c7c7c7"
MACRO_COLOUR = "#404040"

parser = argparse.ArgumentParser()
parser.add_argument("def_file", help="placed or routed DEF")
parser.add_argument("picture", help="PNG file to write")
parser.add_argument("--width", type=int, default=360)
arguments = parser.parse_args()

# Read cell sizes from the kit's LEFs
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
sizes = {}
for lef in glob.glob(os.path.join(platform, "lef", "*.lef")):
    macro = None
    for line in open(lef, errors="replace"):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["SIZE"] and macro:
            sizes[macro] = (float(words[1]), float(words[3]))

# Read the die and the placed components
text = open(arguments.def_file, errors="replace").read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
pattern = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.S)

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {}
for index, (name, colour) in enumerate(UNITS + [("other", OTHER_COLOUR), ("macro", MACRO_COLOUR), ("die", "#000000")]):
    layers[name] = layout.layer(index + 1, 0)

# Draw each cell on the layer of its unit
counted = 0
for match in pattern.finditer(components):
    name, master, x, y, orient = match.groups()
    if master not in sizes:
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    left = int(x) / units
    bottom = int(y) / units
    if master.startswith("fakeram"):
        layer = layers["macro"]
    elif master.startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    else:
        layer = next((layers[unit] for unit, _ in UNITS if name.replace("\\", "").startswith(unit)), layers["other"])
    top.shapes(layer).insert(db.DBox(left, bottom, left + width, bottom + height))
    counted += 1
die_box = db.DBox(die[0], die[1], die[2], die[3])
top.shapes(layers["die"]).insert(db.DPath([die_box.p1, db.DPoint(die[2], die[1]), die_box.p2, db.DPoint(die[0], die[3]), die_box.p1], 0.5))

# Render with one colour a unit
path = os.path.join(os.path.dirname(os.path.abspath(arguments.picture)), ".picture.gds")
layout.write(path)
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(path, True)
os.remove(path)
for index, (name, colour) in enumerate(UNITS + [("other", OTHER_COLOUR), ("macro", MACRO_COLOUR), ("die", "#000000")]):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{index + 1}/0"
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = 0
    properties.width = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(die_box.enlarged(2, 2))
height = int(arguments.width * die_box.height() / die_box.width())
view.save_image(arguments.picture, arguments.width, height)
print(f"layout_picture: {counted} cells drawn, wrote {arguments.picture} ({arguments.width} x {height})")
if counted == 0 or not os.path.exists(arguments.picture):
    sys.exit("layout_picture: nothing was drawn")
