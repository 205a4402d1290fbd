import argparse
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from antenna_strict import ALLOWANCE, METAL_RATIOS, VIA_RATIOS, CheckError, judge_report  # noqa: E402

GRID = 20.0
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
DIODE = "sg13g2_antennanp"


def read_lefs(paths):
    sizes, inputs = {}, defaultdict(set)
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, pin = words[1], None
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin and words[1] == "INPUT":
                inputs[macro].add(pin)
    return sizes, inputs


def read_def(path, sizes):
    units = 1000.0
    components, grid, nets = {}, defaultdict(list), {}
    section = None
    connections = None
    for line in open(path):
        stripped = line.strip()
        if stripped.startswith("UNITS DISTANCE MICRONS"):
            units = float(stripped.split()[3])
        elif stripped.startswith(("COMPONENTS ", "NETS ")):
            section = stripped.split()[0]
        elif stripped.startswith("END "):
            section = None
        elif section == "COMPONENTS":
            match = COMPONENT.match(line)
            if not match:
                continue
            name, master, x, y, orient = match.groups()
            width, height = sizes.get(master, (0.0, 0.0))
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            left, bottom = int(x) / units, int(y) / units
            box = (left, bottom, left + width, bottom + height)
            components[name] = (master, box)
            for column in range(int(box[0] // GRID), int(box[2] // GRID) + 1):
                for row in range(int(box[1] // GRID), int(box[3] // GRID) + 1):
                    grid[column, row].append(name)
        elif section == "NETS":
            # connections stand between the net's name and its first "+" keyword
            if stripped.startswith("- "):
                connections = nets.setdefault(stripped.split()[1], [])
            if connections is None or stripped.startswith("+"):
                connections = None
                continue
            connections += CONNECTION.findall(stripped.split(" + ")[0])
            if " + " in stripped or stripped.endswith(";"):
                connections = None

    pins_of = defaultdict(dict)
    for net, joined in nets.items():
        for instance, pin in joined:
            pins_of[instance][pin] = net
    return components, grid, nets, pins_of


def holder(point, components, grid):
    found = []
    for name in grid.get((int(point.x // GRID), int(point.y // GRID)), []):
        left, bottom, right, top = components[name][1]
        if left <= point.x <= right and bottom <= point.y <= top:
            found.append(((right - left) * (top - bottom), name))
    return min(found)[1] if found else None


def describe_net(name, nets, components):
    joined = nets.get(name, [])
    diodes = sum(1 for instance, _ in joined if components.get(instance, ("",))[0] == DIODE)
    parts = [f"{len(joined)} pins", f"{diodes} diodes"]
    ports = [pin for instance, pin in joined if instance == "PIN"]
    blocks = [f"{instance}/{pin}" for instance, pin in joined
              if instance != "PIN" and not components.get(instance, ("sg13g2_",))[0].startswith("sg13g2_")]
    if ports:
        parts.append("port " + ", ".join(ports))
    if blocks:
        parts.append("block pin " + ", ".join(blocks))
    return f"{name} ({', '.join(parts)})"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", type=Path)
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    parser.add_argument("--lef", type=Path, action="append", default=[], help="views of the blocks and macros")
    arguments = parser.parse_args()

    kit_lef = Path(os.environ.get("PDK_ROOT", "")) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"
    sizes, inputs = read_lefs([kit_lef] + arguments.lef)
    components, grid, nets, pins_of = read_def(arguments.def_file, sizes)
    try:
        found = judge_report(arguments.report, ALLOWANCE)
    except CheckError as error:
        print(f"cannot place the items: {error}")
        return 1

    # each gate shape once, with the lowest metal at which it breaks the rule and its worst ratio
    order = list(METAL_RATIOS) + list(VIA_RATIOS)
    shapes = defaultdict(list)
    for entry in found:
        if not entry["unparsed"]:
            shapes[entry["key"]].append(entry)
    ranked = sorted(shapes.values(), key=lambda entries: -max(entry.get("ratio") or 0 for entry in entries))
    for entries in ranked:
        first = min(entries, key=lambda entry: order.index(entry["rule"].split("_", 1)[-1]) if "_" in entry["rule"] else -1)
        ratios = [entry["ratio"] for entry in entries if entry.get("ratio") is not None]
        worst = f"worst {max(ratios):.1f}" if ratios else "no ratio"
        for point in first["places"]:
            where = f"{first['rule']} and {len(entries) - 1} above, {worst}, at ({point.x:.2f}, {point.y:.2f})"
            instance = holder(point, components, grid)
            if instance is None:
                print(f"{where}: no component there")
                continue
            master, box = components[instance]
            if not master.startswith("sg13g2_"):
                print(f"{where} inside {instance} ({master}) at ({point.x - box[0]:.2f}, {point.y - box[1]:.2f}) in its own coordinates")
                continue
            driven = [f"{pin} {describe_net(pins_of[instance][pin], nets, components)}"
                      for pin in sorted(inputs.get(master, ())) if pin in pins_of[instance]]
            print(f"{where} in {instance} ({master}): " + ("; ".join(driven) if driven else "no input net"))
    print(f"{len(shapes)} gate shapes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
