# GDS merge

import sys

import pya


def words(name):
    return str(globals().get(name, "")).split()


def copy_contents(source, cell, layout, target, placed):
    """Fill a target cell with a source cell's shapes and instances."""
    for layer in source.layer_indexes():
        shapes = cell.shapes(layer)
        if not shapes.is_empty():
            target.shapes(layout.layer(source.get_info(layer))).insert(shapes)
    for instance in cell.each_inst():
        child = place_cell(source, source.cell(instance.cell_index), layout, placed)
        array = instance.cell_inst.dup()
        array.cell_index = child
        target.insert(array)


def place_cell(source, cell, layout, placed):
    """Give a child cell a home in the layout, once, under the name that placed maps it to."""
    name = placed.get(cell.name)
    if isinstance(name, int):
        return name
    new_name = name or cell.name
    if layout.has_cell(new_name):
        sys.exit(f"cell {new_name} of {source.top_cell().name} exists in the layout already")
    index = layout.add_cell(new_name)
    placed[cell.name] = index
    copy_contents(source, cell, layout, layout.cell(index), placed)
    return index


def main():
    options = pya.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = words("lefs")
    config.map_file = globals()["map"]
    config.read_lef_with_def = False
    layout = pya.Layout()
    layout.read(globals()["def"], options)
    top = layout.top_cell()
    print(f"read {globals()['def']}: top cell {top.name}")

    # Replace the abstract of each kit cell by its layout
    placed = {}
    kit_names = set()
    for path in words("libraries"):
        source = pya.Layout()
        source.read(path)
        kit_names.update(cell.name for cell in source.each_cell())
        count = 0
        for cell in source.each_cell():
            if not layout.has_cell(cell.name) or isinstance(placed.get(cell.name), int):
                continue
            target = layout.cell(layout.cell_by_name(cell.name))
            target.clear()
            placed[cell.name] = target.cell_index()
            copy_contents(source, cell, layout, target, placed)
            count += 1
        print(f"merged {count} cells from {path}")

    # Replace each block's abstract by its layout
    # Kit cells keep their names, so that the decks know them. The block's own cells, such as its
    # vias, get the block's name in front, since the top may hold others of the same name.
    for path in words("blocks"):
        source = pya.Layout()
        source.read(path)
        block = source.top_cell()
        if not layout.has_cell(block.name):
            sys.exit(f"block {block.name} of {path} is not placed in {top.name}")
        names = dict(placed)
        for cell in source.each_cell():
            if cell.name not in placed and cell.name not in kit_names and cell.cell_index() != block.cell_index():
                names[cell.name] = f"{block.name}_{cell.name}"
        target = layout.cell(layout.cell_by_name(block.name))
        target.clear()
        placed[block.name] = target.cell_index()
        copy_contents(source, block, layout, target, names)
        placed.update((name, index) for name, index in names.items() if name in kit_names)
        print(f"merged block {block.name} from {path}")

    # Stop on a placed cell that kept its abstract
    abstract = set()
    for instance in top.each_inst():
        cell = layout.cell(instance.cell_index)
        if cell.name not in placed and not cell.name.upper().startswith("VIA"):
            abstract.add(cell.name)
    if abstract:
        sys.exit(f"cells without layout: {' '.join(sorted(abstract))}")

    # Write no dates, so that two builds of one commit give the same file
    options = pya.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(globals()["out"], options)
    print(f"wrote {globals()['out']}")


main()
