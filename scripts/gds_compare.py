# ============================================================================
# gds_compare.py  Geometry of two GDS files compared
# ============================================================================

# Usage: klayout -b -r scripts/gds_compare.py -rd first=A.gds -rd second=B.gds
# The files' headers carry their write time, so they are compared by cells,
# layers and shapes, not by bytes.

import sys

import pya

first_path = globals()["first"]
second_path = globals()["second"]
first = pya.Layout()
first.read(first_path)
second = pya.Layout()
second.read(second_path)

# ============================================================================
# Compare
# ============================================================================

differences = []

def note(text, *rest):
    if len(differences) < 20:
        differences.append(text % rest if rest else text)

diff = pya.LayoutDiff()
diff.on_cell_in_a_only(lambda cell: note("cell %s only in the first", cell.name))
diff.on_cell_in_b_only(lambda cell: note("cell %s only in the second", cell.name))
diff.on_layer_in_a_only(lambda layer: note("layer %s only in the first", layer))
diff.on_layer_in_b_only(lambda layer: note("layer %s only in the second", layer))
diff.on_begin_cell(lambda a, b: setattr(diff, "current", a.name if a else b.name))
diff.on_polygon_in_a_only(lambda shape, index: note("polygon only in the first, cell %s", diff.current))
diff.on_polygon_in_b_only(lambda shape, index: note("polygon only in the second, cell %s", diff.current))
diff.on_box_in_a_only(lambda shape, index: note("box only in the first, cell %s", diff.current))
diff.on_box_in_b_only(lambda shape, index: note("box only in the second, cell %s", diff.current))
diff.on_path_in_a_only(lambda shape, index: note("path only in the first, cell %s", diff.current))
diff.on_path_in_b_only(lambda shape, index: note("path only in the second, cell %s", diff.current))
diff.on_text_in_a_only(lambda shape, index: note("text only in the first, cell %s", diff.current))
diff.on_text_in_b_only(lambda shape, index: note("text only in the second, cell %s", diff.current))
diff.on_instance_in_a_only(lambda inst, index: note("instance only in the first, cell %s", diff.current))
diff.on_instance_in_b_only(lambda inst, index: note("instance only in the second, cell %s", diff.current))

same = diff.compare(first, second, pya.LayoutDiff.Verbose | pya.LayoutDiff.SmartCellMapping)

# ============================================================================
# Verdict
# ============================================================================

print("first   %s: %d cells, top %s" % (first_path, first.cells(), first.top_cell().name))
print("second  %s: %d cells, top %s" % (second_path, second.cells(), second.top_cell().name))
for line in differences:
    print("DIFF  %s" % line)
if same and not differences:
    print("GDS SAME")
    sys.exit(0)
print("GDS DIFFERENT")
sys.exit(1)
