"""Stream a DEF of an ASAP7 stage to GDS, for the whole-die checks on a
stage before the flow's own GDS exists.

Reads the DEF with the platform's KLayout technology (its LEF/DEF layer
map), the technology and cell LEFs, the memory's LEF, and the cells' GDS
for their layouts, as the flow's merge does; routing obstructions are not
drawn. The flow's own GDS, where it exists, is the one to measure.

Usage: $PYTHON_EXE scripts/def_to_gds.py STAGE.def OUT.gds
(write the DEF with OpenROAD: read_db STAGE.odb; write_def STAGE.def)
"""

import glob
import os
import sys

import klayout.db as kdb


def main(argv):
    if len(argv) != 2:
        print(__doc__)
        return 2
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    with open(os.path.join(platform, "KLayout", "asap7.lyt")) as lyt:
        tech = kdb.Technology.technology_from_xml(lyt.read())
    options = tech.load_layout_options
    config = options.lefdef_config
    cell_lefs = sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    cell_gds = sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds")))
    if not cell_lefs or not cell_gds:
        print(f"DEF TO GDS ERROR: no cell LEF or GDS under {platform}")
        return 2
    config.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + cell_lefs + \
        [os.path.join(platform, "lef", "fakeram_256x128.lef")]
    config.macro_layout_files = cell_gds
    config.macro_resolution_mode = 0
    options.lefdef_config = config
    layout = kdb.Layout()
    layout.read(argv[0], options)
    layout.write(argv[1])
    print(f"Wrote {argv[1]} from {argv[0]}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
