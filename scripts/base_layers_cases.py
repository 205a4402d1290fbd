import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

from base_layers import default_table, layer_table

parser = argparse.ArgumentParser()
parser.add_argument("base")
parser.add_argument("output")
arguments = parser.parse_args()
if not os.path.isfile(arguments.base):
    sys.exit(f"{arguments.base} is missing")

table_path = default_table()
table = layer_table(table_path)
ACTIV = table["Activ.drawing"]
GATPOLY = table["GatPoly.drawing"]
CONT = table["Cont.drawing"]
PSD = table["pSD.drawing"]
METAL1_FILL = table["Metal1.filler"]
METAL2 = table["Metal2.drawing"]

library_path = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")
with open(library_path) as handle:
    library = handle.read()
site_width = float(re.search(r"^SITE\s+CoreSite\b.*?SIZE\s+([\d.]+)\s+BY", library, re.M | re.S).group(1))
# logic cells only, since the kit's filler and antenna cells carry Activ, GatPoly and Cont as well
logic_cells = set(re.findall(r"^MACRO\s+(\S+)\s+CLASS\s+CORE\s*;", library, re.M))
os.makedirs(arguments.output, exist_ok=True)
started = time.time()


def read_base():
    layout = db.Layout()
    layout.read(arguments.base)
    return layout, layout.top_cell()


def has_shapes(layout, cell, numbers):
    index = layout.find_layer(*numbers)
    return index is not None and not cell.shapes(index).is_empty()


def first_logic_cell(layout, top):
    # lowest, then leftmost logic cell of the top level
    logic = {}
    candidates = []
    for instance in top.each_inst():
        cell = instance.cell
        if cell.cell_index() not in logic:
            logic[cell.cell_index()] = cell.name in logic_cells \
                and all(has_shapes(layout, cell, numbers) for numbers in (ACTIV, GATPOLY, CONT, PSD))
        if logic[cell.cell_index()] and not instance.is_regular_array():
            origin = instance.trans.disp
            candidates.append((origin.y, origin.x, cell.name, instance))
    if not candidates:
        sys.exit(f"{arguments.base} has no logic cell with Activ, GatPoly, Cont and pSD in its top level")
    return min(candidates, key=lambda candidate: candidate[:3])[3]


def write(layout, name, change):
    path = os.path.join(arguments.output, name + ".gds")
    layout.write(path)
    print(f"{path}: {change} ({time.time() - started:.0f} s)")


# standard cell moved by one placement site
layout, top = read_base()
instance = first_logic_cell(layout, top)
origin = instance.dtrans.disp
instance.transform(db.DTrans(site_width, 0))
write(layout, "moved_cell", f"{instance.cell.name} at ({origin.x:.3f}, {origin.y:.3f}) um moved by one site, {site_width} um")

# one pSD shape of one cell instance moved by 0.1 um inside its own copy of the cell
layout, top = read_base()
instance = first_logic_cell(layout, top)
original = instance.cell
copy = layout.create_cell(original.name + "_psd_case")
copy.copy_tree(original)
shapes = copy.shapes(layout.find_layer(*PSD))
shape = max(shapes.each(), key=lambda item: item.polygon.area())
before = shape.dbbox()
shape.transform(db.DTrans(0, 0.1))
instance.cell_index = copy.cell_index()
origin = instance.dtrans.disp
write(layout, "psd_shape", f"pSD {before} of {original.name} at ({origin.x:.3f}, {origin.y:.3f}) um moved up by 0.1 um")

# one Activ fill square moved by 1 um, from an array of the fill cell made single
layout, top = read_base()
fill = layout.cell(f"{top.name}_fill_activ")
if fill is None:
    sys.exit(f"{arguments.base} has no Activ fill cell {top.name}_fill_activ")
arrays = sorted((parent.child_inst() for parent in fill.each_parent_inst()), key=lambda item: (item.trans.disp.y, item.trans.disp.x))
if not arrays:
    sys.exit(f"{arguments.base} places no {fill.name}")
origin = arrays[0].trans
arrays[0].explode()
single = next(instance for instance in top.each_inst() if instance.cell_index == fill.cell_index() and instance.trans == origin)
single.transform(db.DTrans(1.0, 0))
write(layout, "activ_fill", f"{fill.name} at {origin.disp.to_dtype(layout.dbu)} um moved by 1 um")

# metal changes that must pass: one Metal1 fill square and one Metal2 shape of the top level moved
for name, numbers, label, owner in (("metal_fill", METAL1_FILL, "Metal1 fill", "{top}_DEF_FILL"), ("metal2_shape", METAL2, "Metal2", "{top}")):
    layout, top = read_base()
    cell = layout.cell(owner.format(top=top.name))
    index = layout.find_layer(*numbers)
    if cell is None or index is None or cell.shapes(index).is_empty():
        sys.exit(f"{arguments.base} has no {label} shape in {owner.format(top=top.name)}")
    shape = next(cell.shapes(index).each())
    before = shape.dbbox()
    shape.transform(db.DTrans(1.0, 0))
    write(layout, name, f"{label} {before} of {cell.name} moved by 1 um")

# top cell of another name
layout, top = read_base()
name = top.name
top.name = name + "_renamed"
write(layout, "renamed_top", f"top cell {name} renamed {top.name}")

# layer table without pSD
tree = ElementTree.parse(table_path)
for parent in tree.getroot().iter():
    for entry in list(parent):
        if entry.tag == "properties" and entry.findtext("name") == "pSD.drawing":
            parent.remove(entry)
tree.write(os.path.join(arguments.output, "no_psd.lyp"))
print(f"{os.path.join(arguments.output, 'no_psd.lyp')}: the kit's layer table without pSD.drawing")
