import os
import sys

import pya

# PARTITION CELLS IN THE TOP'S GDS
# Each det_tile copy must carry the partition's layout. An empty cell means that the merge ran without the
# partition's GDS.
if not os.path.isfile(gds):
    print(f"FAIL  top GDS {gds} is missing")
    sys.exit(1)

layout = pya.Layout()
layout.read(gds)
cell = layout.cell("det_tile")
if cell is None:
    print(f"FAIL  {gds} has no det_tile cell")
    sys.exit(1)

shapes = 0
for layer in layout.layer_indexes():
    iterator = cell.begin_shapes_rec(layer)
    while not iterator.at_end():
        shapes += 1
        iterator.next()

copies = sum(1 for instance in layout.top_cell().each_inst() if instance.cell.name == "det_tile")
if shapes == 0:
    found = "exists" if os.path.isfile(partition_gds) else "does not exist yet"
    print(f"FAIL  det_tile is empty in {gds} ({copies} copies); {partition_gds} {found}")
    sys.exit(1)
print(f"PASS  det_tile has {shapes} shapes in {gds} ({copies} copies)")
