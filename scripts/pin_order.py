#!/usr/bin/env python3
import argparse
import re
import sys

# signal pins of a block by edge, or with --pads the pads of a chip by side

parser = argparse.ArgumentParser()
parser.add_argument("--pads", metavar="SDC", help="list the chip's pads, with the clock each is timed against in SDC")
parser.add_argument("def_path", metavar="DEF")
parser.add_argument("csv_path", metavar="CSV")
args = parser.parse_args()
text = open(args.def_path).read()


def fail(message):
    sys.exit(f"{args.def_path}: {message}")


def section(name):
    found = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}", text, re.M | re.S)
    if not found:
        fail(f"no {name} section")
    entries = [entry.strip() for entry in found.group(2).split(" ;\n") if entry.strip()]
    if len(entries) != int(found.group(1)):
        fail(f"{name} declares {found.group(1)} entries and holds {len(entries)}")
    return entries


def unescape(name):
    return name.replace("\\", "")


units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
area = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
if not (units and area):
    fail("no UNITS or DIEAREA")
scale = float(units.group(1))
left, bottom, right, top = (int(value) for value in area.groups())


# Order along an edge runs from south to north on the west and east edges and from west to east on the others.
def nearest_edge(x, y):
    distances = {"west": x - left, "east": right - x, "south": y - bottom, "north": top - y}
    edge = min(distances, key=distances.get)
    return edge, (y if edge in ("west", "east") else x)


pins = {}
for entry in section("PINS"):
    name = re.match(r"- (\S+)", entry)
    if not name:
        fail(f"unreadable pin entry: {entry[:60]}")
    direction = re.search(r"\+ DIRECTION (\w+)", entry)
    use = re.search(r"\+ USE (\w+)", entry)
    layer = re.search(r"\+ LAYER (\S+)", entry)
    place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
    pins[unescape(name.group(1))] = {
        "special": "+ SPECIAL" in entry,
        "direction": direction.group(1).lower() if direction else None,
        "use": use.group(1).lower() if use else "signal",
        "layer": layer.group(1) if layer else None,
        "place": (int(place.group(1)), int(place.group(2))) if place else None,
    }


def block_pins():
    rows = []
    for name, pin in pins.items():
        if pin["special"]:
            continue
        if not (pin["direction"] and pin["layer"] and pin["place"]):
            fail(f"pin {name} has no direction, layer or place")
        x, y = pin["place"]
        edge, along = nearest_edge(x, y)
        rows.append((edge, along, name, pin["direction"].upper(), pin["layer"], x / scale, y / scale))
    if not rows:
        fail("no signal pins")
    with open(args.csv_path, "w") as out:
        out.write("edge,order,pin,direction,layer,x_um,y_um\n")
        for edge in ("west", "north", "east", "south"):
            for index, row in enumerate(sorted(row for row in rows if row[0] == edge)):
                out.write(f"{edge},{index},{row[2]},{row[3]},{row[4]},{row[5]:.3f},{row[6]:.3f}\n")
    print(f"{args.csv_path}: {len(rows)} signal pins")


# Clocks of each port from the set_input_delay and set_output_delay lines of an SDC as the timer
# writes it, one port per line. Ports that clocks are defined on are listed apart.
def port_clocks(sdc_path):
    clocks, sources = {}, set()
    delay = re.compile(r"^set_(?:input|output)_delay .*-clock \[get_clocks \{([^}]+)\}\].*\[get_ports \{([^}]+)\}\]$")
    source = re.compile(r"^create(?:_generated)?_clock .*\[get_ports \{([^}]+)\}\]$")
    for line in open(sdc_path):
        line = line.strip()
        if found := delay.match(line):
            for port in found.group(2).split():
                clocks.setdefault(port, set()).add(found.group(1))
        elif found := source.match(line):
            sources.update(found.group(1).split())
    if not clocks:
        sys.exit(f"{sdc_path}: no set_input_delay or set_output_delay with -clock")
    return clocks, sources


def chip_pads(sdc_path):
    clocks, sources = port_clocks(sdc_path)
    cells, places = {}, {}
    for entry in section("COMPONENTS"):
        found = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", entry, re.S)
        if found:
            name = unescape(found.group(1))
            cells[name] = found.group(2)
            places[name] = (int(found.group(3)), int(found.group(4)))

    # the port on each pad, through its net or the special net of its bond pad
    signal_of = {}
    for name in ("NETS", "SPECIALNETS"):
        for entry in section(name):
            members = re.findall(r"\( (\S+) (\S+) \)", entry)
            ports = [unescape(pin) for instance, pin in members if instance == "PIN"]
            if len(ports) != 1:
                continue
            for instance, pin in members:
                instance = unescape(instance)
                if pin.lower() == "pad" and instance != "PIN":
                    signal_of[re.sub(r"^IO_BOND_", "", instance)] = ports[0]

    rows = []
    for name, cell in cells.items():
        if not cell.startswith("sg13g2_IOPad"):
            continue
        signal = signal_of.get(name)
        if signal is None or signal not in pins:
            fail(f"pad {name} ({cell}) reaches no top port")
        pin = pins[signal]
        # side from the centre of the 70 um bond pad, which lies next to the die edge
        bond = places.get("IO_BOND_" + name)
        if bond:
            half = 35.0 * scale
            side, along = nearest_edge(bond[0] + half, bond[1] + half)
        else:
            side, along = nearest_edge(*places[name])
        if pin["use"] in ("power", "ground"):
            direction, clock = pin["use"], "-"
        else:
            direction = pin["direction"]
            clock = "-" if signal in sources else " ".join(sorted(clocks.get(signal, {"-"})))
        rows.append((side, along, name, cell, signal, direction, clock))
    if not rows:
        fail("no pads")

    with open(args.csv_path, "w") as out:
        out.write("pad,cell,side,order,position_um,signal,direction,clock\n")
        for side in ("west", "north", "east", "south"):
            for index, row in enumerate(sorted(row for row in rows if row[0] == side)):
                out.write(f"{row[2]},{row[3]},{side},{index},{row[1] / scale:.3f},{row[4]},{row[5]},{row[6]}\n")
    signals = sum(1 for row in rows if row[5] not in ("power", "ground"))
    print(f"{args.csv_path}: {len(rows)} pads, {signals} signal and {len(rows) - signals} supply")


if args.pads:
    chip_pads(args.pads)
else:
    block_pins()
