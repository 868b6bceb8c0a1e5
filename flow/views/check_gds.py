# Read-back of a level's GDS
#
# klayout -zz -r flow/views/check_gds.py -rd gds_file=GDS -rd top=CELL -rd slices=N
#   [-rd slice_gds=GDS] -rd out=REPORT

import sys

import pya

expected_slices = int(slices)
lines = []


def say(text):
    print(text, flush=True)
    lines.append(text)


def finish(failed):
    with open(out, "w") as report:
        report.write("\n".join(lines) + "\n")
    if failed:
        sys.exit(1)


# Read the layout
layout = pya.Layout()
try:
    layout.read(gds_file)
except RuntimeError as error:
    say(f"check: FAIL {gds_file} does not read: {error}")
    finish(True)
tops = [cell.name for cell in layout.top_cells()]
say(f"check: {gds_file}: top cells {', '.join(tops)}, {layout.cells()} cells")
failed = tops != [top]
if failed:
    say(f"check: FAIL expected the one top cell {top}")

# Count the slices placed in the top, and their content
if expected_slices:
    top_cell = layout.cell(top) if layout.has_cell(top) else None
    placed = 0
    if top_cell is not None:
        for instance in top_cell.each_inst():
            if instance.cell.name == "noosa_slice":
                placed += instance.size()
    slice_cell = layout.cell("noosa_slice") if layout.has_cell("noosa_slice") else None
    children = slice_cell.child_cells() if slice_cell is not None else 0
    shapes = 0
    if slice_cell is not None:
        for index in layout.layer_indexes():
            shapes += slice_cell.shapes(index).size()
    say(f"check: {placed} noosa_slice instances in {top}; noosa_slice holds {children} child cells and {shapes} shapes of its own")
    if placed != expected_slices or children == 0:
        say(f"check: FAIL expected {expected_slices} slices with their layout, not an abstract")
        failed = True

    # Compare the merged slice with the slice's own GDS
    if slice_cell is not None and "slice_gds" in globals():
        reference = pya.Layout()
        reference.read(slice_gds)
        own = reference.cell("noosa_slice")
        same = own is not None and own.child_cells() == children and own.bbox() == slice_cell.bbox()
        say(f"check: the merged slice {'matches' if same else 'differs from'} {slice_gds} in child cells and extent")
        failed = failed or not same

say(f"check: {'FAIL' if failed else 'PASS'} {gds_file}")
finish(failed)
