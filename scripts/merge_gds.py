# Merge macro views into the final GDS

# KLayout sets gds_file, out_file, tech_file, lef_files and macros from its -rd options.
import sys

import pya


def merge():
    # Read the final layout, whose macro cells the stream left empty
    print(f"merge: reading {gds_file}")
    layout = pya.Layout()
    layout.read(gds_file)

    # Read the macros' abstracts with the platform's layer map, obstructions included
    technology = pya.Technology()
    technology.load(tech_file)
    options = technology.load_layout_options
    lef_list = lef_files.split()
    options.lefdef_config.lef_files = lef_list[:1]
    options.lefdef_config.produce_obstructions = True
    views = pya.Layout()
    for name in lef_list[1:]:
        print(f"merge: reading {name}")
        views.read(name, options)

    # Fill each macro cell from its abstract, and stop on a cell that is missing or already drawn
    failed = 0
    for name in macros.split():
        target = layout.cell(name)
        view = views.cell(name)
        if target is None:
            print(f"merge: the final GDS has no cell {name}")
            failed += 1
            continue
        if view is None or view.is_empty():
            print(f"merge: no abstract of {name} in {lef_files}")
            failed += 1
            continue
        if not target.is_empty():
            print(f"merge: cell {name} already has a layout")
            failed += 1
            continue
        target.copy_tree(view)
        shapes = sum(target.shapes(layer).size() for layer in layout.layer_indexes())
        placed = sum(1 for _ in target.each_parent_inst())
        print(f"merge: {name} filled with {shapes} shapes, placed {placed} times")

    # Leave no empty cell behind
    empty = [cell.name for cell in layout.each_cell() if cell.is_empty()]
    for name in empty:
        print(f"merge: cell {name} is still empty")
    if failed or empty:
        return 1

    layout.write(out_file)
    print(f"merge: wrote {out_file} with {layout.cells()} cells")
    return 0


sys.exit(merge())
