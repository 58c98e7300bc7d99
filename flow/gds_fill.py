# ============================================================================
# gds_fill.py  Device fill and metal fill outside the core
# ============================================================================

# Run as: klayout -b -r gds_fill.py -rd input_gds=GDS -rd output_gds=GDS
#         -rd top_cell=CELL -rd areas_file=FILE -rd fill_rules=JSON

import json

import pya

EDGE_SEAL = (39, 0)

# Device fill comes in units of 4.8 x 4.2 um on a 5.6 um pitch: an Activ
# square of 4.2 um crossed by two GatPoly bars of 4.8 x 1.4 um, which
# overhang it by 0.3 um. GatPoly fill that crosses Activ fill needs 0.18 um
# of end cap (GFil.j), and two patterns of their own pitch left 32,113 such
# markers. The unit gives 56% Activ and 43% GatPoly where it fits, against
# the 35% and 15% that the die needs.
UNIT = (4.8, 4.2, 5.6, 5.6)
UNIT_SHAPES = [
    ((1, 22), (0.3, 0.0, 4.5, 4.2)),
    ((5, 22), (0.0, 0.3, 4.8, 1.7)),
    ((5, 22), (0.0, 2.5, 4.8, 3.9)),
]

# The pad ring cells hold almost no Metal2, which left the 800 um windows
# at the west edge at 21.7%. Metal2 fill may go over them, clear of their
# own metal, the other metals keep off the pad ring.
OVER_PAD_RING = {"Metal2"}

# Device fill keeps 1.1 um from every cell outline, the largest of the
# kit's spacings from Activ, GatPoly, contacts and well edges in a cell
CELL_MARGIN = 1.1

# ============================================================================
# Helpers
# ============================================================================


def tiles(area, tile, dbu):
    width, height, step_x, step_y = (round(value / dbu) for value in tile)
    grid = pya.Region()
    for polygon in area.each():
        box = polygon.bbox()
        y = box.bottom - box.bottom % step_y
        while y + height <= box.top:
            x = box.left - box.left % step_x
            while x + width <= box.right:
                grid.insert(pya.Box(x, y, x + width, y + height))
                x += step_x
            y += step_y
    return grid.inside(area)


def layer_region(layout, cell, layer, datatypes, box):
    region = pya.Region()
    for datatype in datatypes:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            region.insert(pya.Region(cell.begin_shapes_rec_overlapping(index, box)))
    return region.merged()


def read_box(line, dbu):
    return pya.Box(*(round(float(value) / dbu) for value in line.split()[1:]))


layout = pya.Layout()
layout.read(input_gds)
top = layout.cell(top_cell)
dbu = layout.dbu

with open(areas_file) as areas:
    boxes = {line.split()[0]: read_box(line, dbu) for line in areas if line.strip()}
core = boxes["core"]
keepout = pya.Region(boxes["keepout"])

# ============================================================================
# Free area
# ============================================================================

margin = round(CELL_MARGIN / dbu)
seal = layer_region(layout, top, EDGE_SEAL[0], [EDGE_SEAL[1]], top.bbox())
if seal.is_empty():
    raise RuntimeError("the GDS has no seal ring")
inside_seal = seal.holes() - seal.sized(margin)

# Cells of the design are those with device layers (Activ, GatPoly, Cont,
# nSD, pSD, NWell) or a pad opening (Passiv, dfpad). The seal ring, the
# flow's metal fill and the vias of the power grid come in as cells of
# their own, and are left out.
CELL_LAYERS = [(1, 0), (5, 0), (6, 0), (7, 0), (14, 0), (31, 0), (9, 0), (41, 0)]
edge_seal = layout.layer(*EDGE_SEAL)
cell_layers = [layout.find_layer(*pair) for pair in CELL_LAYERS]
cell_layers = [index for index in cell_layers if index is not None]
is_design_cell = {}


def outlines(instances):
    region = pya.Region()
    for inst in instances:
        index = inst.cell_index
        if index not in is_design_cell:
            cell = layout.cell(index)
            is_design_cell[index] = (cell.bbox_per_layer(edge_seal).empty()
                                     and any(not cell.bbox_per_layer(layer).empty()
                                             for layer in cell_layers))
        if is_design_cell[index]:
            region.insert(inst.bbox())
    return region


# ============================================================================
# Device fill
# ============================================================================

device_area = inside_seal - outlines(top.each_inst()).sized(margin) - keepout.sized(margin)
units = tiles(device_area, UNIT, dbu)
for layer, (left, bottom, right, top_edge) in UNIT_SHAPES:
    shapes = pya.Region()
    for unit in units.each():
        corner = unit.bbox().p1
        shapes.insert(pya.Box(corner.x + round(left / dbu), corner.y + round(bottom / dbu),
                              corner.x + round(right / dbu), corner.y + round(top_edge / dbu)))
    top.shapes(layout.layer(*layer)).insert(shapes)
print(f"{units.count()} device fill units")

# ============================================================================
# Metal fill outside the core
# ============================================================================

# The flow fills the core. The band between the core and the seal ring gets
# the same tiles, clear of the pad cells, the power ring and the pad
# connections, with the spacings of the flow's fill rules.
seal_box = inside_seal.bbox()
band = [
    pya.Box(seal_box.left, seal_box.bottom, seal_box.right, core.bottom),
    pya.Box(seal_box.left, core.top, seal_box.right, seal_box.top),
    pya.Box(seal_box.left, core.bottom, core.left, core.top),
    pya.Box(core.right, core.bottom, seal_box.right, core.top),
]

with open(fill_rules) as rules_file:
    rules = json.load(rules_file)["layers"]

counts = dict.fromkeys(rules, 0)
for box in band:
    part = (pya.Region(box) & inside_seal) - keepout
    cells = outlines(top.each_overlapping_inst(box))
    for name, rule in rules.items():
        pattern  = rule["non-opc"]
        to_other = round(pattern["space_to_non_fill"] / dbu)

        # Metal just outside the band, such as the seal ring's, counts too
        metal = layer_region(layout, top, rule["layer"], [0, 2, 22], box.enlarged(to_other, to_other))
        free  = part - metal.sized(to_other)
        if name not in OVER_PAD_RING:
            free -= cells.sized(to_other)

        width  = pattern["width"][0]
        height = pattern["height"][0]
        space  = pattern["space_to_fill"]
        shapes = tiles(free, (width, height, width + space, height + space), dbu)
        top.shapes(layout.layer(rule["layer"], pattern["datatype"])).insert(shapes)
        counts[name] += shapes.count()

for name, count in counts.items():
    print(f"{name}: {count} fill tiles outside the core")

layout.write(output_gds)
