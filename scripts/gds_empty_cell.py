# Copy of a GDS with one cell's layout removed, the bad case of the merged GDS check
#
# klayout -zz -r gds_empty_cell.py -rd gds=GDS -rd cell=NAME -rd out=GDS

import pya

layout = pya.Layout()
layout.read(gds)
target = layout.cell(cell)
target.prune_subcells()
target.clear_shapes()
layout.write(out)
