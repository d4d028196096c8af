import os
import sys

import pya

technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
lefdef = options.lefdef_config

# The platform's layer map stays. The reader looks for relative LEF paths from
# the DEF's folder, so every path is made absolute.
lefdef.lef_files = [os.path.abspath(path) for path in lef_files.split()]
lefdef.read_lef_with_def = False

# Every cell and block keeps its own layout from its GDS, as an instance.
lefdef.macro_resolution_mode = 2
lefdef.macro_layout_files = [os.path.abspath(path) for path in cell_gds.split()]

layout = pya.Layout()
layout.read(def_file, options)

top = layout.top_cell()
missing = [cell.name for cell in layout.each_cell() if cell.cell_index() != top.cell_index() and cell.is_empty()]
if missing:
    print("cells without a layout: " + " ".join(sorted(missing)[:20]))
    sys.exit(1)

# No time stamps, so that the same database always streams to the same bytes and a sign-off
# run of this GDS stays valid after a rebuild.
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(gds_file, save_options)
print("wrote %s, top cell %s, %d cells" % (gds_file, top.name, layout.cells()))
