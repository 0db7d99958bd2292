import sys

import klayout.db as db

lef_files = lefs.split()
cell_gds = gds.split()
black_boxes = empty.split()

# the platform's technology gives the layer map. its LEF paths count from the DEF's folder, so
# the LEFs are named here in full to avoid a GDS without vias.
technology = db.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_path, options)
top_cell = layout.cell(top)

# cell views from the LEFs are emptied and replaced by the kit's layouts
for cell in layout.each_cell():
    if cell.cell_index() == top_cell.cell_index():
        continue
    if cell.name.startswith("VIA") or "_DEF_FILL" in cell.name:
        continue
    cell.clear()
for path in cell_gds:
    layout.read(path)

merged = db.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(top)
merged_top.copy_tree(top_cell)

missing = []
for cell in merged.each_cell():
    if cell.is_empty() and cell.name not in black_boxes:
        missing.append(cell.name)
for cell in merged.each_cell():
    if cell.name != top and cell.parent_cells() == 0:
        missing.append(cell.name + " (orphan)")
if missing:
    print("cells without layout: " + ", ".join(missing))
    sys.exit(1)

merged.write(out_path)
print(f"gds: {merged.cells()} cells, black boxes: {', '.join(black_boxes)}")
