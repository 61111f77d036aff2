# ============================================================================
# stream_gds.py : DEF and kit cell layouts merged into one GDS
# ============================================================================

# Run as: klayout -zz -rd tech=LYT -rd layer_map=MAP -rd lefs="A B"
#         -rd def_file=DEF -rd gds_files="A B" -rd top=NAME -rd out=GDS
#         -r flow/stream_gds.py

import sys

import pya


def fail(message):
    print(f"stream_gds: FAIL: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Technology
# ----------------------------------------------------------------------------

# The LEF paths are given whole, because a .lyt resolves relative ones from
# the DEF's folder and a miss only warns, leaving the GDS without vias.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.map_file = layer_map
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = True

# ----------------------------------------------------------------------------
# Routed design
# ----------------------------------------------------------------------------

layout = pya.Layout()
layout.read(def_file, options)
if not layout.has_cell(top):
    fail(f"{def_file} has no cell {top}")
top_index = layout.cell(top).cell_index()

# The LEF views are dropped, so that the kit's layouts replace them
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

for path in gds_files.split():
    layout.read(path)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(top)
merged_top.copy_tree(layout.cell(top))

# Only the design's own masters count, since the SRAM layout holds a few
# empty cells of its own.
masters = {merged.cell(index) for index in merged_top.each_child_cell()}
empty = [cell.name for cell in masters if cell.is_empty()]
if empty:
    fail(f"no layout for {len(empty)} cells, first {empty[:5]}")

orphans = [cell.name for cell in merged.each_cell()
           if cell.name != top and cell.parent_cells() == 0]
if orphans:
    fail(f"orphan cells {orphans[:5]}")

# Routing vias are placed in the top cell as via cells, and block pins as
# pin shapes and labels on Metal2 and Metal3
vias = sum(1 for instance in merged_top.each_inst() if instance.cell.name.startswith("VIA_"))
print(f"stream_gds: {vias} via placements in {top}")
if vias == 0:
    fail("the top cell has no routing vias")

totals = {"pin": 0, "label": 0}
for layer_name, layer in (("Metal2", 10), ("Metal3", 30)):
    for kind, datatype in (("pin", 2), ("label", 25)):
        index = merged.find_layer(layer, datatype)
        shapes = 0 if index is None else merged_top.shapes(index).size()
        totals[kind] += shapes
        print(f"stream_gds: {layer_name} {kind:<5} {shapes} shapes in {top}")
if totals["pin"] == 0 or totals["label"] == 0:
    fail(f"block pins missing: {totals['pin']} pin shapes, {totals['label']} labels")

merged.write(out)
print(f"stream_gds: wrote {out}")
