#!/usr/bin/env python3
"""Write the two small layouts that test the strict antenna check (scripts/antenna_strict.py).

Each gate is 0.13 x 0.5 um of GatPoly over Activ, with its poly led off the Activ to a contact
and a Metal1 plate; a diode is 1 x 1 um of n-type Activ with a contact. Run with a Python that
has the klayout module ($PYTHON_EXE). The layouts are written at test time and not kept.

good: a gate with a 1 x 1 um plate (ratio 15), and a gate with a 20 x 20 um plate that a diode
      joins on Metal1 (its Metal1 counts for nothing).
bad:  a gate with a 20 x 20 um plate and no diode (ratio 6,154 on Metal1, limit 200), and a gate
      with the same plate whose diode joins it only through Metal2, which the kit's own deck
      judges by the limit with a diode (20,000) and the strict copy by the one without.
"""

import argparse
from pathlib import Path

import klayout.db as db

ACTIV, GATPOLY, CONT, METAL1, VIA1, METAL2 = (1, 0), (5, 0), (6, 0), (8, 0), (19, 0), (10, 0)


def box(cell, layout, layer, x0, y0, x1, y1):
    cell.shapes(layout.layer(*layer)).insert(db.DBox(x0, y0, x1, y1))


def gate(cell, layout, x, y, plate):
    """A gate at (x, y) whose poly ends in a contact under a square Metal1 plate of side plate."""
    box(cell, layout, ACTIV, x, y, x + 1.0, y + 0.5)
    box(cell, layout, GATPOLY, x + 0.435, y - 0.3, x + 0.565, y + 1.6)
    box(cell, layout, GATPOLY, x + 0.3, y + 1.2, x + 0.7, y + 1.6)
    box(cell, layout, CONT, x + 0.42, y + 1.32, x + 0.58, y + 1.48)
    box(cell, layout, METAL1, x + 0.5 - plate / 2, y + 1.4, x + 0.5 + plate / 2, y + 1.4 + plate)


def diode(cell, layout, x, y):
    """A diode at (x, y) with a contact and a small Metal1 landing."""
    box(cell, layout, ACTIV, x, y, x + 1.0, y + 1.0)
    box(cell, layout, CONT, x + 0.42, y + 0.42, x + 0.58, y + 0.58)
    box(cell, layout, METAL1, x + 0.3, y + 0.3, x + 0.7, y + 0.7)


def via(cell, layout, x, y):
    box(cell, layout, VIA1, x - 0.095, y - 0.095, x + 0.095, y + 0.095)


def write(path, build):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_case")
    build(top, layout)
    layout.write(str(path))


def good(top, layout):
    gate(top, layout, 0, 0, 1.0)
    gate(top, layout, 40, 0, 20.0)
    diode(top, layout, 39.0, 25.0)
    box(top, layout, METAL1, 39.3, 21.0, 39.7, 25.7)


def bad(top, layout):
    gate(top, layout, 0, 0, 20.0)
    # The diode's own Metal1 island joins the plate only through Metal2
    gate(top, layout, 40, 0, 20.0)
    diode(top, layout, 39.0, 25.0)
    via(top, layout, 39.5, 25.5)
    via(top, layout, 40.5, 20.5)
    box(top, layout, METAL2, 39.3, 20.3, 40.7, 25.7)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("out", help="folder for good.gds and bad.gds")
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    write(out / "good.gds", good)
    write(out / "bad.gds", bad)


if __name__ == "__main__":
    main()
