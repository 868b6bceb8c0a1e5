# Add the slice's via cuts along its pin edges to its abstract as obstructions
#
# klayout -zz -r flow/slice/abstract_cuts.py -rd lef_file=LEF -rd gds_file=GDS
#
# The abstract leaves a strip along the north and south edges open on the routing layers, with
# the slice's own wires drawn unmerged, so that the top's wires can reach the pins. It has no cut
# layers, so the top's router put a V4 cut 30 nm from a V4 of the slice under a pin, where the
# deck wants 33 nm. Each cut of V2 to V5 in the strips becomes an obstruction on its layer.

import re

import pya

STRIP = 1.0
CUTS = {"V2": 25, "V3": 35, "V4": 45, "V5": 55}

with open(lef_file) as handle:
    text = handle.read()
size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
if not size:
    raise SystemExit(f"abstract_cuts: {lef_file} gives no SIZE")
height = float(size.group(2))

layout = pya.Layout()
layout.read(gds_file)
top = layout.cell("noosa_slice")
if top is None:
    raise SystemExit(f"abstract_cuts: {gds_file} has no cell noosa_slice")
if top.dbbox().bottom < -1e-3 or abs(top.dbbox().top - height) > 0.5:
    raise SystemExit(f"abstract_cuts: the layout {top.dbbox()} does not match the abstract's height {height}")

lines = []
total = 0
for name, number in CUTS.items():
    index = layout.find_layer(number, 0)
    if index is None:
        raise SystemExit(f"abstract_cuts: {gds_file} has no layer {number}/0 ({name})")
    boxes = []
    for strip in (pya.DBox(-1.0, -1.0, top.dbbox().right + 1.0, STRIP),
                  pya.DBox(-1.0, height - STRIP, top.dbbox().right + 1.0, height + 1.0)):
        found = top.begin_shapes_rec_touching(index, strip.to_itype(layout.dbu))
        while not found.at_end():
            boxes.append(found.shape().bbox().transformed(found.trans()).to_dtype(layout.dbu))
            found.next()
    if not boxes:
        continue
    total += len(boxes)
    lines.append(f"    LAYER {name} ;")
    lines.extend(f"     RECT  {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} ;" for box in sorted(set(boxes), key=lambda b: (b.left, b.bottom)))

obs = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", text, re.M | re.S)
if not obs:
    raise SystemExit(f"abstract_cuts: {lef_file} has no OBS section")
if re.search(r"^\s*LAYER\s+V[2-5]\s*;", obs.group(1), re.M):
    raise SystemExit(f"abstract_cuts: {lef_file} already has cut obstructions")
at = obs.end(1)
text = text[:at] + "\n".join(lines) + ("\n" if lines else "") + text[at:]
with open(lef_file, "w") as handle:
    handle.write(text)
print(f"abstract_cuts: {total} cuts of V2 to V5 along the pin edges added to {lef_file}")
