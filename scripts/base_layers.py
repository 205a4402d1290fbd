import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# front-end layers that the base masks are made from, by their names in the kit's layer table
BASE_LAYERS = [
    # active and gate poly with their fill
    "Activ.drawing", "Activ.pin", "Activ.mask", "Activ.filler", "Activ.OPC", "Activ.iOPC",
    "GatPoly.drawing", "GatPoly.pin", "GatPoly.filler", "GatPoly.OPC", "GatPoly.iOPC",
    "Cont.drawing", "Cont.OPC",
    # wells and buried layer
    "NWell.drawing", "NWell.pin", "isoNWell.drawing",
    "PWell.drawing", "PWell.pin", "PWell.block",
    "nBuLay.drawing", "nBuLay.pin", "nBuLay.block", "nBuLayCut.drawing", "RedBuLay.drawing",
    # implants
    "pSD.drawing", "nSD.drawing", "nSD.block", "EXTBlock.drawing",
    "NLDB.drawing", "PLDB.drawing", "NLDD.drawing", "PLDD.drawing",
    "NExt.drawing", "PExt.drawing", "NExtHV.drawing", "PExtHV.drawing", "INLDPWL.drawing",
    # gate oxide, salicide block and poly resistors
    "ThickGateOx.drawing", "SalBlock.drawing", "PolyRes.drawing", "PolyRes.pin",
    # bipolar transistor
    "BiWind.drawing", "BiWind.OPC", "BasPoly.drawing", "BasPoly.pin",
    "EmWind.drawing", "EmWind.OPC", "EmWind3.drawing", "EmWiHV.drawing", "EmWiHV3.drawing",
    "EmPoly.drawing", "DeepCo.drawing", "ColOpen.drawing", "ColWind.drawing",
    # floating-gate memory
    "FGEtch.drawing", "CtrGat.drawing", "FGImp.drawing",
]

# A chip layout always has these, so a file without them was not read as a chip.
CHIP_LAYERS = ["Activ.drawing", "GatPoly.drawing", "Cont.drawing"]


class Unusable(Exception):
    pass


def default_table():
    kit = os.environ.get("PDK_ROOT")
    if not kit:
        raise Unusable("PDK_ROOT is not set, so the kit's layer table cannot be found")
    return os.path.join(kit, "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")


def layer_table(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise Unusable(f"cannot read the layer table {path}: {error}")

    table = {}
    for entry in root.iter("properties"):
        name = entry.findtext("name")
        match = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
        if not name or not match:
            continue
        numbers = (int(match.group(1)), int(match.group(2)))
        if table.setdefault(name, numbers) != numbers:
            raise Unusable(f"{path} gives {name} twice, as {table[name]} and {numbers}")
    if not table:
        raise Unusable(f"{path} holds no layers")
    return table


def read_layout(path):
    if not os.path.isfile(path):
        raise Unusable(f"{path} is missing")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Unusable(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        names = ", ".join(cell.name for cell in tops) or "none"
        raise Unusable(f"{path} has {len(tops)} top cells ({names})")
    return layout, tops[0]


def flat_counts(layout, top, layers):
    # copies of each cell in the flat layout
    copies = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        count = copies.get(index)
        if not count:
            continue
        for instance in layout.cell(index).each_inst():
            child = instance.cell_index
            copies[child] = copies.get(child, 0) + count * instance.size()

    counts = {}
    for name, (layer, datatype) in layers.items():
        index = layout.find_layer(layer, datatype)
        total = 0
        if index is not None:
            for cell_index, count in copies.items():
                shapes = layout.cell(cell_index).shapes(index)
                if shapes.size():
                    total += count * db.Region(shapes).count()
        counts[name] = total
    return counts


def summary(difference, dbu):
    if difference.is_empty():
        return 0.0, None
    return difference.area() * dbu * dbu, difference.bbox().to_dtype(dbu)


def deep_differences(base, base_top, changed, changed_top, layers, arguments):
    store = db.DeepShapeStore()
    store.threads = arguments.threads
    # Each XOR is summed up at once, because a deep region is lost with its store.
    differences = {}
    for name, (layer, datatype) in layers.items():
        before = db.Region(base_top.begin_shapes_rec(base.layer(layer, datatype)), store)
        after = db.Region(changed_top.begin_shapes_rec(changed.layer(layer, datatype)), store)
        differences[name] = summary(before ^ after, base.dbu)
    return differences


def tiled_differences(base, base_top, changed, changed_top, layers, arguments):
    processor = db.TilingProcessor()
    processor.threads = arguments.threads
    processor.dbu = base.dbu
    processor.tile_size(arguments.tile, arguments.tile)
    differences = {}
    script = []
    for number, (name, (layer, datatype)) in enumerate(layers.items()):
        differences[name] = db.Region()
        processor.input(f"base{number}", base_top.begin_shapes_rec(base.layer(layer, datatype)))
        processor.input(f"changed{number}", changed_top.begin_shapes_rec(changed.layer(layer, datatype)))
        processor.output(f"difference{number}", differences[name])
        script.append(f"_output(difference{number}, base{number} ^ changed{number});")
    processor.queue("\n".join(script))
    processor.execute("base layers")
    return {name: summary(region, base.dbu) for name, region in differences.items()}


def check(arguments):
    started = time.time()

    # layer numbers from the kit
    table_path = arguments.table or default_table()
    table = layer_table(table_path)
    missing = [name for name in BASE_LAYERS if name not in table]
    if missing:
        raise Unusable(f"the layer table {table_path} does not have {', '.join(missing)}")
    layers = {name: table[name] for name in BASE_LAYERS}
    print(f"layer table {table_path}")
    print(f"{len(layers)} base layers: " + ", ".join(f"{name} {layer}/{datatype}" for name, (layer, datatype) in layers.items()))

    # both layouts
    base, base_top = read_layout(arguments.base)
    changed, changed_top = read_layout(arguments.changed)
    print(f"read {arguments.base} (top {base_top.name}) and {arguments.changed} (top {changed_top.name}) after {time.time() - started:.0f} s")
    if base_top.name != changed_top.name:
        raise Unusable(f"top cells differ: {base_top.name} and {changed_top.name}")
    if base.dbu != changed.dbu:
        raise Unusable(f"database units differ: {base.dbu} and {changed.dbu} um")

    base_counts = flat_counts(base, base_top, layers)
    changed_counts = flat_counts(changed, changed_top, layers)
    empty = [name for name in CHIP_LAYERS if not base_counts[name]]
    if empty:
        raise Unusable(f"{arguments.base} has no shapes on {', '.join(empty)}, so it is not a chip layout")

    # XOR of every layer that either file has
    present = {name: numbers for name, numbers in layers.items() if base_counts[name] or changed_counts[name]}
    compare = tiled_differences if arguments.tiled else deep_differences
    differences = compare(base, base_top, changed, changed_top, present, arguments)
    method = f"tiled, {arguments.tile:.0f} um tiles" if arguments.tiled else "hierarchical"
    print(f"compared after {time.time() - started:.0f} s, {method}, {arguments.threads} threads")

    failed = 0
    print(f"{'layer':<20} {'GDS':>7} {'base':>11} {'changed':>11} {'XOR um2':>12}")
    for name, (layer, datatype) in layers.items():
        area, extent = differences.get(name, (0.0, None))
        verdict = "PASS"
        if extent:
            verdict = f"FAIL in {extent}"
            failed += 1
        print(f"{name:<20} {f'{layer}/{datatype}':>7} {base_counts[name]:>11} {changed_counts[name]:>11} {area:>12.4f} {verdict}")
    return failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("changed")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tiled", action="store_true", help="compare flat in tiles instead of in the hierarchy")
    parser.add_argument("--tile", type=float, default=400.0, help="tile size of --tiled, um")
    parser.add_argument("--table", help="the kit's layer properties, sg13g2.lyp of its KLayout tech folder by default")
    arguments = parser.parse_args()

    try:
        failed = check(arguments)
    except Unusable as error:
        print(f"FAIL {error}")
        failed = 1
    if failed:
        print("BASE LAYERS FAIL")
        return 1
    print("BASE LAYERS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
