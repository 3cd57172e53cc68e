# Run by klayout -zz with -rd gds=PATH -rd out=PNG -rd box=x0,y0,x1,y1 (um).
# Draws TopMetal1 (blue), TopVia2 (black) and TopMetal2 (red) of a GDS in a window, for the
# pictures of the core rings.
import sys

import klayout.db as db
import klayout.lay as lay

layers = [("TopMetal1", 126, 0x3060d0, 0x3060d0), ("TopMetal2", 134, 0xe03030, 0xe03030),
          ("TopVia2", 133, 0x000000, 0x000000)]
try:
    x0, y0, x1, y1 = (float(value) for value in box.split(","))
    view = lay.LayoutView()
    view.load_layout(gds, True)
    view.clear_layers()
    for name, number, fill, frame in layers:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@1"
        properties.name = name
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = 5 if name == "TopMetal1" else (9 if name == "TopMetal2" else 0)
        properties.transparent = True
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.max_hier()
    view.zoom_box(db.DBox(x0, y0, x1, y1))
    width = 900
    view.save_image(out, width, int(width * (y1 - y0) / (x1 - x0)))
except Exception as error:
    print(f"RING-PICTURE ERROR: {error}")
    sys.exit(1)
print(f"wrote {out}")
