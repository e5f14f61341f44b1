"""Clip a region out of a GDS for the flow's DRC deck, and count the markers of a deck report by rule.

usage: drc_clip.py clip IN.gds OUT.gds X0 Y0 X1 Y1   (um)
       drc_clip.py count REPORT.lyrdb
"""
import sys

import klayout.db as db
import klayout.rdb as rdb


def clip(source, target, box):
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cell()
    region = db.DBox(*box).to_itype(layout.dbu)
    clipped = layout.cell(layout.clip(top.cell_index(), region))
    clipped.name = top.name + "_clip"
    options = db.SaveLayoutOptions()
    options.add_cell(clipped.cell_index())
    layout.write(target, options)
    print(f"drc_clip: {target} holds {box} um of {source}")


def count(report):
    database = rdb.ReportDatabase("")
    database.load(report)
    counts = {}
    for category in database.each_category():
        if category.num_items() > 0:
            counts[category.name()] = category.num_items()
    for name in sorted(counts):
        print(f"{name}\t{counts[name]}")
    print(f"drc_clip: {sum(counts.values())} markers in {len(counts)} rules")


if sys.argv[1] == "clip" and len(sys.argv) == 8:
    clip(sys.argv[2], sys.argv[3], [float(value) for value in sys.argv[4:8]])
elif sys.argv[1] == "count" and len(sys.argv) == 3:
    count(sys.argv[2])
else:
    print(__doc__)
    sys.exit(2)
