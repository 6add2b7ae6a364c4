# Stream the final DEF to GDS

# KLayout sets def_file, out_file, top, tech_file, lef_files, cell_files and
# allow_empty from its -rd options.
import re
import sys

import pya


def stream():
    # Read the DEF with the platform's layer map and the LEFs by their full paths,
    # since the technology file's own paths count from the DEF's folder
    technology = pya.Technology()
    technology.load(tech_file)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = lef_files.split()
    layout = pya.Layout()
    print(f"stream: reading {def_file}")
    layout.read(def_file, options)

    # Replace the cells' abstracts by their layouts, keeping the vias that the DEF made
    top_index = layout.cell(top).cell_index()
    for cell in layout.each_cell():
        if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
            cell.clear()
    for name in cell_files.split():
        print(f"stream: reading cells from {name}")
        layout.read(name)

    # Copy the block and the cells that it places, each kept as an instance
    result = pya.Layout()
    result.dbu = layout.dbu
    result.create_cell(top).copy_tree(layout.cell(top))

    # Stop on a cell without a layout, but for the macros that are black boxes
    allowed = re.compile(allow_empty) if allow_empty else None
    missing = [cell.name for cell in result.each_cell()
               if cell.is_empty() and not (allowed and allowed.fullmatch(cell.name))]
    orphans = [cell.name for cell in result.each_cell()
               if cell.name != top and cell.parent_cells() == 0]
    for name in missing:
        print(f"stream: no layout for cell {name}")
    for name in orphans:
        print(f"stream: cell {name} is placed nowhere")
    if missing or orphans:
        return 1

    result.write(out_file)
    print(f"stream: wrote {out_file} with {result.cells()} cells")
    return 0


sys.exit(stream())
