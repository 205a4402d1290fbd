import argparse
import os
import re
import sys
from pathlib import Path

import klayout.db as db

LAYERS = {"Metal1": (8, 0), "Via1": (19, 0), "Metal2": (10, 0), "Via2": (29, 0), "Metal3": (30, 0),
          "Via3": (49, 0), "Metal4": (50, 0)}
VIA = 0.19
PAD = 0.3
WIRE = 0.2

# At 400 um of Metal2 the inverter's input (0.2418 um2 of gate) sees a ratio of about 330, between
# the no-diode limit of 200 and the with-diode limit of 20000.
WIRE_LENGTH = 400.0
LOAD = "sg13g2_inv_1"
DRIVER = "sg13g2_buf_8"


def pin_centre(lef_text, macro, pin):
    body = re.search(rf"^MACRO {macro}\n(.*?)^END {macro}\n", lef_text, re.MULTILINE | re.DOTALL)
    if not body:
        sys.exit(f"no macro {macro} in the kit's LEF")
    port = re.search(rf"^\s*PIN {pin}\n(.*?)^\s*END {pin}\n", body.group(1), re.MULTILINE | re.DOTALL)
    rect = port and re.search(r"LAYER Metal1 ;\s*RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", port.group(1))
    if not rect:
        sys.exit(f"no Metal1 shape of {macro}/{pin} in the kit's LEF")
    left, bottom, right, top = (float(value) for value in rect.groups())
    return (left + right) / 2, (bottom + top) / 2


def square(layout, cell, layer, x, y, size):
    cell.shapes(layout.layer(*LAYERS[layer])).insert(db.DBox(x - size / 2, y - size / 2, x + size / 2, y + size / 2))


def via_stack(layout, cell, x, y, lowest, highest):
    names = list(LAYERS)
    for name in names[names.index(lowest):names.index(highest) + 1]:
        square(layout, cell, name, x, y, VIA if name.startswith("Via") else PAD)


def gate_on_wire(layout, name, lef_text, late_driver):
    top = layout.create_cell(name)
    load_x, load_y = pin_centre(lef_text, LOAD, "A")
    top.insert(db.DCellInstArray(layout.cell(LOAD).cell_index(), db.DTrans(0, 0)))

    # the load's input up to a long Metal2 wire
    via_stack(layout, top, load_x, load_y, "Metal1", "Metal2")
    end_x = load_x + WIRE_LENGTH
    top.shapes(layout.layer(*LAYERS["Metal2"])).insert(db.DBox(load_x, load_y - WIRE / 2, end_x, load_y + WIRE / 2))
    if not late_driver:
        return

    # The driver's output joins the wire only through Metal4, so no diffusion reaches the gate while
    # Metal2 and Metal3 are etched.
    driver_x, driver_y = pin_centre(lef_text, DRIVER, "X")
    origin_x = end_x + 20.0 - driver_x
    top.insert(db.DCellInstArray(layout.cell(DRIVER).cell_index(), db.DTrans(origin_x, load_y - driver_y)))
    via_stack(layout, top, end_x, load_y, "Metal2", "Metal4")
    via_stack(layout, top, end_x + 20.0, load_y, "Metal1", "Metal4")
    top.shapes(layout.layer(*LAYERS["Metal4"])).insert(db.DBox(end_x, load_y - PAD / 2, end_x + 20.0, load_y + PAD / 2))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output", type=Path)
    arguments = parser.parse_args()

    cells = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_stdcell"
    lef_text = (cells / "lef/sg13g2_stdcell.lef").read_text()
    layout = db.Layout()
    layout.read(str(cells / "gds/sg13g2_stdcell.gds"))
    library_tops = [cell.cell_index() for cell in layout.top_cells()]

    gate_on_wire(layout, "antenna_no_diode", lef_text, late_driver=False)
    gate_on_wire(layout, "antenna_late_driver", lef_text, late_driver=True)

    for index in library_tops:
        if layout.cell(index).parent_cells() == 0:
            layout.prune_cell(index, -1)

    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    layout.write(str(arguments.output))
    print(f"wrote {arguments.output}: {', '.join(sorted(cell.name for cell in layout.top_cells()))}")


if __name__ == "__main__":
    main()
