import os
import sys

import klayout.db as db

cases = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
folder = sys.argv[1] if len(sys.argv) > 1 else cases
top_metal2 = db.LayerInfo(134, 0)


def write(name, lines):
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell(name)
    layer = layout.layer(top_metal2)
    for left, bottom, right, upper in lines:
        cell.shapes(layer).insert(db.DBox(left, bottom, right, upper))
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    path = os.path.normpath(os.path.join(folder, name + ".gds"))
    layout.write(path, options)
    print(path)


# WIDE LINE WITH A NEIGHBOUR AT 3 UM
write("tm2_spacing_bad", [
    (0, 0, 100, 6),
    (0, 9, 100, 11),
])

# WIDE LINE WITH A NEIGHBOUR AT 6 UM, NARROW PAIR AT 2 UM
write("tm2_spacing_good", [
    (0, 0, 100, 6),
    (0, 12, 100, 14),
    (0, 40, 100, 42),
    (0, 44, 100, 46),
])
