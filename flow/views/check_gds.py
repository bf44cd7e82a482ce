import os
import sys

import klayout.db

views = os.environ["VIEWS_DIR"]
layout = klayout.db.Layout()
try:
    layout.read(os.path.join(views, "taberg_ce.gds"))
except Exception as error:
    print(f"views-check: taberg_ce.gds does not read: {error}")
    sys.exit(1)

top = [cell.name for cell in layout.top_cells()]
if top != ["taberg_ce"]:
    print(f"views-check: taberg_ce.gds has top cells {top}, not taberg_ce")
    sys.exit(1)

# the layout must fill the outline of the abstract
with open(os.path.join(views, "taberg_ce.lef")) as handle:
    for line in handle:
        words = line.split()
        if words[:1] == ["SIZE"]:
            width, height = float(words[1]), float(words[3])
            break
    else:
        print("views-check: taberg_ce.lef has no SIZE")
        sys.exit(1)
box = layout.top_cell().dbbox()
if abs(box.width() - width) > 0.01 or abs(box.height() - height) > 0.01:
    print(f"views-check: taberg_ce.gds spans {box.width():.3f} x {box.height():.3f} um, "
          f"the abstract {width:.3f} x {height:.3f} um")
    sys.exit(1)
print(f"views-check: taberg_ce.gds reads, top cell taberg_ce, {box.width():.3f} x {box.height():.3f} um, "
      f"{layout.top_cell().hierarchy_levels()} levels")
