import sys
import time

import pya

# The kit's own Activ and GatPoly step (filler.py without -rd no_activ) runs for hours on this die, so the
# front-end fill is drawn here as plain boxes on a fixed grid, one tile of the die at a time.

start = time.time()

try:
    input, output
except NameError:
    print("fill_activ.py needs -rd input=GDS -rd output=GDS")
    sys.exit(1)

layout = pya.Layout()
layout.read(input)
top = layout.cell(globals().get("top")) if "top" in globals() else layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def layer(number, datatype):
    return layout.layer(number, datatype)


# LAYERS
ACTIV, ACTIV_MASK, ACTIV_FILLER, ACTIV_NOFILL = (1, 0), (1, 20), (1, 22), (1, 23)
GATPOLY, GATPOLY_FILLER, GATPOLY_NOFILL = (5, 0), (5, 22), (5, 23)
CONT, NSD_BLOCK, PASSIV, PSD, TRANS, SALBLOCK = (6, 0), (7, 21), (9, 0), (14, 0), (26, 0), (28, 0)
NWELL, NBULAY, EDGESEAL, DFPAD, PWELL_BLOCK = (31, 0), (32, 0), (39, 0), (41, 0), (46, 21)
FRONT_END = [ACTIV, ACTIV_MASK, GATPOLY, CONT, NSD_BLOCK, PSD, TRANS, SALBLOCK, NWELL, NBULAY, PWELL_BLOCK]

# FILL PATTERN
# Each site is a GatPoly:filler square with an Activ:filler square centred under it. GatPoly then overlaps
# Activ by 0.4 on every side (GFil.j wants 0.18), and the kit's 5 x 1.4 poly bars are replaced by squares
# because the cells, pads and SRAMs give only about 5% GatPoly against the 15% of GFil.g. Metal1 needs no
# more than the kit's fill (42% against the 35% of M1.j), so it is left alone.
PITCH = 5.0
POLY_SIZE = 4.2                                  # GFil.a at most 5, GFil.c 0.8 apart
ACTIV_SIZE = 3.4                                 # the kit's Activ:filler square, AFil.b 1.6 apart
TILE = 250.0

# KEEP-OUT DISTANCES
# Cells that hold front-end layers are kept out by their bounding box grown by the largest of these,
# so only shapes drawn in the top cell and in the seal ring are spaced one by one.
ACTIV_SPACING = {ACTIV: 0.42, ACTIV_MASK: 0.42, CONT: 1.1, GATPOLY: 1.1, NWELL: 1.0, NBULAY: 1.0, TRANS: 1.0,
                 PWELL_BLOCK: 1.5, ACTIV_NOFILL: 0.0, ACTIV_FILLER: 1.0, GATPOLY_FILLER: 1.0, PSD: 1.1,
                 NSD_BLOCK: 1.1, SALBLOCK: 1.1}
POLY_SPACING = {ACTIV: 1.1, ACTIV_MASK: 1.1, GATPOLY: 1.1, CONT: 1.1, PSD: 1.1, NSD_BLOCK: 1.1, SALBLOCK: 1.1,
                NWELL: 1.1, NBULAY: 1.1, TRANS: 1.1, PWELL_BLOCK: 1.5, GATPOLY_NOFILL: 0.0, GATPOLY_FILLER: 0.8,
                ACTIV_FILLER: 1.0}
CELL_MARGIN = 1.5
PAD_MARGIN = 11.2                                # Pad.d1R, pad opening to Activ; GatPoly keeps CELL_MARGIN


# CELLS BY KIND
def holds(cell, layers):
    return any(not cell.bbox(layer(*pair)).empty() for pair in layers)


seal_cells, pad_cells, front_end_cells = set(), set(), set()
for index in top.each_child_cell():
    child = layout.cell(index)
    if holds(child, [EDGESEAL]):
        seal_cells.add(index)
    elif holds(child, [DFPAD]):
        pad_cells.add(index)
    elif holds(child, FRONT_END + [PASSIV]):
        front_end_cells.add(index)

cell_outlines, pad_outlines = pya.Region(), pya.Region()
for instance in top.each_inst():
    if instance.cell_index in front_end_cells:
        cell_outlines.insert(instance.bbox())
    elif instance.cell_index in pad_cells:
        pad_outlines.insert(instance.bbox())
poly_keepout = (cell_outlines + pad_outlines).sized(um(CELL_MARGIN))
activ_keepout = cell_outlines.sized(um(CELL_MARGIN)) + pad_outlines.sized(um(PAD_MARGIN))
poly_keepout.merge()
activ_keepout.merge()


# FILLABLE AREA
# Fill stays inside the seal ring, as the kit's filler does.
seal = pya.Region()
for index in seal_cells:
    for instance in top.each_inst():
        if instance.cell_index == index:
            seal.insert(pya.Region(layout.cell(index).begin_shapes_rec(layer(*EDGESEAL))).transformed(instance.cplx_trans))
seal.insert(top.shapes(layer(*EDGESEAL)))
inside = seal.holes() if not seal.is_empty() else pya.Region(top.bbox())
inside.merge()


def loose(pair, window):
    """Shapes of the top cell and of the seal ring near the window; cells are kept out whole."""
    shapes = pya.RecursiveShapeIterator(layout, top, layer(*pair), window, False)
    shapes.unselect_cells(list(front_end_cells | pad_cells | {fill.cell_index()}))
    return pya.Region(shapes) & pya.Region(window)


def forbidden(spacing, window, outlines):
    region = outlines & pya.Region(window)
    for pair, distance in spacing.items():
        found = loose(pair, window)
        if not found.is_empty():
            region += found.sized(um(distance)) if distance else found
    region += pya.Region(window) - inside
    region.merge()
    return region


# SITE GRID
origin = inside.bbox().p1
pitch = um(PITCH)


def sites(tile, size):
    boxes = pya.Region()
    inset = (pitch - um(size)) // 2
    first_x = origin.x + -(-(tile.left - origin.x) // pitch) * pitch
    first_y = origin.y + -(-(tile.bottom - origin.y) // pitch) * pitch
    for x in range(first_x, tile.right, pitch):
        for y in range(first_y, tile.top, pitch):
            boxes.insert(pya.Box(x + inset, y + inset, x + inset + um(size), y + inset + um(size)))
    return boxes


# TILES
fill_name = f"{top.name}_front_fill"
if layout.has_cell(fill_name):
    layout.delete_cell(layout.cell(fill_name).cell_index())
fill = layout.create_cell(fill_name)
top.insert(pya.CellInstArray(fill.cell_index(), pya.Trans()))

halo = um(PAD_MARGIN + PITCH)
area = inside.bbox()
placed = {"GatPoly": 0, "Activ": 0}
step = um(TILE)
for left in range(area.left, area.right, step):
    for bottom in range(area.bottom, area.top, step):
        tile = pya.Box(left, bottom, min(left + step, area.right), min(bottom + step, area.top))
        window = tile.enlarged(halo, halo)

        poly = sites(tile, POLY_SIZE).not_interacting(forbidden(POLY_SPACING, window, poly_keepout))
        activ = sites(tile, ACTIV_SIZE).not_interacting(forbidden(ACTIV_SPACING, window, activ_keepout))
        fill.shapes(layer(*GATPOLY_FILLER)).insert(poly)
        fill.shapes(layer(*ACTIV_FILLER)).insert(activ)
        placed["GatPoly"] += poly.count()
        placed["Activ"] += activ.count()

# REPORT
options = pya.SaveLayoutOptions()
options.format, options.write_context_info = "GDS2", False
layout.write(output, options)
die = top.dbbox().area()
for name, size in (("GatPoly", POLY_SIZE), ("Activ", ACTIV_SIZE)):
    print(f"fill {name}: {placed[name]} squares of {size} um, {100 * placed[name] * size * size / die:.2f}% of the die")
print(f"fill_activ.py: {time.time() - start:.0f} s")
