# ============================================================================
# handoff_gds.py : hand-off GDS checked and copied unchanged
# ============================================================================

import argparse
import filecmp
import shutil
import sys
from collections import Counter

import klayout.db as db

# sky130 GDS layer numbers of the metals, and the datatypes of drawn metal,
# pin shapes and pin labels
METAL_LAYERS = {"met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
DRAWING_DATATYPE = 20
PIN_DATATYPE = 16
LABEL_DATATYPE = 5

# Rotation of a pin's shapes about its placement point
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
}


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--sram", required=True)
    parser.add_argument("--output", required=True)
    return parser.parse_args()


def read_def(path):
    """Pin rectangles in database units and macro counts of a DEF."""
    pins = {}
    masters = Counter()
    section = None
    statement = []
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] in ("PINS", "COMPONENTS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            if section == "COMPONENTS":
                masters[statement[2]] += 1
            else:
                name, rectangles = parse_pin(statement)
                pins[name] = rectangles
            statement = []
    if not pins:
        sys.exit(f"handoff_gds: no PINS section in {path}")
    return pins, masters


def parse_pin(words):
    name = words[1]
    ports = []
    index = 2
    while index < len(words):
        word = words[index]
        if word == "PORT" or (word == "LAYER" and not ports):
            ports.append({"rectangles": [], "origin": None})
        if word == "LAYER":
            layer = words[index + 1]
            start = words.index("(", index)
            numbers = [int(value) for value in words[start:start + 8] if value not in "()"]
            ports[-1]["rectangles"].append((layer, numbers))
            index = start + 8
            continue
        if word in ("PLACED", "FIXED", "COVER"):
            x, y, orientation = int(words[index + 2]), int(words[index + 3]), words[index + 5]
            if orientation not in ORIENTATIONS:
                sys.exit(f"handoff_gds: pin {name} has orientation {orientation}")
            ports[-1]["origin"] = (x, y, orientation)
            index += 6
            continue
        index += 1

    rectangles = []
    for port in ports:
        if port["origin"] is None:
            sys.exit(f"handoff_gds: pin {name} has a port without placement")
        x0, y0, orientation = port["origin"]
        turn = ORIENTATIONS[orientation]
        for layer, (x1, y1, x2, y2) in port["rectangles"]:
            ax, ay = turn(x1, y1)
            bx, by = turn(x2, y2)
            rectangles.append((layer, db.Box(x0 + ax, y0 + ay, x0 + bx, y0 + by)))
    return name, rectangles


def main():
    arguments = parse_arguments()
    pins, masters = read_def(arguments.def_file)

    layout = db.Layout()
    layout.read(arguments.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"handoff_gds: expected one top cell, found {[cell.name for cell in tops]}")
    top = tops[0]
    if layout.dbu != 0.001:
        sys.exit(f"handoff_gds: database unit {layout.dbu} um, the DEF's is 0.001 um")

    # ------------------------------------------------------------------------
    # Cell layouts
    # ------------------------------------------------------------------------
    empty = sorted(cell.name for cell in layout.each_cell()
                   if cell.cell_index() != top.cell_index() and (cell.is_ghost_cell() or cell.is_empty()))
    if empty:
        sys.exit(f"handoff_gds: {len(empty)} cells have no layout: {', '.join(empty[:10])}")

    sram = layout.cell(arguments.sram)
    placed = 0
    if sram is not None:
        placed = sum(instance.size() for instance in top.each_inst()
                     if instance.cell_index == sram.cell_index())
    if placed != masters[arguments.sram] or placed == 0:
        sys.exit(f"handoff_gds: {placed} placements of {arguments.sram}, the DEF has {masters[arguments.sram]}")
    print(f"handoff_gds: {placed} SRAM layouts merged, {layout.cells()} cells")

    # ------------------------------------------------------------------------
    # Pins
    # ------------------------------------------------------------------------
    # Every pin must stand on the pin datatype with drawn metal under it and
    # its label on it. The flow's GDS writing draws the pins, and a pin found
    # without drawn metal here is a fault of that step, because the hand-off
    # GDS must be the signed-off one.
    # The layers are cut down to the pins first, because the drawn metal of
    # the whole die makes every test against it slow.
    regions = {}
    labels = {}
    for layer, number in METAL_LAYERS.items():
        pin_index = layout.layer(number, PIN_DATATYPE)
        drawing_index = layout.layer(number, DRAWING_DATATYPE)
        window = db.Region()
        for rectangles in pins.values():
            for pin_layer, box in rectangles:
                if pin_layer == layer:
                    window.insert(box)
        regions[layer] = (db.Region(top.shapes(pin_index)) & window,
                          db.Region(top.shapes(drawing_index)) & window)
        label_index = layout.layer(number, LABEL_DATATYPE)
        for shape in top.shapes(label_index).each(db.Shapes.STexts):
            text = shape.text
            labels.setdefault(text.string, []).append((layer, db.Point(text.x, text.y)))

    faults = []
    for name, rectangles in sorted(pins.items()):
        labelled = False
        for layer, box in rectangles:
            if layer not in regions:
                faults.append(f"{name} is on {layer}, which has no GDS layer here")
                continue
            pin_region, drawing_region = regions[layer]
            if not (db.Region(box) - pin_region).is_empty():
                faults.append(f"{name} has no pin shape at {box} on {layer}")
            if not (db.Region(box) - drawing_region).is_empty():
                faults.append(f"{name} has no drawn metal under its pin shape at {box} on {layer}")
            if any(label_layer == layer and box.contains(point) for label_layer, point in labels.get(name, [])):
                labelled = True
        if not labelled:
            faults.append(f"{name} has no label on its pin shapes")
    if faults:
        for fault in faults[:20]:
            print(f"handoff_gds: {fault}")
        sys.exit(f"handoff_gds: {len(faults)} pin faults")
    print(f"handoff_gds: {len(pins)} pins on the pin datatype, over drawn metal and labelled")

    # ------------------------------------------------------------------------
    # Copy
    # ------------------------------------------------------------------------
    shutil.copyfile(arguments.gds, arguments.output)
    if not filecmp.cmp(arguments.gds, arguments.output, shallow=False):
        sys.exit(f"handoff_gds: {arguments.output} differs from {arguments.gds}")
    print(f"handoff_gds: {arguments.gds} copied unchanged to {arguments.output}")


if __name__ == "__main__":
    main()
