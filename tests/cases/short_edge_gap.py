#!/usr/bin/env python3
"""Copy of a GDS with an M3 pad 21 nm beside an M3 wire, in an empty corner of the die."""

import sys

import klayout.db as db

source, top_name, target = sys.argv[1:4]
layout = db.Layout()
layout.read(source)
top = layout.cell(top_name)
m3 = layout.find_layer(30, 0)
nm = lambda value: int(round(value / 1000.0 / layout.dbu))

# A 1 um square at the die's south-west corner, inside the margin
corner = db.Box(nm(100), nm(100), nm(1100), nm(1100))
if not db.Region(top.begin_shapes_rec_touching(m3, corner)).is_empty():
    sys.exit("M3 already lies at the die's south-west corner")

# A vertical wire 18 nm wide and a pad 90 by 34 nm whose short side faces it
top.shapes(m3).insert(db.Box(nm(200), nm(200), nm(218), nm(1000)))
top.shapes(m3).insert(db.Box(nm(239), nm(500), nm(329), nm(534)))
layout.write(target)
