import collections
import os
import re
import sys
import time

import klayout.db as db

# ARGUMENTS
# Under klayout -b -r the files come as -rd in_def=DEF -rd out_gds=GDS.
started = time.time()
if "in_def" in globals() and "out_gds" in globals():
    definition, stream = in_def, out_gds  # noqa: F821
elif len(sys.argv) == 3:
    definition, stream = sys.argv[1], sys.argv[2]
else:
    sys.exit("usage: stream_gds.py DEF OUT.gds")
definition = os.path.abspath(definition)
stream = os.path.abspath(stream)
design = "ranger"
errors = []

# KIT FILES
# Every path is absolute. KLayout resolves relative LEF paths against the
# folder of the DEF and skips a LEF it cannot find without an error, so the
# vias of the tech LEF would silently vanish.
pdk = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2")
stdcell = os.path.join(pdk, "libs.ref", "sg13g2_stdcell")
sram = os.path.join(pdk, "libs.ref", "sg13g2_sram")
layer_map = os.path.join(pdk, "libs.tech", "klayout", "tech", "sg13g2.map")
tech_lef = os.path.join(stdcell, "lef", "sg13g2_tech.lef")
macros = ("RM_IHPSG13_2P_512x16_c2_bm_bist", "RM_IHPSG13_1P_512x16_c2_bm_bist", "RM_IHPSG13_1P_256x16_c2_bm_bist")

lefs = [tech_lef, os.path.join(stdcell, "lef", "sg13g2_stdcell.lef")]
lefs += [os.path.join(sram, "lef", name + ".lef") for name in macros]
libraries = [os.path.join(stdcell, "gds", "sg13g2_stdcell.gds")]
libraries += [os.path.join(sram, "gds", name + ".gds") for name in macros]

missing = [path for path in [definition, layer_map] + lefs + libraries if not os.path.isfile(path)]
if missing:
    sys.exit("ERROR: missing input " + ", ".join(missing))

# VIA LAYERS
via_layers = {}
with open(layer_map) as lines:
    for line in lines:
        fields = line.split()
        if len(fields) == 4 and re.fullmatch(r"Via[1-4]", fields[0]) and "VIA" in fields[1].split(","):
            via_layers[fields[0]] = db.LayerInfo(int(fields[2]), int(fields[3]))
if sorted(via_layers) != ["Via1", "Via2", "Via3", "Via4"]:
    sys.exit(f"ERROR: {layer_map} does not map Via1 to Via4")

# SIGNAL VIAS IN THE DEF
# A token of the NETS section that names a LEF or DEF via is a via placed on
# a signal net. KLayout keeps no net name on via instances, so the special
# and signal vias can only be told apart from the DEF text.
via_names = set()
with open(tech_lef) as lines:
    for line in lines:
        match = re.match(r"\s*VIA\s+(\S+)", line, re.IGNORECASE)
        if match:
            via_names.add(match.group(1))

signal_via_uses = collections.Counter()
signal_wiring = 0
section = None
with open(definition) as lines:
    for line in lines:
        fields = line.split()
        if not fields:
            continue
        if fields[0] in ("VIAS", "NETS"):
            section = fields[0]
        elif fields[0] == "END":
            section = None
        elif section == "VIAS" and fields[0] == "-":
            via_names.add(fields[1])
        elif section == "NETS":
            signal_wiring += sum(field in ("ROUTED", "FIXED", "COVER", "NEW") for field in fields)
            signal_via_uses.update(field for field in fields if field in via_names)

# CELL LIBRARIES
library_layouts = []
library_cells = set()
for path in libraries:
    library = db.Layout()
    library.read(path)
    library_layouts.append(library)
    library_cells.update(cell.name for cell in library.top_cells())

# DEF WITH CELL LAYOUTS
# Every LEF macro is replaced by the cell of the same name from the GDS
# libraries. A macro found in none of them is left as an empty ghost cell.
via_prefix = "VIA_"
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False
config.paths_relative_to_cwd = True
config.map_file = layer_map
config.dbu = 0.001
config.via_cellname_prefix = via_prefix
config.macro_layouts = library_layouts
config.macro_resolution_mode = 2
options.lefdef_config = config

layout = db.Layout()
layout.read(definition, options)
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit("ERROR: expected one top cell, found " + ", ".join(cell.name for cell in tops))
top = tops[0]
if top.name != design:
    print(f"top cell {top.name} renamed to {design}")
    top.name = design

# CELL CHECK
masters = {}
via_cells = {}
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_ghost_cell():
        errors.append(f"cell {cell.name} is not in the GDS libraries")
    elif cell.is_empty():
        errors.append(f"cell {cell.name} is empty")
    elif cell.name in library_cells:
        masters[cell.name] = cell
    else:
        via_cells[cell.name] = cell

placed = {layout.cell(index).name for index in top.each_child_cell()}
for name in macros:
    if name not in placed:
        print(f"note: {name} is not placed")

# VIA CHECK
# Every via shape of the DEF is counted through the instances in the top
# cell, and those of the signal nets through the uses in the NETS section.
all_vias = dict.fromkeys(via_layers, 0)
signal_vias = dict.fromkeys(via_layers, 0)
for name, info in via_layers.items():
    index = layout.find_layer(info)
    if index is None:
        continue
    shapes = top.begin_shapes_rec(index)
    shapes.unselect_all_cells()
    shapes.select_cells([cell.cell_index() for cell in via_cells.values()])
    all_vias[name] = db.Region(shapes).count()
    for via, uses in signal_via_uses.items():
        if via_prefix + via in via_cells:
            cell = via_cells[via_prefix + via]
            signal_vias[name] += uses * sum(1 for _ in cell.begin_shapes_rec(index).each())

for via, uses in sorted(signal_via_uses.items()):
    if via_prefix + via not in via_cells:
        errors.append(f"via {via} has no cell ({uses} uses on signal nets)")
for name in via_layers:
    print(f"{name} {all_vias[name]:9d} via shapes, {signal_vias[name]:9d} on signal nets")
if signal_wiring == 0:
    print("no signal routing in the DEF")
elif sum(signal_vias.values()) == 0:
    errors.append(f"signal nets have {signal_wiring} wiring statements but no via on Via1 to Via4")

# WRITE
if errors:
    for error in errors:
        print("ERROR: " + error, file=sys.stderr)
    if os.path.exists(stream):
        os.remove(stream)
    sys.exit(1)

options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(stream, options)
instances = sum(1 for _ in top.each_inst())
print(f"{stream}: top cell {design}, {len(masters)} masters, {len(via_cells)} via cells, "
      f"{instances} instances, {layout.cells()} cells, {time.time() - started:.1f} s")
