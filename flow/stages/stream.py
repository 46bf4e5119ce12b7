import os
import re
import sys
import pya

# The platform's technology gives the layer map. Its LEF paths would count
# from the DEF's folder, so the LEFs are given here by absolute path.
technology = pya.Technology()
technology.load(os.environ["STREAM_LYT"])
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in os.environ["STREAM_LEFS"].split()]
options.lefdef_config.read_lef_with_def = False

design = os.environ["STREAM_DESIGN"]
layout = pya.Layout()
layout.read(os.environ["STREAM_DEF"], options)
top_index = layout.cell(design).cell_index()

# CELLS
# The DEF brings every cell as an empty LEF shell. Shells are cleared and
# the cells' own layouts merged in by name.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in os.environ["STREAM_GDS"].split():
    layout.read(path)

result = pya.Layout()
result.dbu = layout.dbu
top = result.create_cell(design)
top.copy_tree(layout.cell(design))

# CHECKS
allowed = re.compile(os.environ.get("STREAM_ALLOW_EMPTY", "^$"))
errors = 0
for cell in result.each_cell():
    if cell.is_empty():
        if allowed.match(cell.name):
            print(f"empty cell {cell.name} allowed")
        else:
            print(f"ERROR: cell {cell.name} has no layout")
            errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"ERROR: orphan cell {cell.name}")
        errors += 1

result.write(os.environ["STREAM_GDS_OUT"])
print(f"wrote {os.environ['STREAM_GDS_OUT']} with {errors} errors")
sys.exit(1 if errors else 0)
