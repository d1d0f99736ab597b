# GDS of a routed design: the DEF's wires and pins merged with the kit's cell layouts.
# Run as: klayout -b -zz -r flow/gds.py -rd source=D -rd gds=G -rd tech=LYT -rd map=MAP
#         -rd lefs="TECH.lef CELLS.lef" -rd cells="CELLS.gds" -rd top=NAME
import os
import klayout.db as db

technology = db.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config

# Paths are made absolute, since the technology's own LEF paths would count from the
# DEF's folder.
config.lef_files = [os.path.abspath(path) for path in lefs.split()]
config.map_file = os.path.abspath(map)
config.macro_layout_files = [os.path.abspath(path) for path in cells.split()]
config.macro_resolution_mode = 0
config.read_lef_with_def = False
options.lefdef_config = config

layout = db.Layout()
layout.read(os.path.abspath(source), options)

# Every cell must have a layout of its own, or its instances would be empty. A failure
# raises an error, since KLayout ends with status 0 on SystemExit.
empty = [cell.name for cell in layout.each_cell()
         if cell.is_empty() and cell.name != top and not cell.name.startswith("VIA")]
if empty:
    raise RuntimeError("cells without a layout: " + " ".join(sorted(empty)[:20]))
tops = [cell.name for cell in layout.top_cells()]
if tops != [top]:
    raise RuntimeError("top cells %s, expected %s" % (tops, top))

# No build date in the headers, so that the same layout gives the same file.
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(gds, save_options)
print("wrote %s: %d cells, top %s" % (gds, layout.cells(), top))
