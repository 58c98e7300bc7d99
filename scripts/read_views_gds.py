# ============================================================================
# read_views_gds.py  KLayout read-back of the chip's GDS
# ============================================================================

# Run as: klayout -b -r read_views_gds.py -rd gds=FILE -rd top=CELL -rd die="X0 Y0 X1 Y1"

import sys

import pya

layout = pya.Layout()
faults = 0
try:
    layout.read(gds)
except RuntimeError as error:
    print(f"READ FAIL {gds} cannot be read: {error}")
    faults += 1

tops = [cell.name for cell in layout.top_cells()] if not faults else []
if not faults and tops != [top]:
    print(f"READ FAIL top cells are {tops}, not {top} alone")
    faults += 1

# The seal ring is the outer edge of the die, so the cell's box is the die
if not faults:
    box = layout.cell(top).dbbox()
    edges = [float(value) for value in die.split()]
    if max(abs(found - given) for found, given in zip((box.left, box.bottom, box.right, box.top), edges)) > 0.001:
        print(f"READ FAIL box of {top} is {box}, the die {edges}")
        faults += 1
    else:
        print(f"READ PASS GDS: top cell {top}, box {box} um, {layout.cells()} cells")

print(f"READ DONE gds faults {faults}")
sys.exit(1 if faults else 0)
