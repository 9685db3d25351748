# Hand-off GDS with the macros merged

import argparse
import sys

import klayout.db as db


# Count a cell's instances and its shapes on each layer
def signature(layout, cell):
    shapes = {}
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            info = layout.get_info(index)
            shapes[f"{info.layer}/{info.datatype}"] = count
    return cell.child_instances(), shapes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="the level's GDS")
    parser.add_argument("--macro", action="append", default=[], help="a macro's own GDS, merged over its cell")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    # Read the level's layout
    layout = db.Layout()
    layout.read(options.top)
    top = layout.top_cell()
    print(f"Read {options.top}: top cell {top.name}, {layout.cells()} cells")

    # Replace each macro's cell with the macro's own layout
    # Every cell of the macro's file replaces the cell of the same name, so
    # its standard cells are read again from the same kit.
    overwrite = db.LoadLayoutOptions()
    overwrite.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    empty_in_macros = set()
    for path in options.macro:
        source = db.Layout()
        source.read(path)
        empty_in_macros |= {cell.name for cell in source.each_cell() if cell.is_empty()}
        name = source.top_cell().name
        expected = signature(source, source.top_cell())
        before = layout.cell(name)
        if before is None or top.name == name:
            sys.exit(f"Error: {options.top} places no cell {name}")
        previous = signature(layout, before)
        layout.read(path, overwrite)
        merged = signature(layout, layout.cell(name))
        if merged != expected:
            sys.exit(f"Error: the merged {name} differs from {path}")
        state = "as the level's GDS held it" if previous == expected else "replacing a cell that differed"
        print(f"Merged {name} from {path}: {merged[0]} instances, {sum(merged[1].values())} shapes, {state}")

    # Refuse a layout that references a cell it does not hold
    # A few cells of the kit's SRAM are empty in its own GDS, and may stay so.
    referenced = set(top.called_cells())
    for index in referenced:
        cell = layout.cell(index)
        if cell.is_ghost_cell():
            sys.exit(f"Error: {cell.name} is referenced and not defined")
        if cell.is_empty() and cell.name not in empty_in_macros:
            sys.exit(f"Error: {cell.name} is referenced and holds nothing")
    empty = sorted(layout.cell(index).name for index in referenced if layout.cell(index).is_empty())
    print(f"Every one of the {len(referenced)} referenced cells is defined; empty as in their macro's own GDS: "
          f"{', '.join(empty) if empty else 'none'}")

    layout.write(options.out)
    print(f"Wrote {options.out}")


if __name__ == "__main__":
    main()
