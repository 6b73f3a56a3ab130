#!/usr/bin/env python3
"""Writes three small layouts on which scripts/strict_antenna.py must give a
known verdict, to see that the check fails where it must (make
check-strict-antenna-cases).

Each is one gate (GatPoly over Activ, 0.5 x 0.5 um = 0.25 um2) with a
contact and a Metal1 pad, joined by Via1 to a Metal2 plate of 10 x 10 um,
a ratio of 400 on Metal2 against the limit of 200:

  bare.gds       no diode: fails (Ant.b_Metal2)
  diode_m1.gds   an n+ diffusion of 1 x 1 um joined to the gate's Metal1
                 pad: passes, since the diode joins below the plate
  diode_m3.gds   the same diffusion, joined to the gate only through a
                 Metal3 bridge: fails on Metal2, where the kit's own deck
                 counts the diode and passes

Usage: antenna_cases.py OUTDIR
"""

import os
import sys

import klayout.db as db

LAYERS = {
    "Activ": (1, 0), "GatPoly": (5, 0), "Cont": (6, 0), "Metal1": (8, 0),
    "Via1": (19, 0), "Metal2": (10, 0), "Via2": (29, 0), "Metal3": (30, 0),
}


def box(cell, layout, layer, x1, y1, x2, y2):
    index = layout.layer(*LAYERS[layer])
    cell.shapes(index).insert(db.DBox(x1, y1, x2, y2))


def write_case(path, diode):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("TOP")
    # gate: GatPoly across Activ, with a poly landing for the contact
    box(top, layout, "Activ", 0.0, 0.0, 2.0, 0.5)
    box(top, layout, "GatPoly", 0.75, -0.5, 1.25, 1.5)
    box(top, layout, "GatPoly", 0.6, 1.0, 1.4, 1.8)
    box(top, layout, "Cont", 0.9, 1.3, 1.1, 1.5)
    box(top, layout, "Metal1", 0.7, 1.1, 1.3, 1.7)
    box(top, layout, "Via1", 0.9, 1.3, 1.1, 1.5)
    # Metal2 plate of 100 um2
    box(top, layout, "Metal2", 0.0, 1.2, 10.0, 11.2)
    if diode:
        # n+ diffusion of 1 um2 (Activ without GatPoly or pSD), contacted
        box(top, layout, "Activ", 20.0, 0.0, 21.0, 1.0)
        box(top, layout, "Cont", 20.4, 0.4, 20.6, 0.6)
        if diode == "m1":
            box(top, layout, "Metal1", 0.7, 1.1, 20.8, 1.7)
            box(top, layout, "Metal1", 20.2, 0.2, 20.8, 1.7)
        else:
            # the diode's own Metal1 and Metal2, and a Metal3 bridge to the
            # plate: joined only once Metal3 is made
            box(top, layout, "Metal1", 20.2, 0.2, 20.8, 0.8)
            box(top, layout, "Via1", 20.4, 0.4, 20.6, 0.6)
            box(top, layout, "Metal2", 20.2, 0.2, 20.8, 0.8)
            box(top, layout, "Via2", 20.4, 0.4, 20.6, 0.6)
            box(top, layout, "Metal3", 9.0, 0.2, 20.8, 0.8)
            box(top, layout, "Via2", 9.4, 1.4, 9.6, 1.6)
            box(top, layout, "Metal3", 9.0, 0.2, 9.8, 1.8)
    layout.write(path)


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    out_dir = sys.argv[1]
    os.makedirs(out_dir, exist_ok=True)
    write_case(os.path.join(out_dir, "bare.gds"), None)
    write_case(os.path.join(out_dir, "diode_m1.gds"), "m1")
    write_case(os.path.join(out_dir, "diode_m3.gds"), "m3")


if __name__ == "__main__":
    main()
