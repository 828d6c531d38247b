# GDS of the block: the routed DEF with the kit's cell and SRAM layouts in place of their LEF views.
# Run by KLayout with -rd def_file=DEF -rd gds_file=OUT -rd lefs="TECH CELLS SRAM" -rd layouts="GDS GDS"
# -rd layer_map=MAP -rd top=NAME.
import pya

lef_files = lefs.split()
layout_files = layouts.split()

cells = []
for path in layout_files:
    library = pya.Layout()
    library.read(path)
    cells.append(library)

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files
config.map_file = layer_map
config.read_lef_with_def = False
config.dbu = 0.001
# every macro comes from the kit's GDS, never from its LEF view
config.macro_resolution_mode = 2
config.macro_layouts = cells
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_obstructions = False
config.produce_blockages = False
config.produce_fills = True

layout = pya.Layout()
layout.read(def_file, options)

top_cell = layout.cell(top)
if top_cell is None:
    raise RuntimeError(f"gds: no cell {top} in {def_file}")

# a cell that the DEF names and no kit layout holds would stream as an empty box
missing = []
for index in top_cell.each_child_cell():
    child = layout.cell(index)
    if child.is_empty() and not child.name.startswith("VIA"):
        missing.append(child.name)
if missing:
    raise RuntimeError(f"gds: no layout for {', '.join(sorted(missing)[:10])}")

for index in list(layout.each_top_cell()):
    if index != top_cell.cell_index():
        layout.delete_cell_rec(index)

# no date in the header, so that the same DEF gives the same file
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(gds_file, save_options)
print(f"gds: {gds_file} with {top_cell.hierarchy_levels()} levels and {len(list(top_cell.each_child_cell()))} cells below {top}")
