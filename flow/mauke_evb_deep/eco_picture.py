import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

def_file, cells_file, nets_file, image_file = sys.argv[1:5]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")

# cell sizes from the kit's LEF
sizes = {}
macro = None
for line in open(os.path.join(platform, "lef", "sg13g2_stdcell.lef")):
    words = line.split()
    if words[:1] == ["MACRO"]:
        macro = words[1]
    elif words[:1] == ["SIZE"] and macro:
        sizes[macro] = (float(words[1]), float(words[3]))

used = {}
for line in open(cells_file):
    words = line.split()
    if len(words) == 5:
        used[words[1]] = words[0]
if not used:
    sys.exit(f"no spare cells in {cells_file}")
touched = {line.strip() for line in open(nets_file) if line.strip()}

# cells and the wires of the touched nets
placed = {}
wires = []
units = 1000.0
component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
section = None
net = None
for line in open(def_file):
    if line.startswith("UNITS DISTANCE MICRONS"):
        units = float(line.split()[3])
    elif line.startswith(("COMPONENTS", "NETS")):
        section = line.split()[0]
    elif line.startswith("END "):
        section = None
    elif section == "COMPONENTS":
        match = component.match(line)
        if match and match.group(2) in sizes:
            placed[match.group(1).replace("\\", "")] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units)
    elif section == "NETS":
        words = line.split()
        if words[:1] == ["-"]:
            net = words[1].replace("\\", "")
        if net in touched and ("ROUTED" in words or "NEW" in words):
            last = None
            for x, y in point.findall(line):
                x = last[0] if x == "*" else int(x) / units
                y = last[1] if y == "*" else int(y) / units
                if last is not None and (x, y) != last:
                    wires.append((last, (x, y)))
                last = (x, y)
missing = [name for name in used if name not in placed]
if missing:
    sys.exit(f"spare cells not placed in {def_file}: {' '.join(missing)}")

xs = [placed[name][1] for name in used]
ys = [placed[name][2] for name in used]
margin = 40.0
region = db.DBox(min(xs) - margin, min(ys) - margin, max(xs) + margin, max(ys) + margin)

# The change spans the band, so the region is drawn in three panels, west to east, one above
# the next.
panels = 3
panel_width = region.width() / panels
gap = 20.0

def panel_of(x):
    return min(panels - 1, max(0, int((x - region.left) / panel_width)))

def shift(panel):
    return db.DVector(-panel * panel_width, -panel * (region.height() + gap))

window = db.DBox(region.left, region.bottom - (panels - 1) * (region.height() + gap), region.left + panel_width, region.top)

# logic cells as outlines, free spares light, spares taken by the change filled, touched wires
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("busy_tx_region")
cell_layer = layout.layer(1, 0)
spare_layer = layout.layer(2, 0)
used_layer = layout.layer(3, 0)
wire_layer = layout.layer(4, 0)
for name, (master, x, y) in placed.items():
    width, height = sizes[master]
    box = db.DBox(x, y, x + width, y + height)
    if not box.overlaps(region) or master.startswith(("sg13g2_fill", "sg13g2_decap")):
        continue
    box = box.moved(shift(panel_of(x)))
    if name in used:
        top.shapes(used_layer).insert(box)
    elif name.startswith("spare_"):
        top.shapes(spare_layer).insert(box)
    else:
        top.shapes(cell_layer).insert(box)
for start, end in wires:
    if not region.contains(db.DPoint(*start)):
        continue
    offset = shift(panel_of(start[0]))
    top.shapes(wire_layer).insert(db.DPath([db.DPoint(*start) + offset, db.DPoint(*end) + offset], 1.5))

view = lay.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()
for layer, colour, pattern in ((cell_layer, 0xb0b0b0, 1), (spare_layer, 0x60a0e0, 0), (used_layer, 0xd01010, 0),
                               (wire_layer, 0x102080, 0)):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer).layer}/0"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(window)
width = 1600
view.save_image(image_file, width, max(200, int(width * window.height() / window.width())))
print(f"{len(used)} spare cells and {len(wires)} wire segments of {len(touched)} nets in {region}, drawn in {panels} panels")
