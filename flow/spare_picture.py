# ----------------------------------------------------------------------
# spare_picture.py
# Layout picture with the spare cells marked
# ----------------------------------------------------------------------

import re
import sys

import klayout.db as db
import klayout.lay as lay

gds_file, def_file, png_file, width = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4])

layout = db.Layout()
layout.read(gds_file)
top = layout.top_cell()

# Spare places from the DEF
text = open(def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
spares = re.findall(r"^\s*-\s+spare_\S+\s+\S+\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                    text, re.M)
if not spares:
    sys.exit(f"spare_picture: no spare cell in {def_file}")

# Each spare gets a marker box somewhat larger than itself, so that an
# island shows at a width of a few hundred pixels. Layer 250 is unused
# by the kit.
marker = layout.layer(250, 0)
for x, y in spares:
    x = int(x) / units
    y = int(y) / units
    top.shapes(marker).insert(db.DBox(x - 4, y - 4, x + 9, y + 9))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.clear_layers()

# Cell outlines, Metal3, Metal4 and Metal5, then the markers
for source, colour, dither in (("189/0", 0xc0c0c0, 0),
                               ("30/0", 0x6fa86f, 2),
                               ("50/0", 0x5f86c4, 2),
                               ("67/0", 0xb08fcf, 3),
                               ("250/0", 0xe00000, 0)):
    properties = lay.LayerProperties()
    properties.source = f"{source}@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)

view.max_hier()
view.zoom_fit()
box = top.dbbox()
view.save_image(png_file, width, int(width * box.height() / box.width()))
print(f"spare_picture: {len(spares)} spares marked in {png_file}")
