#!/usr/bin/env python3
# ============================================================================
# handoff_gds.py : block GDS with the memory layouts in it
# ============================================================================
"""Write the block's GDS for hand-off with the layout of every macro in it.

Each cell of a macro's GDS is compared, by its shapes on each layer and its
instances, with the cell of the same name in the block's GDS. When all of
them match, the block's GDS is copied unchanged. Otherwise the macro cells of
the block's GDS take the shapes and instances of the macro GDS, and the
result is written.

    handoff_gds.py BLOCK.gds OUT.gds --macro SRAM.gds [--macro ...]
"""

import argparse
import shutil
import sys

import klayout.db as kdb


def shape_counts(cell):
    layout = cell.layout()
    counts = {}
    for index in layout.layer_indexes():
        size = cell.shapes(index).size()
        if size:
            info = layout.get_info(index)
            counts[(info.layer, info.datatype)] = size
    return counts


def macro_cells(macro):
    """Every cell under the macro GDS's top cells, by name."""
    cells = {}
    for top in macro.top_cells():
        for index in [top.cell_index()] + list(top.called_cells()):
            cells[macro.cell(index).name] = macro.cell(index)
    return cells


def differences(block, macro):
    found = []
    for name, cell in macro_cells(macro).items():
        twin = block.cell(name)
        if twin is None:
            found.append(f"{name} missing")
        elif (shape_counts(twin) != shape_counts(cell)
              or twin.child_instances() != cell.child_instances()):
            found.append(f"{name} differs")
    return found


def merge(block, macro):
    """Give each macro cell of the block the shapes and instances of the macro's own."""
    cells = macro_cells(macro)
    for name in cells:
        if block.cell(name) is None:
            block.create_cell(name)
    for name, source in cells.items():
        target = block.cell(name)
        target.clear()
        for index in macro.layer_indexes():
            if source.shapes(index).size():
                layer = block.layer(macro.get_info(index))
                target.shapes(layer).insert(source.shapes(index))
        for instance in source.each_inst():
            array = instance.cell_inst.dup()
            array.cell_index = block.cell(instance.cell.name).cell_index()
            target.insert(array)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("block")
    parser.add_argument("output")
    parser.add_argument("--macro", action="append", required=True)
    args = parser.parse_args()

    block = kdb.Layout()
    block.read(args.block)
    tops = [cell.name for cell in block.top_cells()]
    if len(tops) != 1:
        sys.exit(f"FAIL {args.block} has top cells {tops}, not one")

    missing = []
    macros = []
    for path in args.macro:
        macro = kdb.Layout()
        macro.read(path)
        if abs(macro.dbu - block.dbu) > 1e-9:
            sys.exit(f"FAIL {path} has a database unit of {macro.dbu}, the block {block.dbu}")
        macros.append(macro)
        missing += differences(block, macro)

    if not missing:
        shutil.copyfile(args.block, args.output)
        print(f"copied {args.block}: it holds every macro cell of {' '.join(args.macro)}")
        return

    print(f"merging, since the block's GDS lacks: {', '.join(missing[:5])}"
          + (f" and {len(missing) - 5} more" if len(missing) > 5 else ""))
    for macro in macros:
        merge(block, macro)
        left = differences(block, macro)
        if left:
            sys.exit(f"FAIL still different after the merge: {', '.join(left[:5])}")
    block.write(args.output)
    print(f"wrote {args.output} with the macro cells of {' '.join(args.macro)}")


if __name__ == "__main__":
    main()
