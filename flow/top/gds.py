# Top GDS from the final DEF, the slice's GDS and the cell layouts
#
# klayout -zz -r flow/top/gds.py -rd def_file=DEF -rd gds_file=GDS -rd platform=DIR
#   -rd slice_lef=LEF -rd slice_gds=GDS -rd pll_lef=LEF

import os

import pya

lef_folder = os.path.join(platform, "lef")
gds_folder = os.path.join(platform, "gds")
flavours = ["L", "SL", "R"]

# Read the DEF with the platform's layer map
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(lef_folder, "asap7_tech_1x_201209.lef")] + [
    os.path.join(lef_folder, f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in flavours] + [
    os.path.abspath(slice_lef), os.path.abspath(pll_lef)]
lefdef.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"gds: read {def_file}, top cell {top.name}", flush=True)

# Replace the slice's abstract with its own layout, and each standard cell's with its layout
# The slice's layout brings its cells and memories; the memories and the PLL have no layout in
# the kit and keep their abstracts.
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
slice_cell = layout.cell("noosa_slice")
if slice_cell is None:
    raise SystemExit("gds: the DEF places no noosa_slice")
slice_cell.clear()
layout.read(slice_gds, merge)
print(f"gds: merged {slice_gds}", flush=True)
replaced = 0
for flavour in flavours:
    path = os.path.join(gds_folder, f"asap7sc7p5t_28_{flavour}_220121a.gds")
    library = pya.Layout()
    library.read(path)
    names = {cell.name for cell in library.each_cell()}
    replaced += sum(1 for cell in layout.each_cell() if cell.name in names)
    layout.read(path, merge)
print(f"gds: {replaced} cell layouts merged", flush=True)

# Drop the library cells that nothing places, and write
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)
layout.cleanup()
tops = [cell.name for cell in layout.top_cells()]
if tops != [top.name]:
    raise SystemExit(f"gds: top cells {tops}, expected {top.name} alone")
layout.write(gds_file)
print(f"gds: wrote {gds_file}", flush=True)
