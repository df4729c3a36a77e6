#!/usr/bin/env python3
"""Writes a GDS with one gate on a long Metal2 wire, over the antenna ratio of 200, and a copy protected by a diode."""

import argparse

import klayout.db as db

ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)
PSD = (14, 0)


def box(cell, layout, layer, left, bottom, right, top):
    index = layout.layer(*layer)
    cell.shapes(index).insert(db.DBox(left, bottom, right, top))


def gate_on_wire(layout, name, wire_length, diode):
    cell = layout.create_cell(name)

    # Gate of 0.2 x 1 um, poly up to a contact
    box(cell, layout, ACTIV, 0.0, 0.0, 2.0, 1.0)
    box(cell, layout, GATPOLY, 0.9, -0.3, 1.1, 2.0)
    box(cell, layout, GATPOLY, 0.75, 1.6, 1.25, 2.1)
    box(cell, layout, CONT, 0.92, 1.77, 1.08, 1.93)
    box(cell, layout, METAL1, 0.8, 1.7, 1.2, 2.0)
    box(cell, layout, METAL1, 0.8, 1.7, 5.2, 2.0)

    # Metal2 wire of 0.2 um width
    box(cell, layout, VIA1, 4.91, 1.76, 5.09, 1.94)
    box(cell, layout, METAL2, 4.8, 1.7, 5.2 + wire_length, 1.95)

    # Diode joined at Metal1: n+ active with a contact
    if diode:
        box(cell, layout, ACTIV, 3.0, 2.6, 4.0, 3.6)
        box(cell, layout, CONT, 3.42, 3.02, 3.58, 3.18)
        box(cell, layout, METAL1, 3.3, 1.7, 3.7, 3.3)
    return cell


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--length", type=float, default=300.0)
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_case")
    bare = gate_on_wire(layout, "gate_bare", arguments.length, False)
    protected = gate_on_wire(layout, "gate_protected", arguments.length, True)
    top.insert(db.DCellInstArray(bare.cell_index(), db.DTrans(0.0, 0.0)))
    top.insert(db.DCellInstArray(protected.cell_index(), db.DTrans(0.0, 20.0)))
    layout.write(arguments.out)


if __name__ == "__main__":
    main()
