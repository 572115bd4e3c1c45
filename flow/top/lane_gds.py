import os
import sys

import klayout.db as db

source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)

# LIBRARY CELLS AND VIAS
# The merge reads each GDS into one layout and adds the shapes of cells that
# share a name. The kit's cells come from the kit's own GDS, so the lane's
# copies are written empty, else every cell of the top would hold its shapes
# twice. The lane's via cells keep their shapes under a name of their own,
# because the top's vias of the same name come from the top's DEF.
emptied = 0
renamed = 0
for cell in layout.each_cell():
    if "_ASAP7_75t_" in cell.name:
        cell.clear()
        emptied += 1
    elif cell.name.startswith("VIA_"):
        cell.name = f"{os.environ['LANE_DESIGN']}_{cell.name}"
        renamed += 1

layout.write(target)
print(f"{target}: {emptied} library cells emptied, {renamed} via cells renamed")
