# =============================================================================
# gds.py : routed DEF streamed to GDS with cell layouts
# =============================================================================
# klayout -zz -r flow/common/gds.py -rd def=DEF -rd output=GDS -rd tech=LYT
#     -rd lefs="LEF ..." -rd gds="GDS ..." -rd allow_empty=REGEX
import re
import sys

import pya

# -----------------------------------------------------------------------------
# Cell layouts
# -----------------------------------------------------------------------------
# Every cell stays an instance of the layout that its GDS file holds
libraries = []
drawn = set()
for path in gds.split():
    library = pya.Layout()
    library.read(path)
    libraries.append(library)
    drawn.update(cell.name for cell in library.each_cell())

# -----------------------------------------------------------------------------
# DEF with the platform's layer map
# -----------------------------------------------------------------------------
# The LEF files are named by their full paths, because the technology file
# names them relative to the DEF's folder and vias would go missing. The
# option def arrives as a global of that name, a Python keyword.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_layouts = libraries
options.lefdef_config.macro_resolution_mode = 0

layout = pya.Layout()
layout.read(globals()["def"], options)
top = layout.top_cell()

# -----------------------------------------------------------------------------
# Cells without a layout
# -----------------------------------------------------------------------------
# The kit's memories have no GDS, so they stay as empty cells in their
# places. Any other macro of the LEF files without a layout is an error.
macros = set()
for path in lefs.split():
    with open(path) as lef:
        macros.update(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.MULTILINE))

empty = re.compile(allow_empty) if allow_empty else None
missing = []
emptied = []
for cell in layout.each_cell():
    if cell.name not in macros or cell.name in drawn:
        continue
    if empty and empty.search(cell.name):
        cell.clear_shapes()
        emptied.append(cell.name)
    else:
        missing.append(cell.name)

if missing:
    print(f"gds: cells without layout: {' '.join(sorted(missing))}")
    sys.exit(1)

# Without time stamps, so that a layout built again from the same DEF gives
# the same bytes
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(output, save_options)
instances = top.child_instances()
print(f"gds: {output}, top cell {top.name}, {instances} instances, "
      f"empty cells: {' '.join(sorted(emptied)) or 'none'}")
