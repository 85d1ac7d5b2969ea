"""TopMetal2 spacing of the power grid and pad ring (the kit's TM2.bR).

Where a TopMetal2 line is wider than 5 um, its neighbours that run beside it
for more than 50 um must keep 5 um. The rule is applied much as the kit's
deck does, to the DEF's wires and the bond pads' pins, and the script exits
with an error on any violation.

Usage: python check_tm2.py DEF
"""

import os
import sys

import klayout.db as db

def_file = sys.argv[1]

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef",
                    "RM_IHPSG13_1P_256x64_c2_bm_bist.lef")

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = [
    os.path.join(platform, "sg13g2_tech.lef"),
    os.path.join(platform, "sg13g2_stdcell.lef"),
    os.path.join(platform, "sg13g2_io.lef"),
    os.path.join(platform, "bondpad_70x70.lef"),
    sram,
]
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

metal = db.Region()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.name in ("TopMetal2", "TopMetal2.PIN"):
        metal.insert(db.Region(top.begin_shapes_rec(index)))
metal.merge()

# Wide parts: whatever survives shrinking by half the width limit. The
# check runs unshielded, because each wide part lies on its own line in the
# other layer and would otherwise hide every pair.
dbu = layout.dbu
half_width = int(round(2.5 / dbu))
wide = metal.sized(-half_width).sized(half_width)
violations = metal.separation_check(wide, int(round(5.0 / dbu)), False, db.Metrics.Projection,
                                    90, int(round(50.001 / dbu)), None, False)

print(f"TopMetal2: {metal.count()} shapes, {wide.count()} wider than 5 um")
for pair in violations.each():
    first = pair.first.bbox()
    print(f"TM2.bR at ({first.left * dbu:.2f}, {first.bottom * dbu:.2f}): "
          f"{pair.distance() * dbu:.2f} um")
if violations.count():
    sys.exit(f"TM2.bR: {violations.count()} violations")
print("TM2.bR: clean")
