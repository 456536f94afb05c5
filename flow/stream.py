# GDS of a level: its DEF with the layouts of its cells and macros
# Run by KLayout with -rd tech_file, in_def, design_name, in_files, out_file
# and allow_empty.
import re

import pya

tech = pya.Technology()
tech.load(tech_file)
options = tech.load_layout_options

layout = pya.Layout()
layout.read(in_def, options)
top = layout.cell(design_name)

# Via cells carry the level's name
# The DEF reader names each via's cell after the via, and the grid generator
# gives vias of the same size at two levels the same name though their metal
# differs. Merged by name, a partition's via would add its metal to the top's
# via, and a strap would bend there. The names also keep the vias apart when
# the GDS is merged into the chip.
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.name.startswith("VIA_"):
        cell.name = f"{design_name}_{cell.name}"
    else:
        cell.clear()

for path in in_files.split():
    layout.read(path)

# Cells without a layout and cells that nothing places
empty_allowed = re.compile(allow_empty) if allow_empty else None
errors = []
used = set(top.called_cells())
used.add(top.cell_index())
for cell in layout.each_cell():
    if cell.cell_index() not in used:
        continue
    if cell.is_empty() and not (empty_allowed and empty_allowed.match(cell.name)):
        errors.append(f"cell {cell.name} has no layout")
if errors:
    raise RuntimeError("; ".join(errors))

unused = [cell.cell_index() for cell in layout.each_cell() if cell.cell_index() not in used]
layout.delete_cells(unused)
layout.write(out_file)
print(f"{out_file}: {len(used)} cells, {len(unused)} unused cells of the GDS files left out")
