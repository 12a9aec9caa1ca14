import os
import re

import klayout.db as db

design = os.environ["GDS_TOP"]
def_file = os.path.abspath(os.environ["GDS_DEF"])
output = os.path.abspath(os.environ["GDS_OUT"])
lef_files = [os.path.abspath(path) for path in os.environ["LEF_FILES"].split()]
cell_files = [os.path.abspath(path) for path in os.environ["GDS_CELL_FILES"].split()]
allow_empty = re.compile(os.environ["GDS_ALLOW_EMPTY"])

# masters by their LEF, and those that have a layout
masters = set()
for path in lef_files:
    with open(path) as lef:
        masters.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.M))
drawn = set()
for path in cell_files:
    library = db.Layout()
    library.read(path)
    drawn.update(cell.name for cell in library.each_cell())

# the kit's layer map, with every LEF named by its full path, since the
# technology's own LEF path counts from the folder of the DEF
technology = db.Technology()
technology.load(os.environ["GDS_TECHNOLOGY"])
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

# the DEF is read from its own folder
layout = db.Layout()
os.chdir(os.path.dirname(def_file))
layout.read(os.path.basename(def_file), options)
top = layout.cell(design)

placed = {layout.cell(index).name for index in top.each_child_cell()} & masters
missing = sorted(name for name in placed - drawn if not allow_empty.match(name))
if missing:
    raise SystemExit(f"no layout for {len(missing)} masters: {' '.join(missing[:20])}")

# the LEF views of the masters give way to their layouts; a master that may
# stay empty (the SRAM) is left as a black box
for cell in layout.each_cell():
    if cell.name in placed:
        cell.clear()
for path in cell_files:
    layout.read(path)
for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# the decks read metal on the drawing datatype alone, so the port shapes are
# copied there from the pin datatype
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != 251:
        continue
    drawing = layout.layer(info.layer, 0)
    for shape in top.shapes(index).each():
        top.shapes(drawing).insert(shape)
        copied += 1

layout.write(output)
empty = sorted(name for name in placed if layout.cell(name).is_empty())
print(f"{design}: {len(placed)} masters, left empty: {' '.join(empty) or 'none'}; "
      f"{copied} port shapes copied to the drawing datatype; written to {output}")
