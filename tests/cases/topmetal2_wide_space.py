"""Cases of the TopMetal2 space check (scripts/topmetal2_space.py), one top cell each, in one GDS file.

Cells whose name starts with fail_ break the kit's TM2.bR and must fail the check; those starting with
pass_ keep to it, each just outside one of the rule's conditions, and must pass.
"""
import sys

import klayout.db as db

TOPMETAL2 = (134, 0)

# (name, lines as (x0, y0, x1, y1) in um)
CASES = (
    # the chips' core ring of release 1.5: two 10 um rails 3 um apart
    ("fail_rails_3um", ((0, 0, 100, 10), (0, 13, 100, 23))),
    # a narrow line beside a wide one, 4.9 um apart over 60 um
    ("fail_narrow_beside_wide", ((0, 0, 100, 10), (20, 14.9, 80, 16.9))),
    # two wide lines of one polygon, a U with arms 3 um apart
    ("fail_u_arms", ((0, 0, 10, 100), (13, 0, 23, 100), (0, 0, 23, 8))),
    # the same rails 5 um apart
    ("pass_rails_5um", ((0, 0, 100, 10), (0, 15, 100, 25))),
    # the rails 3 um apart over a run of 50 um
    ("pass_run_50um", ((0, 0, 50, 10), (0, 13, 50, 23))),
    # two 5 um lines 3 um apart over 100 um
    ("pass_lines_5um", ((0, 0, 100, 5), (0, 8, 100, 13))),
)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: topmetal2_wide_space.py OUT.gds")
    layout = db.Layout()
    layout.dbu = 0.001
    layer = layout.layer(*TOPMETAL2)
    for name, lines in CASES:
        cell = layout.create_cell(name)
        for line in lines:
            cell.shapes(layer).insert(db.DBox(*line))
    layout.write(sys.argv[1])
    print("\n".join(name for name, _ in CASES))


if __name__ == "__main__":
    main()
