# Slice GDS from the routed DEF and the cell layouts

import os

import pya

# Take def_file, gds_file and platform from the command line (-rd)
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
    os.path.join(lef_folder, "fakeram_256x64.lef"), os.path.join(lef_folder, "fakeram7_256x32.lef")]
lefdef.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"gds: read {def_file}, top cell {top.name}", flush=True)

# Replace each standard cell's abstract with its layout
# The memories have no layout in the kit and keep their LEF abstract.
cells = {cell.name: cell for cell in layout.each_cell()}
replaced = 0
for flavour in flavours:
    library = pya.Layout()
    library.read(os.path.join(gds_folder, f"asap7sc7p5t_28_{flavour}_220121a.gds"))
    for source in library.each_cell():
        target = cells.get(source.name)
        if target is None or target.cell_index() == top.cell_index():
            continue
        target.clear()
        target.copy_tree(source)
        replaced += 1
print(f"gds: {replaced} cell layouts merged", flush=True)

# Drop the cells that nothing places, and write without time stamps, so that the same DEF
# gives the same file
layout.cleanup()
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(gds_file, save_options)
print(f"gds: wrote {gds_file}", flush=True)
