# Seal ring and fill for the sign-off GDS of cat_chip
#
#   klayout -n sg13g2 -zz -r flow/gds_finish.py -rd in_gds=IN.gds -rd out_gds=OUT.gds [-rd jobs=4]
#
# PDK=ihp-sg13g2 and KLAYOUT_PATH=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout must be
# set, or the kit's PCell library (SG13_dev) that draws the seal ring is not loaded.

import array
import os
import pickle
import sys
import time

import pya

TOP = "cat_chip"
DIE_UM = 2725.0
PAD_CELLS = ("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad_")
MACRO_CELLS = ("RM_IHPSG13_",)
TILE_UM = 200.0

started = time.time()


def log(text):
    print(f"gds_finish [{time.time() - started:5.0f} s] {text}", flush=True)


def fail(text):
    print(f"gds_finish: ERROR: {text}", flush=True)
    sys.exit(1)


try:
    in_gds, out_gds
except NameError:
    fail("give -rd in_gds=FILE -rd out_gds=FILE")
workers = int(globals().get("jobs", 4))

layout = pya.Layout()
layout.read(in_gds)
dbu = layout.dbu


def um(value):
    return round(value / dbu)


def layer(number, purpose):
    return layout.layer(number, purpose)


# Top cell and die
tops = [cell.name for cell in layout.top_cells()]
if tops != [TOP]:
    fail(f"{in_gds} has the top cells {tops}, not {TOP} alone")
top = layout.cell(TOP)
if top.bbox() != pya.Box(0, 0, um(DIE_UM), um(DIE_UM)):
    fail(f"{TOP} spans {top.dbbox()}, not the die of {DIE_UM} um")
if not top.bbox_per_layer(layer(39, 0)).empty():
    fail(f"{in_gds} already holds EdgeSeal shapes")
log(f"read {in_gds}")

# Seal ring
# The kit's PCell spans the whole die: its EdgeSeal.boundary lies on the die
# edge, and the ring is set in from there by the PCell's edge box.
library = pya.Library.library_by_name("SG13_dev")
if library is None:
    fail("the kit's PCell library SG13_dev is not loaded (klayout -n sg13g2, KLAYOUT_PATH)")
declaration = library.layout().pcell_declaration("sealring")
edge_box = next(float(p.default.rstrip("u")) for p in declaration.get_parameters() if p.name == "edgeBox")
side = f"{DIE_UM - 2 * edge_box}u"
variant = layout.add_pcell_variant(library, declaration.id(), {"l": side, "w": side})
seal = layout.convert_cell_to_static(variant)
layout.delete_cell(variant)
layout.cell(seal).name = f"{TOP}_sealring"
top.insert(pya.CellInstArray(seal, pya.Trans()))

edge_seal = pya.Region(layout.cell(seal).begin_shapes_rec(layer(39, 0))).merged()
inside_ring = pya.Region([pya.Polygon(list(ring.each_point_hole(0))) for ring in edge_seal.each() if ring.holes() == 1])
if inside_ring.count() != 1:
    fail("the seal ring's EdgeSeal is not one closed ring")
log(f"seal ring: EdgeSeal from {edge_seal.bbox().left * dbu:.1f} to "
    f"{inside_ring.bbox().left * dbu:.1f} um inside the die edge")

# Outlines of the placed cells
# Pads, bond pads and the banks are black boxes and get no fill. Every cell
# with front-end layers is kept free of Activ and GatPoly fill.
front_end = [layer(number, 0) for number in (1, 5, 6, 7, 14, 28, 31, 44)] + [layer(46, 21), layer(7, 21)]
pads, cells, macros = pya.Region(), pya.Region(), []
holds_front_end = {}
for instance in top.each_inst():
    cell = instance.cell
    if cell.cell_index() == seal:
        continue
    if cell.cell_index() not in holds_front_end:
        holds_front_end[cell.cell_index()] = any(not cell.bbox_per_layer(index).empty() for index in front_end)
    box = instance.bbox()
    if cell.name.startswith(PAD_CELLS):
        pads.insert(box)
    elif cell.name.startswith(MACRO_CELLS):
        macros.append((cell, box))
    if holds_front_end[cell.cell_index()]:
        cells.insert(box)
pads.merge()
cells.merge()

# Pads against the ring
near = edge_seal.separation_check(pads, um(100.0))
clearance = min((pair.distance() for pair in near.each()), default=um(100.0))
if clearance < um(10.0):
    fail(f"a pad or bond pad lies {clearance * dbu:.1f} um from the seal ring")
log(f"seal ring: pads and bond pads lie {clearance * dbu:.1f} um or more inside it")

# Fill area
# Fill stays 5 um inside the ring (Seal.b asks 4.9 um of Activ).
allowed = inside_ring.sized(-um(5.0))

# Fill cells
# A fill cell's box is its pitch, and its shape sits half a fill space inside
# that box, so fill keeps its space across neighbouring cells and keeps the
# clearance of the free area plus half a space from everything else.


def fill_cell(name, pitch_x, pitch_y, shapes):
    cell = layout.create_cell(f"{TOP}_fill_{name}")
    for (number, purpose), box in shapes:
        cell.shapes(layer(number, purpose)).insert(pya.DBox(*box))
    return cell.cell_index(), pya.Box(0, 0, um(pitch_x), um(pitch_y))


# Activ and GatPoly
# An Activ square of 3.4 um with two GatPoly bars across it. The bars run on
# into the neighbouring cells and end 0.6 um past the last Activ (GFil.j).
# Where the pattern is whole it gives Activ 52% and GatPoly 50%.
activ_fill = fill_cell("activ", 4.6, 4.8, [
    ((1, 22), (0.6, 0.7, 4.0, 4.1)),
    ((5, 22), (0.0, 0.8, 4.6, 2.0)),
    ((5, 22), (0.0, 2.8, 4.6, 4.0)),
])

# Metals
# First squares of 3.0 um at a space of 1.2 um (51%), kept 1.0 um from the
# layer's own shapes. What is left, mostly between routes, then takes bars of
# 1.0 by 4.0 um along the routing direction and squares of 1.0 um, at a space
# of 0.5 um and kept 0.5 um from the layer's shapes (the kit asks 0.42).
# Metal1 carries no signal routing, and its bars of 4.0 by 2.0 um fit between
# the rails of a row of filler cells.
GAP_LAYERS = {"Metal2": (10, 22), "Metal3": (30, 22)}
METALS = {"Metal1": (8, "horizontal"), "Metal2": (10, "vertical"), "Metal3": (30, "horizontal"),
          "Metal4": (50, "vertical"), "Metal5": (67, "horizontal")}
stages = {}
for name, (number, direction) in METALS.items():
    bar = (4.0, 2.0) if name == "Metal1" else (4.0, 1.0) if direction == "horizontal" else (1.0, 4.0)
    patterns = [("large", (3.0, 3.0), 1.2, 1.0 if name != "Metal1" else 0.6),
                ("bar", bar, 0.5, 0.5), ("small", (1.0, 1.0), 0.5, 0.5)]
    if name in GAP_LAYERS:
        patterns = [("large", (3.36, 3.36), 0.84, 0.42)]
    stages[name] = []
    for stage, (width, height), space, clearance_um in patterns:
        half = space / 2
        cell = fill_cell(f"{name.lower()}_{stage}", width + space, height + space,
                         [((number, 22), (half, half, half + width, half + height))])
        stages[name].append((cell, um(clearance_um - half), stage == "large"))

# Metal2 and Metal3
# The Metal2 routes leave gaps of a few tracks that the patterns above miss,
# and with them Metal2 reached only 27.9% of the die against the 35% of M2.j.
# On the 2,725 um die Metal3 fell to 22.2% in four windows of the lower core
# against the 25% of M3Fil.h (run 16). Both layers therefore take squares of
# 3.36 um at a space of 0.84 um (64%), kept 0.42 um from their shapes
# (M2Fil.c), and then gap fill. The gap fill is the free area itself, 0.42 um
# from the layer's shapes and from the squares, less every part narrower
# than 1.0 um (M2Fil.a1, M3Fil.a1). Cuts of 0.42 um (M2Fil.b, M3Fil.b) every
# 5.04 um in both directions make pieces of at most 4.62 um (M2Fil.a2). Tile
# edges lie on the cut grid.
GAP_CLEARANCE = um(0.42)
GAP_SPACE = um(0.42)
GAP_WIDTH = um(1.0)
GAP_PITCH = um(5.04)
GAP_LONGEST = um(5.0)


def opened(region, width):
    # Open by 2 nm under half the width, so that parts of exactly the width
    # stay (coordinates are on the 5 nm grid).
    return region.sized(-(width // 2 - 2)).sized(width // 2 - 2)


def cuts(box, horizontal):
    low, high = (box.bottom, box.top) if horizontal else (box.left, box.right)
    strips = pya.Region()
    for at in range(low // GAP_PITCH * GAP_PITCH, high + GAP_PITCH, GAP_PITCH):
        if horizontal:
            strips.insert(pya.Box(box.left, at - GAP_SPACE // 2, box.right, at + GAP_SPACE // 2))
        else:
            strips.insert(pya.Box(at - GAP_SPACE // 2, box.bottom, at + GAP_SPACE // 2, box.top))
    return strips


def gap_fill(free, box):
    free = opened(free & pya.Region(box.enlarged(-GAP_SPACE // 2, -GAP_SPACE // 2)), GAP_WIDTH)
    pieces = opened(free - cuts(box, True), GAP_WIDTH)
    # Give all three arguments: with two, KLayout takes the second as "inverse".
    wide = pieces.with_bbox_width(GAP_LONGEST + 1, None, False)
    pieces = pieces.with_bbox_width(0, GAP_LONGEST + 1, False) + opened(wide - cuts(box, False), GAP_WIDTH)
    pieces.merge()

    # The opening leaves some pieces that meet only at a corner or nearly so,
    # which breaks the fill's width or space. Those pieces are dropped. The
    # markers are widened by 1 nm, since a corner that touches gives a marker
    # without area.
    faults = pieces.width_check(GAP_WIDTH).polygons(1) + pieces.space_check(GAP_SPACE).polygons(1)
    dropped = pieces.interacting(faults)
    return pieces - dropped, dropped.count()


# Fill
# The die is filled in tiles of about 200 um, spread over worker processes.
# Tile edges lie on the grid of the first pattern, so no cell of it is lost
# where two tiles meet; later patterns fit themselves to what is left.


def tiles(pitch_x, pitch_y):
    step_x = round(TILE_UM / pitch_x) * um(pitch_x)
    step_y = round(TILE_UM / pitch_y) * um(pitch_y)
    area = allowed.bbox()
    for x in range(0, area.right, step_x):
        for y in range(0, area.top, step_y):
            box = pya.Box(x, y, x + step_x, y + step_y)
            if box.overlaps(area):
                yield box


def shapes_near(layers, box, skip):
    region = pya.Region()
    for index in layers:
        shapes = top.begin_shapes_rec_touching(index, box)
        shapes.unselect_cells(skip)
        region.insert(shapes)
    return region


def everywhere(*layers):
    region = pya.Region()
    for number, purpose in layers:
        region.insert(top.begin_shapes_rec(layer(number, purpose)))
    return region


# Areas without fill
# Besides the outlines, fill keeps 1.0 um from TRANS and NoMetFiller and stays
# out of each layer's nofill shapes. The front-end fill keeps 1.5 um from
# every cell, which covers its spaces to NWell, GatPoly, Cont and PWell:block.
no_metal = everywhere((26, 0), (160, 0)).sized(um(1.0))
front_end_free = allowed - cells.sized(um(1.5)) - pads - no_metal - everywhere((1, 23), (5, 23))
black_boxes = [index for index in holds_front_end if layout.cell(index).name.startswith(PAD_CELLS + MACRO_CELLS)]
blocked = {}
for name, (number, _) in METALS.items():
    own = layer(number, 0)
    outlines = pads + pya.Region([box for cell, box in macros if not cell.bbox_per_layer(own).empty()])
    blocked[name] = outlines.sized(um(1.0)) + no_metal

jobs = [("Activ", box) for box in tiles(4.6, 4.8)]
metal_tiles = list(tiles(4.2, 4.2))
if metal_tiles[0].width() % GAP_PITCH:
    fail("the tiles do not end on the gap fill's cut grid")
jobs += [(name, box) for name in METALS for box in metal_tiles]
gap_dropped = 0


def run(job, scratch):
    global gap_dropped
    name, box = job
    if name == "Activ":
        scratch.fill_region(front_end_free & pya.Region(box), *activ_fill, pya.Point(0, 0))
        return
    number = METALS[name][0]
    own = [layer(number, purpose) for purpose in (0, 2, 23, 24)]
    reach = max([room for _, room, _ in stages[name]] + [GAP_CLEARANCE])
    near = shapes_near(own, box.enlarged(reach, reach), black_boxes)
    area = (allowed & pya.Region(box)) - blocked[name]
    if name in GAP_LAYERS:
        # The gap fill starts from every part that the squares leave, so the
        # fill takes the remaining parts here, not the remaining polygons.
        (index, footprint), room, _ = stages[name][0]
        free = area - near.sized(room)
        rest = pya.Region()
        scratch.fill_region(free, index, footprint, pya.Point(0, 0), rest)
        pieces, dropped = gap_fill(area - (free - rest) - near.sized(GAP_CLEARANCE), box)
        scratch.shapes(layer(*GAP_LAYERS[name])).insert(pieces)
        gap_dropped += dropped
        return
    for (index, footprint), room, on_grid in stages[name]:
        free = area - near.sized(room)
        left = pya.Region()
        scratch.fill_region(free, index, footprint, pya.Point(0, 0) if on_grid else None,
                            None, pya.Vector(), left, pya.Box())
        area -= free - left


def placements(scratch):
    """Fill instances and gap pieces as flat numbers."""
    numbers = array.array("q")
    for instance in scratch.each_inst():
        cell_array = instance.cell_inst
        numbers.extend((cell_array.cell_index, cell_array.trans.disp.x, cell_array.trans.disp.y,
                        cell_array.a.x, cell_array.a.y, cell_array.b.x, cell_array.b.y, cell_array.na, cell_array.nb))
    shapes = {}
    for name, gap_layer in GAP_LAYERS.items():
        shapes[name] = array.array("q")
        for shape in scratch.shapes(layer(*gap_layer)).each():
            points = list(shape.polygon.resolved_holes().each_point_hull())
            shapes[name].append(len(points))
            for point in points:
                shapes[name].extend((point.x, point.y))
    return numbers, shapes, gap_dropped


children = []
for worker in range(workers):
    reader, writer = os.pipe()
    pid = os.fork()
    if pid == 0:
        os.close(reader)
        try:
            scratch = layout.create_cell("scratch")
            for job in jobs[worker::workers]:
                run(job, scratch)
            with os.fdopen(writer, "wb") as out:
                pickle.dump(placements(scratch), out)
        except Exception as error:
            print(f"gds_finish: ERROR: fill worker {worker}: {error}", flush=True)
            os._exit(1)
        os._exit(0)
    os.close(writer)
    children.append((pid, reader))

counts = {}
gap_cells = {name: layout.create_cell(f"{TOP}_fill_{name.lower()}_gap") for name in GAP_LAYERS}
dropped = 0
for pid, reader in children:
    with os.fdopen(reader, "rb") as source:
        data = source.read()
    if os.waitpid(pid, 0)[1] != 0 or not data:
        fail(f"fill worker {pid} failed")
    numbers, shapes, worker_dropped = pickle.loads(data)
    for at in range(0, len(numbers), 9):
        index, x, y, ax, ay, bx, by, na, nb = numbers[at:at + 9]
        top.insert(pya.CellInstArray(index, pya.Trans(pya.Vector(x, y)), pya.Vector(ax, ay), pya.Vector(bx, by), max(na, 1), max(nb, 1)))
        counts[index] = counts.get(index, 0) + max(na, 1) * max(nb, 1)
    for name, flat in shapes.items():
        gap_shapes = gap_cells[name].shapes(layer(*GAP_LAYERS[name]))
        at = 0
        while at < len(flat):
            size = flat[at]
            points = [pya.Point(flat[at + 1 + 2 * k], flat[at + 2 + 2 * k]) for k in range(size)]
            gap_shapes.insert(pya.Polygon(points, True) if size > 4 else pya.Polygon(points).bbox())
            at += 1 + 2 * size
    dropped += worker_dropped
for name, gap_cell in gap_cells.items():
    top.insert(pya.CellInstArray(gap_cell.cell_index(), pya.Trans()))
    log(f"{gap_cell.name}: {gap_cell.shapes(layer(*GAP_LAYERS[name])).size()} pieces")
log(f"gap fill: {dropped} pieces dropped for width or space")

for index in sorted(counts):
    log(f"{layout.cell(index).name}: {counts[index]} placed")
unused = [cell.cell_index() for cell in layout.each_cell() if cell.name.startswith(f"{TOP}_fill_") and cell.parent_cells() == 0]
for index in unused:
    layout.delete_cell(index)

# Output
tops = [cell.name for cell in layout.top_cells()]
if tops != [TOP]:
    fail(f"the result has the top cells {tops}")
options = pya.SaveLayoutOptions()
options.format = "GDS2"
options.write_context_info = False
layout.write(out_gds, options)
log(f"wrote {out_gds}")
