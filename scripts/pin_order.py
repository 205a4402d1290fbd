#!/usr/bin/env python3
import re
import sys

# signal pins of a placed DEF, by edge and in order along it

if len(sys.argv) != 3:
    sys.exit("usage: pin_order.py DEF CSV")
def_path, csv_path = sys.argv[1], sys.argv[2]
text = open(def_path).read()

units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
area = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
if not (units and area and section):
    sys.exit(f"{def_path}: no UNITS, DIEAREA or PINS section")
scale = float(units.group(1))
left, bottom, right, top = (int(value) for value in area.groups())

pins = []
for entry in section.group(2).split(" ;\n"):
    entry = entry.strip()
    if not entry:
        continue
    name = re.match(r"- (\S+)", entry)
    if not name:
        sys.exit(f"{def_path}: unreadable pin entry: {entry[:60]}")
    if "+ SPECIAL" in entry:
        continue
    direction = re.search(r"\+ DIRECTION (\w+)", entry)
    layer = re.search(r"\+ LAYER (\S+)", entry)
    place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
    if not (direction and layer and place):
        sys.exit(f"{def_path}: pin {name.group(1)} has no direction, layer or place")
    x, y = int(place.group(1)), int(place.group(2))
    distances = {"west": x - left, "east": right - x, "south": y - bottom, "north": top - y}
    edge = min(distances, key=distances.get)
    along = y if edge in ("west", "east") else x
    pins.append((edge, along, name.group(1).replace("\\", ""), direction.group(1), layer.group(1), x / scale, y / scale))

if len(pins) == 0:
    sys.exit(f"{def_path}: no signal pins")

with open(csv_path, "w") as out:
    out.write("edge,order,pin,direction,layer,x_um,y_um\n")
    for edge in ("west", "north", "east", "south"):
        ordered = sorted(pin for pin in pins if pin[0] == edge)
        for index, pin in enumerate(ordered):
            out.write(f"{edge},{index},{pin[2]},{pin[3]},{pin[4]},{pin[5]:.3f},{pin[6]:.3f}\n")
print(f"{csv_path}: {len(pins)} signal pins")
