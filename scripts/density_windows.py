# Density of each layer of a GDS, over the whole layout and in 800 x 800 um windows, for the
# integration notes. It reports and judges nothing: the kit's density deck, which sign-off runs, is
# the judge. Windows step by 400 um from the lower left corner, with a last row and column flush
# with the upper and right edges; a layout narrower than a window has none in that direction.
#
# Run as: klayout -b -zz -r scripts/density_windows.py -rd gds=LAYOUT.gds -rd output=TABLE.txt
import klayout.db as db

LAYERS = [
    ("Activ", 1), ("GatPoly", 5), ("Metal1", 8), ("Metal2", 10), ("Metal3", 30),
    ("Metal4", 50), ("Metal5", 67), ("TopMetal1", 126), ("TopMetal2", 134),
]
DRAWN, FILL = 0, 22
WINDOW, STEP = 800.0, 400.0

layout = db.Layout()
layout.read(gds)
top = layout.top_cell()
dbu = layout.dbu
store = db.DeepShapeStore()
outline = top.bbox()
area = outline.area() * dbu * dbu


def starts(low, high):
    size = WINDOW / dbu
    if high - low < size:
        return []
    values = []
    position = low
    while position + size <= high:
        values.append(int(position))
        position += STEP / dbu
    if values[-1] + size < high:
        values.append(int(high - size))
    return values


windows = [db.Box(x, y, x + int(WINDOW / dbu), y + int(WINDOW / dbu))
           for x in starts(outline.left, outline.right) for y in starts(outline.bottom, outline.top)]
lines = ["%s: %.1f x %.1f um, %d windows of %g um" % (top.name, outline.width() * dbu, outline.height() * dbu,
                                                     len(windows), WINDOW),
         "%-10s %8s %8s %8s %8s" % ("layer", "global_%", "fill_%", "min_win_%", "max_win_%")]
for name, number in LAYERS:
    shapes = db.Region()
    fill = db.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer == number and info.datatype in (DRAWN, FILL):
            part = db.Region(top.begin_shapes_rec(index), store)
            shapes += part
            if info.datatype == FILL:
                fill += part
    shapes = shapes.merged()
    total = shapes.area() * dbu * dbu
    densities = [(shapes & db.Region(window)).area() / window.area() for window in windows]
    lines.append("%-10s %8.2f %8.2f %8s %8s" % (
        name, 100 * total / area, 100 * fill.merged().area() * dbu * dbu / area,
        "%.2f" % (100 * min(densities)) if densities else "-",
        "%.2f" % (100 * max(densities)) if densities else "-"))
    print(lines[-1], flush=True)
with open(output, "w") as channel:
    channel.write("\n".join(lines) + "\n")
print("wrote " + output)
