# Layout stream
import pya

lef_files = lefs.split()
stream_files = gds.split()

# Read the design with the kit's layer map
# LEF paths are given in full, because the technology file counts its own from the DEF's folder and would
# lose the vias. Cells are placed as instances of empty cells, which the streams below fill.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 2
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    raise RuntimeError(f"stream.py: no cell {design} in the DEF")

# Fill cells from their streams
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in stream_files:
    layout.read(path, merge)
    print(f"stream: read {path}")

# Drop library cells the design does not use
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# Report cells without a layout
empty = sorted({layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).is_empty()})
for name in empty:
    if not name.startswith("fakeram_"):
        raise RuntimeError(f"stream.py: cell {name} has no layout")
    layout.cell(name).ghost_cell = False
print(f"stream: black boxes {' '.join(empty) or 'none'}")

# Draw the pins as metal
# The DEF reader puts pin shapes on the pin datatype alone, so a wire of the level above that ends on a pin
# would meet no drawn metal.
pin_datatype, drawn_datatype = 251, 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype == pin_datatype:
        drawn = layout.layer(info.layer, drawn_datatype)
        top.shapes(drawn).insert(top.shapes(index))

layout.write(out)
print(f"stream: wrote {out}, {top.child_cells()} cell kinds under {design}")
