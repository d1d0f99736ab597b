# Pictures of the filled tof3_top from its GDS: the whole die and a crop at the corner of tile 2,
# lane 0's table and the empty column, where tile fill, top fill and Activ fill meet.
#
# Run as: klayout -b -zz -r flow/top/fill_picture.py -rd gds=GDS -rd whole=PNG -rd crop=PNG
#         -rd box="x1 y1 x2 y2" (um) [-rd width=PIXELS]
import klayout.db as db
import klayout.lay as lay

# layer, datatype, colour, solid; Metal2 and Activ fill solid, TopMetal1 fill and straps as
# outlines over them
SHOWN = [
    (10, 0, 0xc03030, True), (10, 22, 0xf0a0a0, True), (1, 22, 0x2e8b2e, True),
    (126, 0, 0x202020, False), (126, 22, 0x606060, False),
]

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds, True)
view.max_hier()
for layer, datatype, colour, solid in SHOWN:
    properties = lay.LayerPropertiesNode()
    properties.source = "%d/%d@%d" % (layer, datatype, index + 1)
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0 if solid else 1
    properties.width = 1 if solid else 2
    view.insert_layer(view.end_layers(), properties)
size = int(width) if "width" in globals() else 1600

view.zoom_fit()
view.save_image(whole, size, int(size * 0.77))
x1, y1, x2, y2 = [float(value) for value in box.split()]
view.zoom_box(db.DBox(x1, y1, x2, y2))
view.save_image(crop, size, int(size * (y2 - y1) / (x2 - x1)))
print("wrote %s and %s" % (whole, crop))
