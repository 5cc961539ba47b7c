import os
import re
import sys

import pya


def shapes_of(layout, cell):
    """The shapes of one cell by layer, in microns, as a sorted list."""
    found = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in cell.shapes(index).each():
            found.append((info.layer, info.datatype, str(shape.dpolygon or shape.dtext)))
    return sorted(found)


def merge():
    errors = 0
    technology = pya.Technology()
    technology.load(tech_file)  # noqa: F821
    layout = pya.Layout()
    layout.read(in_def, technology.load_layout_options)  # noqa: F821
    top = layout.cell(design_name)  # noqa: F821

    # the DEF brings LEF abstracts of the cells and blocks, which the GDS files replace; vias stay
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()

    for path in cell_files.split():  # noqa: F821
        layout.read(path)

    # Each block's GDS carries its own copy of every cell that it uses. Read as they are, those copies add a
    # second and third set of shapes to the cells already read, so the block's copies are skipped. The
    # block's own cell is marked as a ghost, which a read always fills.
    skip = pya.LoadLayoutOptions()
    skip.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
    for path in block_files.split():  # noqa: F821
        block = pya.Layout()
        block.read(path)
        name = block.top_cell().name
        if layout.cell(name) is None:
            print(f"[ERROR] {path} holds {name}, which the DEF does not place")
            errors += 1
            continue
        shared = 0
        for cell in block.each_cell():
            known = layout.cell(cell.name)
            if cell.name == name or known is None or known.is_empty():
                continue
            shared += 1
            if shapes_of(block, cell) != shapes_of(layout, known):
                print(f"[ERROR] {path} draws {cell.name} unlike the cell library")
                errors += 1
        layout.cell(name).ghost_cell = True
        layout.read(path, skip)
        print(f"[INFO] {name} from {path}, {shared} of its cells taken from the cell library")

    output = pya.Layout()
    output.dbu = layout.dbu
    output.create_cell(design_name).copy_tree(top)  # noqa: F821

    allowed = os.environ.get("GDS_ALLOW_EMPTY", "")
    for cell in output.each_cell():
        if cell.is_empty() and not (allowed and re.match(allowed, cell.name)):
            print(f"[ERROR] {cell.name} has no layout")
            errors += 1
        if cell.name != design_name and cell.parent_cells() == 0:  # noqa: F821
            print(f"[ERROR] {cell.name} is placed nowhere")
            errors += 1

    # no date in the stream, so that the same layout gives the same file
    options = pya.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    output.write(out_file, options)  # noqa: F821
    return errors


sys.exit(1 if merge() else 0)
