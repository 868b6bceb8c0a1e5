# A top layout with seven slices, each an empty abstract
#
# klayout -zz -r tests/cases/views_seven_slices.py -rd gds_file=GDS

import pya

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("noosa_top")
slice_cell = layout.create_cell("noosa_slice")
boundary = layout.layer(235, 0)
slice_cell.shapes(boundary).insert(pya.Box(0, 0, 121122, 133650))
for index in range(7):
    origin = pya.Trans(pya.Point(64000 + (index % 4) * 129762, 8640 if index < 4 else 166000))
    top.insert(pya.CellInstArray(slice_cell.cell_index(), origin))
layout.write(gds_file)
print(f"case: wrote {gds_file} with 7 empty slices", flush=True)
