"""Writes a small GDS with Metal1 and Activ shapes but no die boundary, which
scripts/density_windows.py must refuse (make density-report-bad)."""

import sys

import klayout.db as kdb

layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("density_bad")
for layer, datatype in ((8, 0), (1, 0)):
    index = layout.layer(layer, datatype)
    top.shapes(index).insert(kdb.DBox(0, 0, 1000, 1000))
layout.write(sys.argv[1])
