# Run as: klayout -n sg13g2 -zz -r flow/finish.py -rd def_file=... -rd lef_files="..." -rd gds_files="..."
#         -rd tech_file=... -rd top=dfe_chip -rd output=...
import os

import pya

# Variables arrive from klayout's -rd options.
lef_list = lef_files.split()  # noqa: F821
gds_list = gds_files.split()  # noqa: F821

# DEF AND LEF
# LEF and map paths are given whole, because the technology file would look for them beside the DEF.
technology = pya.Technology()
technology.load(tech_file)  # noqa: F821
options = technology.load_layout_options
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.map_file = os.path.join(os.path.dirname(tech_file), "sg13g2.map")  # noqa: F821
options.lefdef_config.lef_files = lef_list
layout = pya.Layout()
layout.read(def_file, options)  # noqa: F821
top_cell = layout.cell(top)  # noqa: F821

# CELL LAYOUTS
# The LEF abstracts of cells, pads, bond pads and SRAMs are emptied and filled from the kit's GDS.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_list:
    layout.read(path)

final = pya.Layout()
final.dbu = layout.dbu
final_top = final.create_cell(top)  # noqa: F821
final_top.copy_tree(top_cell)

# The SRAM GDS holds empty bit-cell placeholders that the kit leaves so.
empty = [cell.name for cell in final.each_cell()
         if cell.is_empty() and "_BITKIT_" not in cell.name and cell.name != top]  # noqa: F821
orphans = [cell.name for cell in final.top_cells() if cell.name != top]  # noqa: F821
for name in empty:
    print(f"ERROR cell {name} has no layout")
for name in orphans:
    print(f"ERROR orphan cell {name}")

save = pya.SaveLayoutOptions()
save.write_context_info = False
final.write(output, save)  # noqa: F821
print(f"GDS {output}: {sum(1 for _ in final.each_cell())} cells, {len(empty)} empty, {len(orphans)} orphans")  # noqa: F821
if empty or orphans:
    raise SystemExit(1)
