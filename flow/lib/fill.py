import argparse
import time

import klayout.db as db

ACTIV_FILL = (1, 22)
GATPOLY_FILL = (5, 22)
EDGE_SEAL = (39, 0)
DIE_AREA = (189, 4)

# layers that Activ and GatPoly fill keep their distance from: Activ, GatPoly, Cont, nSD, nSD:block,
# pSD, TRANS, SalBlock, NWell, nBuLay, PWell:block and the nofill marks of Activ and GatPoly
FRONT_END = [(1, 0), (5, 0), (6, 0), (7, 0), (7, 21), (14, 0), (26, 0), (28, 0), (31, 0), (32, 0), (46, 21), (1, 23), (5, 23)]

parser = argparse.ArgumentParser()
parser.add_argument("input")
parser.add_argument("output")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--margin", type=float, default=3.0, help="distance from the die edge or seal ring, um")
parser.add_argument("--space", type=float, default=1.5, help="distance from cell outlines and front-end shapes, um")
parser.add_argument("--tile", type=float, default=400.0)
arguments = parser.parse_args()

# rule values from the kit (AFil.a, AFil.b, GFil.a, GFil.c)
SQUARE = 4.6
PITCH = 5.4

started = time.time()
layout = db.Layout()
layout.read(arguments.input)
top = layout.top_cell()
dbu = layout.dbu
print(f"read {arguments.input} in {time.time() - started:.0f} s")


def micron(value):
    return int(round(value / dbu))


def has_layer(cell, layers):
    for layer, datatype in layers:
        index = layout.find_layer(layer, datatype)
        if index is not None and not cell.bbox(index).empty():
            return True
    return False


# die, less the seal ring
die = db.Region()
index = layout.find_layer(*DIE_AREA)
if index is not None:
    die = db.Region(top.shapes(index))
if die.is_empty():
    die = db.Region(top.bbox())
boundary = die.sized(-micron(arguments.margin))
index = layout.find_layer(*EDGE_SEAL)
if index is not None:
    seal = db.Region(top.begin_shapes_rec(index)).merged()
    if not seal.is_empty():
        boundary &= seal.holes().sized(-micron(arguments.margin))

# keep-out: outlines of every placed cell with front-end layers, and front-end shapes outside cells
# The seal ring is a cell too, but its outline is the whole die, so its own shapes stand in for it.
outlines = db.Region()
loose = db.Region()
for instance in top.each_inst():
    cell = instance.cell
    if not has_layer(cell, FRONT_END):
        continue
    if has_layer(cell, [EDGE_SEAL]):
        for layer, datatype in FRONT_END:
            index = layout.find_layer(layer, datatype)
            if index is not None:
                shapes = db.Region(cell.begin_shapes_rec(index))
                shapes.transform(instance.cplx_trans)
                loose += shapes
        continue
    outlines.insert(instance.bbox())
for layer, datatype in FRONT_END:
    index = layout.find_layer(layer, datatype)
    if index is not None:
        loose += db.Region(top.shapes(index))
keepout = (outlines + loose).merged().sized(micron(arguments.space))
print(f"{outlines.count()} cell outlines, keep-out ready after {time.time() - started:.0f} s")

# fill patterns
# A block of four sites holds three Activ squares and one GatPoly square. Where a block does not fit,
# single Activ squares take the rest. GatPoly fill never crosses Activ fill, so rule GFil.j has
# nothing to check.
activ_layer = layout.layer(*ACTIV_FILL)
gatpoly_layer = layout.layer(*GATPOLY_FILL)
inset = micron((PITCH - SQUARE) / 2)
site = micron(PITCH)
square = micron(SQUARE)

single = layout.create_cell(f"{top.name}_fill_activ")
single.shapes(activ_layer).insert(db.Box(inset, inset, inset + square, inset + square))
block = layout.create_cell(f"{top.name}_fill_block")
for column, row in ((0, 0), (1, 0), (0, 1), (1, 1)):
    layer = gatpoly_layer if (column, row) == (1, 1) else activ_layer
    x = column * site + inset
    y = row * site + inset
    block.shapes(layer).insert(db.Box(x, y, x + square, y + square))


class FillReceiver(db.TileOutputReceiver):
    def put(self, ix, iy, tile, region, dbu, clip):
        remaining = db.Region()
        top.fill_region(region, block.cell_index(), db.Box(0, 0, 2 * site, 2 * site), db.Point(0, 0),
                        None, db.Vector(0, 0), remaining)
        top.fill_region(remaining, single.cell_index(), db.Box(0, 0, site, site), db.Point(0, 0))


def placed(cell):
    count = 0
    for instance in cell.each_parent_inst():
        array = instance.child_inst()
        count += array.na * array.nb if array.is_regular_array() else 1
    return count


# The pattern grid is anchored at the origin, so fill in neighbouring tiles lines up and never
# comes closer than the pattern's own spacing.
receiver = FillReceiver()
processor = db.TilingProcessor()
processor.threads = arguments.threads
processor.dbu = dbu
processor.tile_size(arguments.tile, arguments.tile)
processor.tile_origin(0, 0)
processor.input("boundary", boundary)
processor.input("keepout", keepout)
processor.output("fill", receiver)
processor.queue("_output(fill, (boundary & _tile) - keepout)")
processor.execute("front-end fill")
blocks = placed(block)
singles = placed(single)
print(f"{blocks} blocks and {singles} single squares placed after {time.time() - started:.0f} s")

activ = (3 * blocks + singles) * SQUARE * SQUARE
gatpoly = blocks * SQUARE * SQUARE
area = die.area() * dbu * dbu
print(f"Activ fill {activ:.0f} um2 ({100 * activ / area:.2f} % of the die), "
      f"GatPoly fill {gatpoly:.0f} um2 ({100 * gatpoly / area:.2f} %)")

for cell in (block, single):
    if not placed(cell):
        layout.delete_cell(cell.cell_index())
layout.write(arguments.output)
print(f"wrote {arguments.output} after {time.time() - started:.0f} s")
