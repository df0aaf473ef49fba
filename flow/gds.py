# klayout -zz -r flow/gds.py -rd def_file=DEF -rd gds_file=GDS -rd top_name=TOP, with
# KLAYOUT_TECH, TECH_LEF, CELL_LEFS and CELL_GDS in the environment.
import os
import sys

import pya

# LAYER MAP AND LEFS
# The platform's technology file gives the layer map. Its LEF paths count from the DEF's
# folder, so they are replaced by the absolute ones, or the GDS would lose its vias.
technology = pya.Technology()
technology.load(os.environ["KLAYOUT_TECH"])
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"no cell {top_name} in {def_file}")

# CELL LAYOUTS
# Abstracts from the LEFs give way to the kit's cell layouts, read into the same layout.
# Vias that the DEF uses stay as they are.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for gds in os.environ["CELL_GDS"].split():
    layout.read(gds)

# COPY OF THE TOP
# Only cells under the top go into the GDS, each cell kept as an instance.
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top_name).copy_tree(top)

# The SRAMs have no layout in the kit and stay empty, as black boxes.
errors = 0
for cell in result.each_cell():
    if cell.is_empty() and not cell.name.startswith("fakeram"):
        print(f"cell {cell.name} has no layout")
        errors += 1
    if cell.name != top_name and cell.parent_cells() == 0:
        print(f"cell {cell.name} is not placed under {top_name}")
        errors += 1
if errors:
    sys.exit(f"{errors} faults, no GDS written")

result.write(gds_file)
print(f"wrote {gds_file}: {sum(1 for _ in result.each_cell())} cells")
