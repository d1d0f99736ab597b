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

# Activ fill (runs/fill_plan_2_5.rst)
# The kit's density rules ask for 35% of Activ over the layout (IHP SG13G2 layout rules, section
# 5.6); the cells, SRAMs and tiles give the top about 31%. Fill goes into the top cell alone,
# where no cell lies: every placed cell's layout, grown by 1.5 um, is kept clear, which covers the
# filler rules' distances to Activ (0.42 um), GatPoly and Cont (1.1 um), NWell (1.0 um) and
# PWell:block (1.5 um) of section 5.6. The squares are 4 um on a 5 um grid (filler 1 to 5 um wide,
# 0.42 um apart), 2 um inside the die.
ACTIV_FILL = (1, 22)
ACTIV_CELL = 4.0
ACTIV_PITCH = 5.0
ACTIV_CLEAR = 1.5
ACTIV_EDGE = 2.0
ACTIV_MIN = 1.0

top_cell = layout.top_cell()
dbu = layout.dbu


def to_dbu(value):
    return int(round(value / dbu))


die = top_cell.bbox()
# The DEF's fill and vias come in as cells of their own (NAME_DEF_FILL, VIA*), which hold no device.
taken = db.Region()
for instance in top_cell.each_inst():
    name = instance.cell.name
    if name.endswith("_DEF_FILL") or name.startswith("VIA"):
        continue
    taken.insert(instance.bbox())
room = db.Region(die.enlarged(-to_dbu(ACTIV_EDGE), -to_dbu(ACTIV_EDGE))) - taken.merged().sized(to_dbu(ACTIV_CLEAR))
grid = db.Region()
x = die.left
while x < die.right:
    y = die.bottom
    while y < die.top:
        grid.insert(db.Box(x, y, x + to_dbu(ACTIV_CELL), y + to_dbu(ACTIV_CELL)))
        y += to_dbu(ACTIV_PITCH)
    x += to_dbu(ACTIV_PITCH)
half = to_dbu(ACTIV_MIN / 2.0)
pieces = (room & grid).sized(-half).sized(half)
pieces.merge()
bad = pieces.width_check(to_dbu(ACTIV_MIN)).polygons() + pieces.space_check(to_dbu(0.42)).polygons()
if not bad.is_empty():
    pieces -= pieces.interacting(bad)
if pieces.is_empty():
    fail("no room for Activ fill")
top_cell.shapes(layout.layer(*ACTIV_FILL)).insert(pieces)
print("Activ fill: %d pieces, %.0f um2 in %.0f um2 of room" % (pieces.count(), pieces.area() * dbu * dbu,
                                                               room.area() * dbu * dbu))

# Keep-out markers for the chip's own fill: NoMetFiller over the die keeps the kit's metal and
# TopMetal fill out of the macro, Activ.nofill its Activ fill. The macro meets the density rules
# alone. The kit limits GatPoly.nofill to 400 x 400 um (section 5.9, GFil.i), so no GatPoly marker
# is drawn: the chip keeps its GatPoly fill outside the macro's outline (doc/integration.rst).
for marker in [(160, 0), (1, 23)]:
    top_cell.shapes(layout.layer(*marker)).insert(die)

# No build date in the headers, so that the same layout gives the same file.
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(gds, save_options)
print("wrote %s: %d cells, %d placed by the top, top %s" % (gds, layout.cells(), len(placed), top))
sys.stdout.flush()
