# amt_top GDS: the routed DEF with the kit's cell layouts and the partition's layout merged in
#
# The partition's GDS carries its own copy of every kit cell that it uses. KLayout's default
# merge adds those shapes to the kit's cell of the same name, so each such cell (the partition's
# tap cell among them) ends up with every shape twice. The partition's layout is therefore read
# so that a cell already defined is kept as it is, and the copy in the partition's file must
# then have the same geometry, or the stream stops.

import re
import sys

import pya


def cell_content(layout, cell):
    content = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = cell.shapes(index)
        if shapes.size():
            texts = sorted((text.string, text.x, text.y) for text in pya.Texts(shapes).each())
            content[(info.layer, info.datatype)] = (pya.Region(shapes).merged(), texts)
    instances = sorted(f"{inst.cell.name} {inst.trans} {inst.na} {inst.nb}" for inst in cell.each_inst())
    return content, instances


# Same geometry on every layer, same labels and same instances. A DEF via and the partition's
# copy of it are drawn as polygons and as boxes, so geometry is compared, not shapes.
def same_cell(layout, mine, other_layout, other):
    ours, our_instances = cell_content(layout, mine)
    theirs, their_instances = cell_content(other_layout, other)
    if our_instances != their_instances or set(ours) != set(theirs):
        return False
    for key, (region, texts) in ours.items():
        other_region, other_texts = theirs[key]
        if texts != other_texts or not (region ^ other_region).is_empty():
            return False
    return True


def main():
    technology = pya.Technology()
    technology.load(tech_file)
    layout = pya.Layout()
    layout.read(in_def, technology.load_layout_options)
    top = layout.cell(design_name)

    # The DEF leaves each LEF cell as an abstract. Those become ghost cells, so that the
    # layouts read next fill them. Vias that the DEF defines stay as they are.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
            cell.ghost_cell = True

    for path in kit_files.split():
        layout.read(path)

    errors = 0
    keep = pya.LoadLayoutOptions()
    keep.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
    for path in block_files.split():
        block = pya.Layout()
        block.read(path)
        if abs(block.dbu - layout.dbu) > 1e-12:
            print(f"[ERROR] {path} has a database unit of {block.dbu}, the top {layout.dbu}")
            errors += 1
            continue
        shared = 0
        for cell in block.each_cell():
            if not layout.has_cell(cell.name):
                continue
            mine = layout.cell(cell.name)
            if mine.ghost_cell:
                continue
            shared += 1
            if not same_cell(layout, mine, block, cell):
                print(f"[ERROR] cell {cell.name} of {path} differs from the one already merged")
                errors += 1
        print(f"[INFO] {path}: {shared} cells already defined are kept, each with the same geometry as its copy there")
        layout.read(path, keep)

    # Every cell must now have a layout, apart from those that may stay empty.
    empty = re.compile(allow_empty) if allow_empty else None
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty() or cell.ghost_cell:
            if empty and empty.match(cell.name):
                print(f"[WARNING] cell {cell.name} is empty, as allowed")
            else:
                print(f"[ERROR] cell {cell.name} has no layout")
                errors += 1

    output = pya.Layout()
    output.dbu = layout.dbu
    output.create_cell(design_name).copy_tree(top)
    for cell in output.each_cell():
        if cell.name != design_name and cell.parent_cells() == 0:
            print(f"[ERROR] orphan cell {cell.name}")
            errors += 1
    if errors:
        print(f"[ERROR] {errors} errors, no GDS written")
        return 1
    output.write(out_file)
    print(f"[INFO] wrote {out_file}: {output.cells()} cells")
    return 0


sys.exit(main())
