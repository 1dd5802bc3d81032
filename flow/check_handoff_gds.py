# Run as: klayout -zz -r flow/check_handoff_gds.py -rd gds=... -rd die=... -rd top=dfe_chip
import sys

import pya

# TOP CELL
# Variables arrive from klayout's -rd options.
layout = pya.Layout()
layout.read(gds)  # noqa: F821
tops = [cell.name for cell in layout.top_cells()]
if tops != [top]:  # noqa: F821
    print(f"HANDOFF GDS top cells {tops}, expected {top}")  # noqa: F821
    sys.exit(1)

# BOUNDING BOX
# The seal ring closes the chip at the die edge, so the layout's box is the die's.
box = layout.top_cell().dbbox()
with open(die) as handle:  # noqa: F821
    width, height = (float(value) for value in handle.read().split())
print(f"HANDOFF GDS {top} from ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}) um")  # noqa: F821
if abs(box.left) > 0.001 or abs(box.bottom) > 0.001 or abs(box.width() - width) > 0.001 or abs(box.height() - height) > 0.001:
    print(f"HANDOFF GDS box is not the die of {width:.3f} x {height:.3f} um")
    sys.exit(1)
