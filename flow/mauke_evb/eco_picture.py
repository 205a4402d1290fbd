import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

def_file, cells_file, image_file = sys.argv[1:4]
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

# every added cell is marked; the window is the one of the gates beside the register file, so
# the buffers at the far taps lie outside it
added = {}
for line in open(cells_file):
    words = line.split()
    if len(words) == 4:
        added[words[0]] = words[1]
gates = [name for name in added if re.match(r"eco_status_(bit|decode|select)", name)]
if not gates:
    sys.exit(f"no ECO gates in {cells_file}")

placed = {}
units = 1000.0
component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
in_components = False
for line in open(def_file):
    if line.startswith("UNITS DISTANCE MICRONS"):
        units = float(line.split()[3])
    elif line.startswith("COMPONENTS"):
        in_components = True
    elif line.startswith("END COMPONENTS"):
        break
    elif in_components:
        match = component.match(line)
        if match and match.group(2) in sizes:
            placed[match.group(1).replace("\\", "")] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units)
missing = [name for name in added if name not in placed]
if missing:
    sys.exit(f"ECO cells not placed in {def_file}: {' '.join(missing)}")

xs = [placed[name][1] for name in gates]
ys = [placed[name][2] for name in gates]
margin = 12.0
window = db.DBox(min(xs) - margin, min(ys) - margin, max(xs) + margin + 10.0, max(ys) + margin + 5.0)

# start cells as outlines, fill cells left out, added cells filled and named
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("eco_region")
start_layer = layout.layer(1, 0)
added_layer = layout.layer(2, 0)
label_layer = layout.layer(3, 0)
for name, (master, x, y) in placed.items():
    width, height = sizes[master]
    box = db.DBox(x, y, x + width, y + height)
    if not box.overlaps(window) or master.startswith("sg13g2_fill"):
        continue
    if name in added:
        top.shapes(added_layer).insert(box)
        top.shapes(label_layer).insert(db.DText(name.replace("eco_status_", ""), x, y + height / 2))
    else:
        top.shapes(start_layer).insert(box)

view = lay.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()
for layer, colour, pattern in ((start_layer, 0x9a9a9a, 1), (added_layer, 0xd01010, 0), (label_layer, 0x000000, 1)):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer).layer}/0"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(window)
width = 720
view.save_image(image_file, width, int(width * window.height() / window.width()))
shown = [name for name in added if window.contains(db.DPoint(placed[name][1], placed[name][2]))]
print(f"{len(shown)} of {len(added)} added cells inside {window}")
