# GDS of the final layout: the DEF's wiring with the cells' own layouts, run by klayout -zz
import pya

# Variables from -rd: def_file, out, lefs, gds, lyt
technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lefs.split()

# Cells whose FOREIGN name is found in these layouts are copied from them, not drawn from LEF.
cell_layouts = []
for path in gds.split():
    cell_layout = pya.Layout()
    cell_layout.read(path)
    cell_layouts.append(cell_layout)
config.macro_layouts = cell_layouts

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Every standard cell must have come with its layout. The SRAM macros have none in the kit
# and stay as their LEF pins, which sign-off reads as black boxes.
known = set()
for cell_layout in cell_layouts:
    for cell in cell_layout.each_cell():
        known.add(cell.name)
missing = set()
for index in top.each_child_cell():
    name = layout.cell(index).name
    if name.startswith("fakeram") or name.startswith("VIA_"):
        continue
    if name not in known:
        missing.add(name)
if missing:
    raise RuntimeError("cells without a layout: " + ", ".join(sorted(missing)))

# No timestamps in the stream, so that a rebuild gives the same bytes
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(out, save_options)
print("wrote %s, top cell %s, %d cells" % (out, top.name, layout.cells()))
