# deliberate test bug: one shape on M8, a layer that the seven-layer stack removes, is added to
# the top cell of a copy of the final GDS
import os
import sys
from pathlib import Path

import klayout.db as db

# M8 as the kit's layer properties number it
M8 = db.LayerInfo(80, 0)

gds = Path(sys.argv[1])

layout = db.Layout()
layout.read(str(gds))
top = layout.top_cell()
box = db.DBox(10.0, 10.0, 12.0, 10.5)
top.shapes(layout.layer(M8)).insert(box)

# a new file, so that a hard link to the signed-off GDS is left alone
temporary = gds.with_name(gds.stem + ".fault.gds")
layout.write(str(temporary))
os.replace(temporary, gds)
print(f"M8 box {box} added to {top.name}")
