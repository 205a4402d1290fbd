import argparse
import json

import klayout.db as db

LAYERS = {
    "Activ": ([(1, 0), (1, 20), (1, 22)], []),
    "GatPoly": ([(5, 0), (5, 22)], []),
    "Metal1": ([(8, 0), (8, 22)], [(8, 24)]),
    "Metal2": ([(10, 0), (10, 22)], [(10, 24)]),
    "Metal3": ([(30, 0), (30, 22)], [(30, 24)]),
    "Metal4": ([(50, 0), (50, 22)], [(50, 24)]),
    "Metal5": ([(67, 0), (67, 22)], [(67, 24)]),
    "TopMetal1": ([(126, 0), (126, 22)], [(126, 24)]),
    "TopMetal2": ([(134, 0), (134, 22)], [(134, 24)]),
}
WINDOW = 800.0
STEP = 400.0


class AreaReceiver(db.TileOutputReceiver):
    def __init__(self, areas, name):
        self.areas = areas
        self.name = name

    def put(self, ix, iy, tile, value, dbu, clip):
        corner = (round(tile.left * dbu, 3), round(tile.bottom * dbu, 3))
        self.areas[(self.name, corner)] = float(value)


def window_origins(start, end):
    origins = []
    position = start
    while position + WINDOW <= end + 1e-6:
        origins.append(position)
        position += STEP
    if not origins or origins[-1] + WINDOW < end - 1e-6:
        origins.append(max(start, end - WINDOW))
    return origins


parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("output")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--layers", default=",".join(LAYERS))
arguments = parser.parse_args()

layout = db.Layout()
layout.read(arguments.gds)
top = layout.top_cell()
dbu = layout.dbu

# density area is the prBoundary, as in the kit's deck
boundary = layout.find_layer(189, 0)
chip = db.Region(top.begin_shapes_rec(boundary)) if boundary is not None else db.Region()
box = chip.bbox() if not chip.is_empty() else top.bbox()
chip_box = db.DBox(box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu)
chip_area = chip_box.width() * chip_box.height()

names = [name for name in arguments.layers.split(",") if name]
xs = window_origins(chip_box.left, chip_box.right)
ys = window_origins(chip_box.bottom, chip_box.top)

# Windows start on two grids (multiples of the step, and the backup row and column that end at the
# far edges), so 400 um tiles are summed two by two, with a pass of its own for each grid offset
# that only covers the windows on it. The first pass covers the whole chip for the global density.
offsets = sorted({((x - chip_box.left) % STEP, (y - chip_box.bottom) % STEP) for x in xs for y in ys})
areas = {}
for offset in offsets:
    processor = db.TilingProcessor()
    processor.threads = arguments.threads
    processor.dbu = dbu
    processor.tile_size(STEP, STEP)
    needed = [(x, y) for x in xs for y in ys
              if ((x - chip_box.left) % STEP, (y - chip_box.bottom) % STEP) == offset]
    frame = db.DBox(min(x for x, _ in needed), min(y for _, y in needed),
                    max(x for x, _ in needed) + WINDOW, max(y for _, y in needed) + WINDOW)
    if offset == (0.0, 0.0):
        frame = chip_box
    processor.frame = frame
    processor.tile_origin(frame.left, frame.bottom)
    script = []
    for number, name in enumerate(names):
        keep, cut = LAYERS[name]
        inputs = []
        for index, (layer, datatype) in enumerate(keep + cut):
            found = layout.find_layer(layer, datatype)
            variable = f"l{number}_{index}"
            if found is None:
                processor.input(variable, db.Region())
            else:
                processor.input(variable, layout, top.cell_index(), found)
            inputs.append(variable)
        kept = " + ".join(inputs[: len(keep)])
        shape = f"(({kept}) & _tile)"
        if cut:
            shape = f"({shape} - ({' + '.join(inputs[len(keep):])}))"
        processor.output(f"o{number}", AreaReceiver(areas, name))
        script.append(f"_output(o{number}, to_f({shape}.merged.area) * _dbu * _dbu)")
    processor.queue(";".join(script))
    processor.execute(f"density tiles {offset}")

report = {"gds": arguments.gds, "chip": [chip_box.left, chip_box.bottom, chip_box.right, chip_box.top],
          "window": WINDOW, "step": STEP, "layers": {}}
for name in names:
    windows = []
    for y in ys:
        for x in xs:
            area = 0.0
            for dx in (0.0, STEP):
                for dy in (0.0, STEP):
                    corner = (round(x + dx, 3), round(y + dy, 3))
                    if (name, corner) not in areas:
                        raise RuntimeError(f"no {name} tile at {corner}")
                    area += areas[(name, corner)]
            windows.append({"x": round(x, 3), "y": round(y, 3), "density": area / (WINDOW * WINDOW)})
    total = sum(value for (layer, corner), value in areas.items()
                if layer == name and (corner[0] - chip_box.left) % STEP == 0 and (corner[1] - chip_box.bottom) % STEP == 0)
    report["layers"][name] = {"global": total / chip_area, "windows": windows}

with open(arguments.output, "w") as stream:
    json.dump(report, stream, indent=1)

for name in names:
    entry = report["layers"][name]
    low = min(entry["windows"], key=lambda window: window["density"])
    high = max(entry["windows"], key=lambda window: window["density"])
    print(f"{name:10s} global {100 * entry['global']:6.2f} %  lowest window {100 * low['density']:6.2f} % at ({low['x']:g},{low['y']:g})"
          f"  highest {100 * high['density']:6.2f} % at ({high['x']:g},{high['y']:g})")
