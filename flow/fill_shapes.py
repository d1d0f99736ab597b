# Metal fill shapes of a routed level, computed on the merged layout; the fill stage adds them to
# the database (flow/metal_fill_lib.tcl).
#
# Run as: klayout -b -zz -r flow/fill_shapes.py -rd source=DEF -rd tech=LYT -rd map=MAP
#         -rd lefs="TECH.lef CELLS.lef ..." -rd cells="CELLS.gds ..." -rd rules=RULES.json
#         -rd keepout=KEEPOUT.txt -rd output=FILL.txt [-rd only=LAYER]
#
# For each layer of the rules file:
# - the room for fill is the layout's outline less its margin, less every drawn shape of the
#   layer (the cells' own layouts included) grown by the distance to drawn metal, less the stage's
#   keep-out boxes (one "LAYER x1 y1 x2 y2" a line, database units);
# - a grid of square cells, the fill distance apart, cuts the room into pieces no larger than a
#   cell, which keeps the filler's largest width and the distance between pieces;
# - each piece loses every part narrower than the least filler width (an opening by a square of
#   that size), and a piece that still fails the width or the filler spacing is left out;
# - each piece is written as the rectangles that make it up ("LAYER x1 y1 x2 y2" a line). They
#   abut within a piece, so the layout holds the piece whole.
import json
import os
import klayout.db as db

technology = db.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in lefs.split()]
config.map_file = os.path.abspath(map)
config.macro_layout_files = [os.path.abspath(path) for path in cells.split() if path]
config.macro_resolution_mode = 0
config.read_lef_with_def = False
options.lefdef_config = config

layout = db.Layout()
layout.read(os.path.abspath(source), options)
top = layout.top_cell()
dbu = layout.dbu
with open(rules) as channel:
    settings = json.load(channel)

keepouts = {}
with open(keepout) as channel:
    for number, line in enumerate(channel, 1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 5:
            raise RuntimeError("%s:%d: expected LAYER x1 y1 x2 y2" % (keepout, number))
        keepouts.setdefault(fields[0], db.Region()).insert(db.Box(*[int(value) for value in fields[1:]]))
unknown = set(keepouts) - set(settings["layers"])
chosen = settings["layers"]
if "only" in globals():
    if only not in chosen:
        raise RuntimeError("no rules for %s" % only)
    chosen = {only: chosen[only]}
if unknown:
    raise RuntimeError("keep-out boxes on layers that the rules do not fill: %s" % " ".join(sorted(unknown)))


# the kit's drawing grid, 5 nm, in database units
GRID = 5


def to_dbu(value):
    return int(round(value / dbu))


outline = top.bbox()
lines = []
for name, rule in chosen.items():
    drawn = db.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer == rule["gds_layer"] and info.datatype != rule["fill_datatype"]:
            drawn.insert(top.begin_shapes_rec(index))
    drawn.merge()
    room = db.Region(outline.enlarged(-to_dbu(rule["space_to_outline"]), -to_dbu(rule["space_to_outline"])))
    room -= drawn.sized(to_dbu(rule["space_to_drawn"]))
    if name in keepouts:
        room -= keepouts[name].merged()

    cell = to_dbu(rule["cell"])
    space = to_dbu(rule["space_to_fill"])
    pitch = cell + space
    grid = db.Region()
    x = outline.left
    while x < outline.right:
        y = outline.bottom
        while y < outline.top:
            grid.insert(db.Box(x, y, x + cell, y + cell))
            y += pitch
        x += pitch
    least = to_dbu(rule["min_width"])
    half = least // 2
    pieces = (room & grid).sized(-half).sized(half)
    pieces.merge()
    # where a piece breaks the filler width or spacing within itself, that part is cut away and
    # the rest opened again; a piece that still breaks either is left out
    bad = pieces.width_check(least).polygons() + pieces.space_check(space).polygons()
    if not bad.is_empty():
        # the markers' corners need not lie on the drawing grid, so each cut is widened to it
        cut = db.Region()
        for polygon in bad.each():
            box = polygon.bbox()
            cut.insert(db.Box(GRID * (box.left // GRID), GRID * (box.bottom // GRID),
                              -GRID * (-box.right // GRID), -GRID * (-box.top // GRID)))
        pieces = (pieces - cut.sized(half)).sized(-half).sized(half)
        pieces.merge()
        bad = pieces.width_check(least).polygons() + pieces.space_check(space).polygons()
    left_out = pieces.interacting(bad) if not bad.is_empty() else db.Region()
    pieces -= left_out
    off_grid = pieces.grid_check(GRID, GRID)
    if not off_grid.is_empty():
        raise RuntimeError("%s: %d fill corners off the %d nm grid, the first at %s"
                           % (name, off_grid.count(), GRID, off_grid[0].first.p1))
    rectangles = 0
    for polygon in pieces.each():
        for trapezoid in polygon.decompose_trapezoids(1):
            box = trapezoid.bbox()
            if trapezoid.num_points() != 4 or db.Polygon(box) != trapezoid:
                raise RuntimeError("%s: a piece at %s is not made of rectangles" % (name, box))
            lines.append("%s %d %d %d %d" % (name, box.left, box.bottom, box.right, box.top))
            rectangles += 1
    area = pieces.area() * dbu * dbu
    print("fill %s: %d pieces of %.0f um2 in %d rectangles, %d pieces left out (width or spacing)"
          % (name, pieces.count(), area, rectangles, left_out.count()))

with open(output, "w") as channel:
    channel.write("\n".join(lines) + ("\n" if lines else ""))
print("wrote %s: %d fill rectangles" % (output, len(lines)))
