# GDS stream of the final layout

import re
import sys

import pya

# Read the DEF with the platform's layer map; the variables come from klayout -rd. The LEF files are given
# with absolute paths, because the technology file's own LEF paths count from the DEF's folder, and a DEF
# streamed from elsewhere would lose its vias with only a warning.
technology = pya.Technology()
technology.load(lyt_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
print(f"stream: read {def_file}")

# clear the LEF abstracts, keeping vias, then merge the cell layouts
top_index = layout.cell(top).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for file_name in cell_gds.split():
    layout.read(file_name)
    print(f"stream: merged {file_name}")

# copy the design's tree alone into the output
output = pya.Layout()
output.dbu = layout.dbu
output_top = output.create_cell(top)
output_top.copy_tree(layout.cell(top))

# Fail on any cell left empty, except the macros that the kit ships without a layout
errors = 0
empty_allowed = re.compile(allow_empty) if allow_empty else None
for cell in output.each_cell():
    if cell.is_empty():
        if empty_allowed and empty_allowed.match(cell.name):
            print(f"stream: {cell.name} has no layout and stays a black box")
        else:
            print(f"stream: ERROR {cell.name} has no layout")
            errors += 1
for cell in output.each_cell():
    if cell.name != top and cell.parent_cells() == 0:
        print(f"stream: ERROR orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(1)

output.write(gds_file)
print(f"stream: wrote {gds_file}")
