import json
import os
import sys
import time

import pya

# The kit's metal fill (filler.py without -rd no_metal) places its squares on a fixed grid, so the narrow gaps
# between routes stay empty and the 800 um windows over the logic fall under M2Fil.h..M5Fil.h. This step
# draws Metal1..Metal5 fill instead, as rectangles cut from the free space itself. The kit's TopMetal fill is
# kept.

start = time.time()

try:
    input, output
except NameError:
    print("fill_metal.py needs -rd input=GDS -rd output=GDS")
    sys.exit(1)

layout = pya.Layout()
layout.read(input)
top = layout.cell(globals().get("top")) if "top" in globals() else layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def layer(number, datatype):
    return layout.layer(number, datatype)


# RULES
# The kit's rule table lists 0.6 for MFil.b where its decks check 0.42, so the larger space is used. It also
# lists 2.0 for MFil.a1, which no deck checks and which the kit's own 1 um fill squares would break, so the
# decks' 1.0 is used.
decks = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks")
with open(os.path.join(decks, "sg13g2_tech_default.json")) as rules_file:
    rules = json.load(rules_file)["drc_rules"]
MIN_WIDTH = 1.0
MAX_WIDTH = rules["MFil_a2"]
FILL_SPACE = max(0.42, rules["MFil_b"])
METAL_SPACE = rules["MFil_c"]
TRANS_SPACE = rules["MFil_d"]

# LAYERS
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
DRAWN, PIN, FILLER, NOFILL, SLIT = 0, 2, 22, 23, 24
TRANS, SRAM, EDGESEAL, NO_METAL_FILLER = (26, 0), (25, 0), (39, 0), (160, 0)
MACRO_METALS = {"Metal1", "Metal2", "Metal3", "Metal4"}  # the SRAMs' own layers, obstructed in their LEF

# FILL GRID
# Rectangles are cut from the free space by a grid of PITCH, so none is wider than PITCH - FILL_SPACE. Where
# they would cover more than TILE_MOST of a tile, only those of every other grid cell are kept, so open areas
# get about 40% and no window comes near the 75% of MnFil.k or the die near the 60% of Mn.k. Metal2 is not
# thinned, because its drawn metal over the whole die is the least and it would end under the 35% of M2.j.
PITCH = 5.0
TILE = 100.0
TILE_MOST = {"Metal1": 0.45, "Metal2": 1.0, "Metal3": 0.45, "Metal4": 0.45, "Metal5": 0.45}
THREADS = int(globals().get("threads", 2))
assert PITCH - FILL_SPACE <= MAX_WIDTH

# FILLABLE AREA
# Fill stays inside the seal ring and off the pad ring, the bond pads and the SRAMs. Every cell over 20 um that
# holds metal is one of those.
seal = pya.Region(top.begin_shapes_rec(layer(*EDGESEAL)))
inside = seal.holes() if not seal.is_empty() else pya.Region(top.bbox())
inside.merge()
outside = pya.Region(top.bbox().enlarged(1, 1)) - inside

metal_layers = {name: [layer(number, DRAWN), layer(number, PIN)] for name, number in METALS.items()}
pads, macros = pya.Region(), pya.Region()
pad_count, macro_count = 0, 0
small_cells, macro_cells = set(), set()
for instance in top.each_inst():
    child = layout.cell(instance.cell_index)
    box = instance.bbox()
    holds_metal = any(not child.bbox(index).empty() for indexes in metal_layers.values() for index in indexes)
    if max(box.width(), box.height()) < um(20) or not child.bbox(layer(*EDGESEAL)).empty() or not holds_metal:
        small_cells.add(instance.cell_index)
    elif child.bbox(layer(*SRAM)).empty():
        pads.insert(box)
        pad_count += 1
    else:
        macros.insert(box)
        macro_count += 1
        macro_cells.add(instance.cell_index)
print(f"fill_metal.py: {pad_count} pad ring cells and {macro_count} SRAMs kept out")

# BLOCKAGE OF THE SMALL CELLS
# Each cell's metal is grown once, on a scratch layer, because growing the metal of every placed standard
# cell again in each tile is slow. A cell without room for fill inside blocks its whole outline.
blockage = {}
for name, indexes in metal_layers.items():
    blockage[name] = layout.insert_layer(pya.LayerInfo())
    for index in small_cells | (macro_cells if name not in MACRO_METALS else set()):
        cell = layout.cell(index)
        metal = pya.Region()
        for source in indexes:
            metal.insert(pya.Region(cell.begin_shapes_rec(source)))
        if metal.is_empty():
            continue
        grown = metal.sized(um(METAL_SPACE))
        room = (pya.Region(cell.bbox()) - grown).sized(-um(MIN_WIDTH / 2))
        outline = pya.Region(cell.bbox()).sized(um(METAL_SPACE))
        cell.shapes(blockage[name]).insert(grown if not room.is_empty() else outline)

trans = pya.Region(top.begin_shapes_rec(layer(*TRANS))).sized(um(TRANS_SPACE))
trans += pya.Region(top.begin_shapes_rec(layer(*NO_METAL_FILLER)))
common_keepout = outside + pads.sized(um(METAL_SPACE)) + trans
macro_keepout = macros.sized(um(METAL_SPACE))

grid, checker = pya.Region(), pya.Region()
pitch, inset = um(PITCH), um(FILL_SPACE / 2)
area = inside.bbox()
first_x = (area.left // pitch) * pitch
first_y = (area.bottom // pitch) * pitch
for column, x in enumerate(range(first_x, area.right, pitch)):
    for row, y in enumerate(range(first_y, area.top, pitch)):
        square = pya.Box(x + inset, y + inset, x + pitch - inset, y + pitch - inset)
        grid.insert(square)
        if (column + row) % 2 == 0:
            checker.insert(square)

# TILES
# The grid lines fall on the tile edges, so no rectangle is cut by a tile. Opening the free space can leave
# two pieces joined at a corner, or split a piece into two closer than FILL_SPACE where a narrow passage ran
# between two wires, so the pieces on either side of such a neck or gap are dropped whole.
fill_name = f"{top.name}_metal_fill"
if layout.has_cell(fill_name):
    layout.delete_cell(layout.cell(fill_name).cell_index())
fill = layout.create_cell(fill_name)

tiles = pya.TilingProcessor()
tiles.dbu, tiles.scale_to_dbu, tiles.threads = dbu, False, THREADS
tiles.frame = pya.DBox(first_x * dbu, first_y * dbu, area.right * dbu, area.top * dbu)
tiles.tile_origin(first_x * dbu, first_y * dbu)
tiles.tile_size(TILE, TILE)
border = max(METAL_SPACE, FILL_SPACE, TRANS_SPACE) + 0.1
tiles.tile_border(border, border)
tiles.input("grid", grid)
tiles.input("checker", checker)
tiles.input("common_keepout", common_keepout)
tiles.input("macro_keepout", macro_keepout)
tiles.var("metal_space", um(METAL_SPACE))
tiles.var("fill_space", um(FILL_SPACE))
tiles.var("half_width", um(MIN_WIDTH / 2))
tiles.var("min_width", um(MIN_WIDTH))
for name, number in METALS.items():
    top_metal = pya.RecursiveShapeIterator(layout, top, metal_layers[name])
    top_metal.max_depth = 0
    tiles.input(f"{name}_metal", top_metal)
    tiles.input(f"{name}_cells", layout, top.cell_index(), blockage[name])
    tiles.input(f"{name}_filler", layout, top.cell_index(), layer(number, FILLER))
    keepout = pya.Region(top.begin_shapes_rec(layer(number, NOFILL)))
    keepout += pya.Region(top.begin_shapes_rec(layer(number, SLIT))).sized(um(METAL_SPACE))
    tiles.input(f"{name}_keepout", keepout)
    tiles.output(f"{name}_fill", layout, fill.cell_index(), layer(number, FILLER))
    blocked = f"{name}_metal.sized(metal_space) + {name}_cells + {name}_filler.sized(fill_space)"
    blocked += f" + {name}_keepout + common_keepout"
    if name in MACRO_METALS:
        blocked += " + macro_keepout"
    tiles.queue(f"""
        var tile = _tile & _frame;
        var free = tile - ({blocked});
        var pieces = ((free & grid).sized(-half_width).sized(half_width) & free).merged;
        var necks = pieces.width_check(min_width) + pieces.space_check(fill_space);
        pieces = pieces.not_interacting(necks.polygons(1));
        _output({name}_fill, pieces.area > {TILE_MOST[name]} * tile.area ? pieces & checker : pieces)
    """)
tiles.execute("metal fill")
for index in blockage.values():
    layout.delete_layer(index)

top.insert(pya.CellInstArray(fill.cell_index(), pya.Trans()))

# REPORT
options = pya.SaveLayoutOptions()
options.format, options.write_context_info = "GDS2", False
layout.write(output, options)
die = top.dbbox().area()
for name, number in METALS.items():
    added = pya.Region(fill.shapes(layer(number, FILLER))).area() * dbu * dbu
    print(f"fill {name}: {added:.0f} um2, {100 * added / die:.2f}% of the die")
print(f"fill_metal.py: {time.time() - start:.0f} s")
