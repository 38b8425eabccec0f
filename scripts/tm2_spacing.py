import os
import sys

import klayout.db as db

# ARGUMENTS
if len(sys.argv) not in (2, 3):
    sys.exit("usage: tm2_spacing.py GDS [TOPCELL]")
stream = sys.argv[1]
top_name = sys.argv[2] if len(sys.argv) == 3 else None

# RULE
wide = 5.0
space = 5.0
run = 50.0


def fail(message):
    print("ERROR: " + message, file=sys.stderr)
    sys.exit(2)


# TOPMETAL2 LAYERS
# Drawing and pin shapes are both metal. Fill (134/22) is left out, as in
# the kit DRC deck, because the filler has its own spacing rules.
kit_tech = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.tech", "klayout", "tech")
layer_map = os.path.join(kit_tech, "sg13g2.map")
if not os.path.isfile(layer_map):
    fail(f"layer map {layer_map} not found")
layers = set()
with open(layer_map) as lines:
    for line in lines:
        fields = line.split()
        if len(fields) == 4 and fields[0] == "TopMetal2" and not {"FILL", "LEFOBS"} & set(fields[1].split(",")):
            layers.add((int(fields[2]), int(fields[3])))
if not layers:
    fail(f"{layer_map} maps no TopMetal2 layer")
layer_names = ", ".join(f"{layer}/{datatype}" for layer, datatype in sorted(layers))

# LAYOUT
if not os.path.isfile(stream):
    fail(f"{stream} not found")
layout = db.Layout()
try:
    layout.read(stream)
except RuntimeError as error:
    fail(f"{stream} cannot be read: {error}")
if top_name:
    top = layout.cell(top_name)
    if top is None:
        fail(f"{stream} has no cell {top_name}")
else:
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{stream} has {len(tops)} top cells, name one")
    top = tops[0]

# FLAT TOPMETAL2
metal = db.Region()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if (info.layer, info.datatype) in layers:
        metal.insert(top.begin_shapes_rec(index))
metal.merge()
if metal.is_empty():
    fail(f"{top.name} has no TopMetal2 shapes on {layer_names}")

# CHECK
# Opening by half the width keeps the parts wider than 5 um. A line of
# exactly 5 um vanishes, so the rule applies only above it.
dbu = layout.dbu
half = round(wide / 2 / dbu)
wide_metal = metal.sized(-half).sized(half)

# Shielding is off because the edges of a wide line lie on its own metal
# edges and would hide a wide neighbour. The kit deck misses such pairs.
pairs = metal.separation_check(wide_metal, round(space / dbu), shielded=False,
                               min_projection=round(run / dbu) + 1)

# Two wide neighbours give the same gap twice, once from each side.
violations = {}
for pair in pairs.each():
    ends = [tuple(sorted([(edge.p1.x, edge.p1.y), (edge.p2.x, edge.p2.y)])) for edge in (pair.first, pair.second)]
    violations.setdefault(tuple(sorted(ends)), pair)

# REPORT
for pair in sorted(violations.values(), key=lambda pair: (pair.bbox().left, pair.bbox().bottom)):
    box = pair.bbox()
    length = min(pair.first.length(), pair.second.length())
    print(f"TM2.bR gap {pair.distance() * dbu:.3f} um along {length * dbu:.3f} um "
          f"at ({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) to ({box.right * dbu:.3f}, {box.top * dbu:.3f})")

print(f"{top.name}: {len(violations)} TopMetal2 wide-metal spacing violations, "
      f"{metal.count()} shapes on {layer_names}, {wide_metal.count()} wider than {wide:g} um")
sys.exit(1 if violations else 0)
