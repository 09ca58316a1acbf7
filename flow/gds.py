# ============================================================================
# gds.py : routed DEF to GDS with cell and SRAM layouts
# ============================================================================

import argparse
import os
import sys

import klayout.db as db

# sky130 GDS layer numbers of the metal layers, with their pin and drawing
# datatypes
METAL_LAYERS = {"met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20

# Cut layers that the routed wires must bring along
VIA_LAYERS = {"mcon": (67, 44), "via": (68, 44), "via2": (69, 44), "via3": (70, 44)}


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--technology", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--layout", action="append", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--output", required=True)
    return parser.parse_args()


def main():
    arguments = parse_arguments()

    # ------------------------------------------------------------------------
    # Reader options
    # ------------------------------------------------------------------------
    # The technology's own LEF list counts from the DEF's folder, and a
    # missing technology LEF only drops the vias with a warning. Every LEF is
    # named here by its full path instead.
    technology = db.Technology()
    technology.load(os.path.abspath(arguments.technology))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in arguments.lef]
    config.read_lef_with_def = False
    config.macro_layout_files = [os.path.abspath(path) for path in arguments.layout]
    config.macro_resolution_mode = 2

    # The DEF's soft placement blockages have no layer in the kit's map, and
    # the reader would put them on a layer number of its own choice.
    config.produce_placement_blockages = False

    # ------------------------------------------------------------------------
    # Merge
    # ------------------------------------------------------------------------
    layout = db.Layout()
    layout.read(os.path.abspath(arguments.def_file), options)

    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"gds: expected one top cell, found {[cell.name for cell in tops]}")
    top = tops[0]

    empty = sorted(cell.name for cell in layout.each_cell()
                   if cell.cell_index() != top.cell_index() and (cell.is_ghost_cell() or cell.is_empty()))
    if empty:
        sys.exit(f"gds: no layout for {len(empty)} cells: {', '.join(empty[:20])}")

    # ------------------------------------------------------------------------
    # Pins
    # ------------------------------------------------------------------------
    # The DEF's pin shapes land on the pin datatype alone. Drawn metal is
    # added under them, or wires of the level above stop short of the pins.
    copied = 0
    for name, number in METAL_LAYERS.items():
        pin_layer = layout.find_layer(number, PIN_DATATYPE)
        if pin_layer is None:
            continue
        drawing_layer = layout.layer(number, DRAWING_DATATYPE)
        shapes = top.shapes(pin_layer)
        for shape in shapes.each(db.Shapes.SBoxes | db.Shapes.SPolygons | db.Shapes.SPaths):
            top.shapes(drawing_layer).insert(shape)
            copied += 1
    if copied == 0:
        sys.exit("gds: the top cell has no pin shapes")

    # ------------------------------------------------------------------------
    # Checks
    # ------------------------------------------------------------------------
    # The reader makes a cell of each via (VIA_ and the via's name), and the
    # routed wires place them in the top cell.
    via_counts = {}
    for instance in top.each_inst():
        if instance.cell.name.startswith("VIA_"):
            via_counts[instance.cell_index] = via_counts.get(instance.cell_index, 0) + instance.size()
    for name, (number, datatype) in VIA_LAYERS.items():
        index = layout.find_layer(number, datatype)
        count = 0
        if index is not None:
            count = sum(placed for cell_index, placed in via_counts.items()
                        if not layout.cell(cell_index).shapes(index).is_empty())
        if count == 0:
            sys.exit(f"gds: the routed wires have no {name} cuts")
        print(f"gds: {count} vias with {name} cuts in the top cell")

    # ------------------------------------------------------------------------
    # Cell names
    # ------------------------------------------------------------------------
    # The reader names each via cell after the via alone (VIA_M1M2_PR), as it
    # does in every block, so a chip that merges two blocks would keep only
    # one of each name. Every cell that the kit's layouts do not hold takes
    # the block's name as a prefix.
    library_cells = set()
    for path in arguments.layout:
        library = db.Layout()
        library.read(os.path.abspath(path))
        library_cells.update(cell.name for cell in library.each_cell())

    prefix = f"{top.name}_"
    own = [cell for cell in layout.each_cell()
           if cell.cell_index() != top.cell_index() and cell.name not in library_cells]
    for cell in own:
        name = prefix + cell.name
        if layout.has_cell(name):
            sys.exit(f"gds: cannot rename {cell.name}, the layout already has {name}")
        cell.name = name
    print(f"gds: {len(own)} cells of the block's own renamed to {prefix}*, "
          f"{layout.cells() - len(own) - 1} cells from the kit's layouts")

    layout.write(arguments.output)
    print(f"gds: {layout.cells()} cells, {copied} pin shapes drawn, written to {arguments.output}")


if __name__ == "__main__":
    main()
