"""Writes a GDS in which a gate's Metal1 plate reaches its diode only through Metal2.

The kit's deck sees the diode on the whole net and passes it; the strict run must flag Metal1.
usage: python3 make_case.py OUT.gds
"""
import sys

import klayout.db as db

ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_case")


def box(layer, left, bottom, right, top_edge):
    index = layout.layer(*layer)
    top.shapes(index).insert(db.DBox(left, bottom, right, top_edge))


# transistor: 0.13 um poly across 0.5 um of active, contacted on the field
box(ACTIV, 0.0, 0.0, 1.0, 0.5)
box(GATPOLY, 0.435, -0.3, 0.565, 1.2)
box(GATPOLY, 0.33, 1.0, 0.67, 1.34)
box(CONT, 0.42, 1.09, 0.58, 1.25)

# gate net: a 20 um square Metal1 plate over the contact
box(METAL1, 0.0, 1.0, 20.0, 21.0)

# diode: contacted active 30 um away, joined to the plate only on Metal2
box(ACTIV, 30.0, 0.0, 31.0, 1.0)
box(CONT, 30.42, 0.42, 30.58, 0.58)
box(METAL1, 30.3, 0.3, 30.7, 1.6)
box(VIA1, 30.405, 1.3, 30.595, 1.49)
box(METAL2, 19.0, 1.2, 30.8, 1.6)
box(VIA1, 19.405, 1.305, 19.595, 1.495)

layout.write(sys.argv[1])
