# Seal ring and fill of the sign-off GDS: both are there, and where they belong
#
#   $PYTHON_EXE flow/check_gds.py FINAL.gds

import sys

import klayout.db as db

TOP = "cat_chip"
DIE_UM = 2725.0
PAD_CELLS = ("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad_")
MACRO_CELLS = ("RM_IHPSG13_",)
RING_LAYERS = {"Activ": (1, 0), "pSD": (14, 0), "Metal1": (8, 0), "Metal2": (10, 0), "Metal3": (30, 0), "Metal4": (50, 0),
               "Metal5": (67, 0), "TopMetal1": (126, 0), "TopMetal2": (134, 0), "Passiv": (9, 0)}
FILL_LAYERS = {"Activ": 1, "GatPoly": 5, "Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
PAD_CLEARANCE_UM = 10.0
SEAL_BAND_UM = 60.0

failures = []


def check(passed, text):
    print(f"{'ok  ' if passed else 'FAIL'} {text}")
    if not passed:
        failures.append(text)


path = sys.argv[1]
layout = db.Layout()
layout.read(path)
dbu = layout.dbu


def um(value):
    return round(value / dbu)


def shapes(cell, number, purpose, within=None):
    index = layout.find_layer(number, purpose)
    if index is None:
        return db.Region()
    if within is None:
        return db.Region(cell.begin_shapes_rec(index))
    return db.Region(db.RecursiveShapeIterator(layout, cell, index, within, True))


# Top cell and die
tops = [cell.name for cell in layout.top_cells()]
check(tops == [TOP], f"the only top cell is {TOP} (found {', '.join(tops)})")
if not layout.has_cell(TOP):
    sys.exit(1)
top = layout.cell(TOP)
die = db.Box(0, 0, um(DIE_UM), um(DIE_UM))
check(top.bbox() == die, f"{TOP} spans the die of {DIE_UM:.0f} um (found {top.dbbox()})")

# Seal ring
boundary = shapes(top, 39, 4).merged()
check(boundary.count() == 1 and boundary.bbox() == die, "EdgeSeal.boundary (39/4) is the die")
edge_seal = shapes(top, 39, 0).merged()
closed = [polygon for polygon in edge_seal.each() if polygon.holes() == 1]
check(edge_seal.count() == 1 and len(closed) == 1, f"EdgeSeal (39/0) is one closed ring ({edge_seal.count()} polygons)")
inside_ring = db.Region([db.Polygon(list(polygon.each_point_hole(0))) for polygon in closed])

# The ring must lie in the outer 60 um of the die, outside the bond pads
band = db.Region(die) - db.Region(die.enlarged(-um(SEAL_BAND_UM), -um(SEAL_BAND_UM)))
if inside_ring.is_empty():
    inside_ring = db.Region(die.enlarged(-um(SEAL_BAND_UM), -um(SEAL_BAND_UM)))
band -= inside_ring.sized(um(1.0))
for name, (number, purpose) in RING_LAYERS.items():
    ring = shapes(top, number, purpose, band) & band
    rings = [polygon for polygon in ring.merged().each() if polygon.holes() >= 1 and die.inside(polygon.bbox().enlarged(um(100.0)))]
    check(len(rings) >= 1, f"the seal ring holds a closed {name} ring")

# Pads against the ring
pads, macros = db.Region(), []
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith(PAD_CELLS):
        pads.insert(instance.bbox())
    elif name.startswith(MACRO_CELLS):
        macros.append((instance.cell, instance.bbox()))
check(pads.count() > 0, f"the GDS holds pads and bond pads ({pads.count()} outlines)")
seal = db.Region()
for number, purpose in [(39, 0), *RING_LAYERS.values()]:
    seal += shapes(top, number, purpose, band) & band
near = seal.separation_check(pads, um(PAD_CLEARANCE_UM))
check(not seal.is_empty() and near.is_empty() and (pads & seal).is_empty() and (pads - inside_ring).is_empty(),
      f"pads and bond pads lie inside the ring, {PAD_CLEARANCE_UM:.0f} um or more from it")

# Fill
front_end = [index for index in (layout.find_layer(1, 0), layout.find_layer(5, 0)) if index is not None]
holds_front_end, front_end_cells = {}, db.Region()
for instance in top.each_inst():
    cell = instance.cell
    if cell.name.startswith(f"{TOP}_"):
        continue
    if cell.cell_index() not in holds_front_end:
        holds_front_end[cell.cell_index()] = any(not cell.bbox_per_layer(index).empty() for index in front_end)
    if holds_front_end[cell.cell_index()]:
        front_end_cells.insert(instance.bbox())
front_end_cells.merge()
die_area = die.area()
for name, number in FILL_LAYERS.items():
    fill = shapes(top, number, 22)
    check(not fill.is_empty(), f"{name} fill ({number}/22) is there: {100.0 * fill.area() / die_area:.2f}% of the die")
    check((fill - inside_ring).is_empty(), f"{name} fill lies inside the seal ring")
    check((fill & pads).is_empty(), f"{name} fill stays off pads and bond pads")
    if name in ("Activ", "GatPoly"):
        check((fill & front_end_cells).is_empty(), f"{name} fill stays off every cell")
    else:
        own = layout.find_layer(number, 0)
        used = db.Region([box for cell, box in macros if own is not None and not cell.bbox_per_layer(own).empty()])
        check((fill & used).is_empty(), f"{name} fill stays off the banks that use {name} ({used.count()})")

if failures:
    print(f"check_gds: {len(failures)} failed")
    sys.exit(1)
print("check_gds: all passed")
