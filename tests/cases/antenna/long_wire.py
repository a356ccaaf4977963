"""A transistor gate on a 200 um Metal1 wire without a diode, which the antenna deck must flag."""

import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_case")


def draw(layer, left, bottom, right, top_edge):
    box = db.DBox(left, bottom, right, top_edge)
    top.shapes(layout.layer(layer, 0)).insert(box)


# gate: poly across active, contact on the poly outside it
draw(1, 0.0, 0.0, 1.0, 0.5)
draw(5, 0.4, -0.3, 0.53, 1.4)
draw(6, 0.375, 1.0, 0.535, 1.16)

# the antenna: a Metal1 pad on the contact and a long wire
draw(8, 0.3, 0.9, 0.6, 1.26)
draw(8, 0.3, 1.0, 200.3, 1.2)

layout.write(sys.argv[1])
