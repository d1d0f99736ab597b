# GDS of the routed tof3_top: the DEF's wires and pins merged with the layouts of the kit's cells,
# the SRAMs and the tile
import os
import sys
import klayout.db as db


# KLayout ends with status 0 on SystemExit, so a failure leaves the process directly.
def fail(message):
    print("gds: " + message, flush=True)
    os._exit(1)


technology = db.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config

# Paths are made absolute, since the technology's own LEF paths would count from the DEF's folder.
config.lef_files = [os.path.abspath(path) for path in lefs.split()]
config.map_file = os.path.abspath(map)
config.macro_layout_files = [os.path.abspath(path) for path in cells.split()]
config.macro_resolution_mode = 0
config.read_lef_with_def = False
options.lefdef_config = config

layout = db.Layout()
layout.read(os.path.abspath(source), options)

tops = [cell.name for cell in layout.top_cells()]
if tops != [top]:
    fail("top cells %s, expected %s" % (tops, top))

# Every cell that the top places must have a layout. The SRAMs hold some empty cells of their own.
placed = {layout.cell(index).name for index in layout.top_cell().each_child_cell()}
empty = sorted(name for name in placed
               if layout.cell(name).is_empty() and not name.startswith("VIA"))
if empty:
    fail("cells without a layout: " + " ".join(empty[:20]))

# No build date in the headers, so that the same layout gives the same file.
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(gds, save_options)
print("wrote %s: %d cells, %d placed by the top, top %s" % (gds, layout.cells(), len(placed), top))
sys.stdout.flush()
