import pya

lefs = []
cell_gds = []
empty_cells = []
technology_file = None
with open(file_list) as listing:
    for line in listing:
        kind, value = line.split()
        if kind == "tech":
            technology_file = value
        elif kind == "lef":
            lefs.append(value)
        elif kind == "gds":
            cell_gds.append(value)
        elif kind == "empty":
            empty_cells.append(value)

technology = pya.Technology()
technology.load(technology_file)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lefs
lefdef.macro_layout_files = cell_gds
lefdef.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# macros without a drawn view stay empty cells
for name in empty_cells:
    cell = layout.cell(name)
    if cell is not None:
        cell.clear_shapes()
        cell.ghost_cell = False
missing = [cell.name for cell in layout.each_cell() if cell.is_ghost_cell()]
if missing:
    raise RuntimeError("cells without layout: " + " ".join(missing))

layout.write(gds_file)
print("gds: wrote %s with top cell %s, %d cells" % (gds_file, top.name, layout.cells()))
