"""Bad case of the DRC where blocks meet: the kit's SRAMs placed touching

Two RM_IHPSG13_2P_256x32_c2_bm_bist back to back, as the partition placed
its lanes' line buffers before the SRAM gap, and two
RM_IHPSG13_1P_256x16_c2_bm_bist side by side, as the top placed its link
SRAMs. scripts/macro_edge_drc.py must fail on both groups.

  python tests/cases/blocks_abutted.py OUT.gds
"""

import os
import sys

import klayout.db as kdb

SRAM_GDS = os.path.join(os.environ.get("PDK_ROOT", "/nonexistent"), "ihp-sg13g2/libs.ref/sg13g2_sram/gds")

layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("BLOCKS_ABUTTED")


def load(name):
    source = kdb.Layout()
    source.read(os.path.join(SRAM_GDS, f"{name}.gds"))
    cells = [cell for cell in source.top_cells() if cell.name == name]
    if len(cells) != 1:
        sys.exit(f"blocks_abutted: no cell {name} in the kit's GDS")
    copy = layout.create_cell(name)
    copy.copy_tree(cells[0])
    return copy


def place(cell, x, y, mirror):
    trans = kdb.DTrans(kdb.DTrans.M0 if mirror else kdb.DTrans.R0, kdb.DVector(x, y))
    top.insert(kdb.DCellInstArray(cell.cell_index(), trans))


# Back to back: the lower at R0, the upper mirrored about x (MX) with its
# outline's top edge on the lower's.
two_port = load("RM_IHPSG13_2P_256x32_c2_bm_bist")
height = 136.97
place(two_port, 0.0, 0.0, False)
place(two_port, 0.0, 2 * height, True)

# Side by side, about 300 um east of the pair.
one_port = load("RM_IHPSG13_1P_256x16_c2_bm_bist")
width = 236.8
place(one_port, 1000.0, 0.0, False)
place(one_port, 1000.0 + width, 0.0, False)

layout.write(sys.argv[1])
print(f"blocks_abutted: wrote {sys.argv[1]}")
