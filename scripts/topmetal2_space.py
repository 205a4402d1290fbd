"""Space beside wide TopMetal2 lines in a layout (the kit's rule TM2.bR).

The rule: where at least one of two TopMetal2 lines is wider than 5.0 um and they run side by side for
more than 50.0 um, they stand at least 5.0 um apart. The values are read from the kit's rule table.
The wide parts are the drawn TopMetal2 shrunk and grown by half the width, as in the kit's deck; each
drawn edge that faces a wide part's edge closer than the space, over more than the run, is a marker.
The check measures through other shapes (no shielding), since a drawn line and the wide part made from
it lie on each other. Markers that overlap are one place.

Exit status 0 only when the layout has TopMetal2 and no place breaks the rule.
"""
import argparse
import json
import os
import sys
from pathlib import Path

import klayout.db as db

TOPMETAL2 = (134, 0)
INDUCTOR = (27, 0)
RULE_KEYS = ("TM2_bR", "TM2_bR_w", "TM2_bR_cr")


class CheckError(Exception):
    pass


def rule_values(table):
    if table is None:
        pdk = os.environ.get("PDK_ROOT")
        if not pdk:
            raise CheckError("PDK_ROOT is not set")
        table = Path(pdk) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json"
    try:
        rules = json.load(open(table))
    except (OSError, ValueError) as error:
        raise CheckError(f"cannot read the kit's rule table {table}: {error}")

    def find(node):
        if isinstance(node, dict):
            if all(key in node for key in RULE_KEYS):
                return node
            for value in node.values():
                found = find(value)
                if found is not None:
                    return found
        return None

    found = find(rules)
    if found is None:
        raise CheckError(f"{table} has no values {', '.join(RULE_KEYS)}")
    space, width, run = (float(found[key]) for key in RULE_KEYS)
    return space, width, run


def layer_region(layout, cell, layer):
    index = layout.find_layer(*layer)
    if index is None:
        return db.Region()
    return db.Region(cell.begin_shapes_rec(index))


def check(gds, top, space, width, run):
    layout = db.Layout()
    try:
        layout.read(str(gds))
    except RuntimeError as error:
        raise CheckError(f"cannot read {gds}: {error}")
    cell = layout.cell(top)
    if cell is None:
        raise CheckError(f"{gds} has no cell {top}")
    dbu = layout.dbu

    drawn = layer_region(layout, cell, TOPMETAL2) - layer_region(layout, cell, INDUCTOR)
    drawn.merge()
    if drawn.is_empty():
        raise CheckError(f"{top} in {gds} has no TopMetal2 shapes (layer {TOPMETAL2[0]}/{TOPMETAL2[1]})")

    half = round(width / 2 / dbu)
    wide = drawn.sized(-half).sized(half)
    pairs = drawn.separation_check(wide, round(space / dbu), whole_edges=False, metrics=db.Region.Projection,
                                   min_projection=round(run / dbu) + 1, shielded=False)
    places = list(pairs.polygons(1).merged().each())
    nearest = [None] * len(places)
    for pair in pairs.each():
        box = pair.polygon(1).bbox()
        for index, place in enumerate(places):
            if place.bbox().contains(box.center()):
                distance = pair.distance() * dbu
                nearest[index] = distance if nearest[index] is None else min(nearest[index], distance)
                break
        else:
            raise CheckError(f"a marker at {box.to_dtype(dbu)} lies in no place")
    found = []
    for place, distance in zip(places, nearest):
        box = place.bbox().to_dtype(dbu)
        found.append((box.center().x, box.center().y, box.width(), box.height(), distance))
    return drawn.count(), wide.count(), found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds", type=Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--table", type=Path, help="the kit's rule table (default: from $PDK_ROOT)")
    arguments = parser.parse_args()

    try:
        space, width, run = rule_values(arguments.table)
        shapes, wide, found = check(arguments.gds, arguments.top, space, width, run)
    except CheckError as error:
        print(f"TM2.bR FAIL: {error}")
        return 1

    print(f"rule TM2.bR: space {space:g} um beside a line wider than {width:g} um over a run of more than "
          f"{run:g} um")
    print(f"{arguments.top}: {shapes} merged TopMetal2 shapes, {wide} wide parts")
    for x, y, along_x, along_y, distance in sorted(found, key=lambda place: (place[1], place[0])):
        print(f"  place ({x:.2f}, {y:.2f}), {along_x:.2f} x {along_y:.2f} um, space {distance:.2f} um")
    if found:
        print(f"TM2.bR FAIL: {len(found)} place{'' if len(found) == 1 else 's'} in {arguments.top}")
        return 1
    print(f"TM2.bR PASS: no place in {arguments.top}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
