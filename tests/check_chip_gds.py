# ============================================================================
# check_chip_gds.py : hand-off GDS placed in a chip against the abstract
# ============================================================================

import argparse
import os
import re
import sys

import klayout.db as db

# sky130 GDS layer numbers of the routing layers, and the datatypes of drawn
# metal, pin shapes and labels
GDS_LAYERS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
DRAWING_DATATYPE = 20
PIN_DATATYPE = 16
LABEL_DATATYPE = 5
BOUNDARY = (235, 4)

# Placement of the block in the chip-context top cell, in database units
# (R90 about the origin, then the offset)
PLACEMENT = db.Trans(db.Trans.R90, 1234565, 987655)
CHIP_CELL = "chip_context"

faults = []


def fault(message):
    faults.append(message)


def where(box):
    """A box of the chip-context cell in the block's own coordinates, in um."""
    return str(box.transformed(PLACEMENT.inverted()).to_dtype(0.001))


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True, help="hand-off GDS under test")
    parser.add_argument("--lef", required=True, help="hand-off abstract")
    parser.add_argument("--kit-gds", action="append", required=True,
                        help="installed layout of the cell library or of a macro")
    parser.add_argument("--integration", required=True, help="integration notes, for the straps")
    parser.add_argument("--work", required=True, help="folder for the chip-context GDS")
    parser.add_argument("--same-geometry-as", help="GDS whose flattened layers must equal the hand-off GDS's")
    parser.add_argument("--threads", type=int, default=4)
    return parser.parse_args()


def microns(value):
    return round(float(value.replace(",", "")) * 1000)


# ============================================================================
# Abstract
# ============================================================================

def read_lef(path):
    """Name, size, origin, foreign offset and pins, in database units."""
    macro = {"name": None, "size": None, "origin": (0, 0), "foreign": None, "pins": {}}
    scope = []
    pin = None
    layer = None
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split("#", 1)[0].replace(";", " ; ").split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "MACRO":
                macro["name"] = words[1]
                scope = ["MACRO"]
            elif keyword == "FOREIGN" and scope == ["MACRO"]:
                offset = (microns(words[2]), microns(words[3])) if len(words) > 4 else (0, 0)
                macro["foreign"] = (words[1], offset)
            elif keyword == "ORIGIN" and scope == ["MACRO"]:
                macro["origin"] = (microns(words[1]), microns(words[2]))
            elif keyword == "SIZE" and scope == ["MACRO"]:
                macro["size"] = (microns(words[1]), microns(words[3]))
            elif keyword == "PIN" and scope == ["MACRO"]:
                pin = {"use": None, "rectangles": []}
                macro["pins"][words[1]] = pin
                scope = ["MACRO", "PIN"]
            elif keyword == "USE" and scope == ["MACRO", "PIN"]:
                pin["use"] = words[1]
            elif keyword == "PORT" and scope == ["MACRO", "PIN"]:
                scope = ["MACRO", "PIN", "PORT"]
            elif keyword == "OBS" and scope == ["MACRO"]:
                scope = ["MACRO", "OBS"]
            elif keyword == "END":
                if scope == ["MACRO", "PIN", "PORT"]:
                    scope = ["MACRO", "PIN"]
                elif scope in (["MACRO", "PIN"], ["MACRO", "OBS"]):
                    scope = ["MACRO"]
                elif scope == ["MACRO"] and words[1:2] == [macro["name"]]:
                    scope = []
            elif keyword == "LAYER" and scope[-1:] == ["PORT"]:
                layer = words[1]
            elif keyword == "RECT" and scope[-1:] == ["PORT"]:
                x1, y1, x2, y2 = (microns(value) for value in words[1:5])
                pin["rectangles"].append((layer, db.Box(x1, y1, x2, y2)))
            elif scope[-1:] == ["PORT"]:
                sys.exit(f"check_chip_gds: {path}:{number}: cannot read '{line.strip()}'")
    if macro["name"] is None or macro["size"] is None or macro["foreign"] is None:
        sys.exit(f"check_chip_gds: {path} holds no macro with a size and a foreign cell")
    return macro


def lef_to_gds(macro):
    """Transformation from the abstract's coordinates to the GDS cell's."""
    _, (x, y) = macro["foreign"]
    return db.Trans(db.Vector(-x, -y))


# ============================================================================
# Straps in the integration notes
# ============================================================================

def read_straps(path):
    """Each strap's net, centre and width, and the x spans of its end shapes."""
    with open(path) as source:
        text = source.read()
    section = re.search(r"\n6 Power Connection and IR Drop\n(.*?)\n-+\n7 ", text, re.S)
    if section is None:
        sys.exit(f"check_chip_gds: no section 6 Power Connection and IR Drop in {path}")
    body = section.group(1)
    straps = []
    for match in re.finditer(r"^(VDD|VSS) +(\d+) +([\d.]+) um +([\d.]+) um +y ([\d,.]+) to ([\d,.]+) um *$",
                             body, re.M):
        net, count, width, pitch, first, last = match.groups()
        count, width, pitch, first, last = int(count), microns(width), microns(pitch), microns(first), microns(last)
        if first + (count - 1) * pitch != last:
            sys.exit(f"check_chip_gds: {net} straps in {path}: {count} at {pitch} nm from {first} do not end at {last}")
        straps.extend((net, first + index * pitch, width) for index in range(count))
    ends = re.search(r"shape at each end \(x ([\d,.]+) to ([\d,.]+) um and ([\d,.]+) to ([\d,.]+) um\)",
                     " ".join(body.split()))
    if not straps or ends is None:
        sys.exit(f"check_chip_gds: no strap table or end shapes in section 6 of {path}")
    west = (microns(ends.group(1)), microns(ends.group(2)))
    east = (microns(ends.group(3)), microns(ends.group(4)))
    return straps, west, east


# ============================================================================
# Cells against the kit
# ============================================================================

def layer_keys(*layouts):
    return sorted({(layout.get_info(index).layer, layout.get_info(index).datatype)
                   for layout in layouts for index in layout.layer_indexes()})


def cell_content(layout, cell, key):
    index = layout.find_layer(key[0], key[1])
    if index is None:
        return db.Region(), []
    shapes = cell.shapes(index)
    texts = sorted((shape.text.string, shape.text.x, shape.text.y) for shape in shapes.each(db.Shapes.STexts))
    return db.Region(shapes), texts


def placements(cell):
    return sorted((instance.cell.name, str(instance.cplx_trans), str(instance.a), str(instance.b),
                   instance.na, instance.nb) for instance in cell.each_inst())


def compare_cell(layout, cell, kit, kit_cell):
    """Differences between a cell of the GDS and the kit's cell of that name."""
    differences = []
    for key in layer_keys(layout, kit):
        region, texts = cell_content(layout, cell, key)
        kit_region, kit_texts = cell_content(kit, kit_cell, key)
        if not (region ^ kit_region).is_empty():
            differences.append(f"shapes on {key[0]}/{key[1]}")
        if texts != kit_texts:
            differences.append(f"labels on {key[0]}/{key[1]}")
    if placements(cell) != placements(kit_cell):
        differences.append("placed cells")
    return differences


def check_cells(layout, top, kit_paths, prefix):
    kits = []
    for path in kit_paths:
        kit = db.Layout()
        kit.read(path)
        if kit.dbu != layout.dbu:
            fault(f"{path} has a database unit of {kit.dbu} um, the GDS {layout.dbu} um")
        kits.append((os.path.basename(path), kit))

    compared = {name: 0 for name, _ in kits}
    own = []
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index():
            continue
        holders = [(name, kit) for name, kit in kits if kit.has_cell(cell.name)]
        if len(holders) > 1:
            fault(f"cell {cell.name} is in more than one kit layout: {[name for name, _ in holders]}")
        if holders:
            name, kit = holders[0]
            differences = compare_cell(layout, cell, kit, kit.cell(cell.name))
            if differences:
                fault(f"cell {cell.name} differs from {name} in {', '.join(differences)}")
            compared[name] += 1
        elif cell.name.startswith(prefix):
            own.append(cell.name)
        else:
            fault(f"cell {cell.name} is neither a cell of the kit's layouts nor named {prefix}*")
    for name, count in compared.items():
        print(f"check_chip_gds: {count} cells compared with {name}")
    print(f"check_chip_gds: {len(own)} cells named {prefix}*, the block's own")


# ============================================================================
# Chip context
# ============================================================================

def place_block(top_name, gds, work):
    """Writes a chip top cell that places the block by name, as a chip's
    layout does, and merges the block's GDS into it."""
    chip_layout = db.Layout()
    chip_layout.dbu = 0.001
    chip = chip_layout.create_cell(CHIP_CELL)
    block = chip_layout.create_cell(top_name)
    chip.insert(db.CellInstArray(block.cell_index(), PLACEMENT))
    os.makedirs(work, exist_ok=True)
    path = os.path.join(work, f"{CHIP_CELL}.gds")
    chip_layout.write(path)

    placed = db.Layout()
    placed.read(path)
    placed.read(gds)
    tops = placed.top_cells()
    if [cell.name for cell in tops] != [CHIP_CELL]:
        sys.exit(f"check_chip_gds: the merge of {path} and {gds} has the top cells {[cell.name for cell in tops]}")
    print(f"check_chip_gds: block placed at {PLACEMENT} in {path} and merged by name")
    return placed, tops[0]


def block_shapes(layout, chip, key, texts=False):
    """Shapes of the block's own top cell as placed in the chip."""
    index = layout.find_layer(key[0], key[1])
    region = db.Region()
    labels = []
    if index is None:
        return labels if texts else region
    iterator = chip.begin_shapes_rec(index)
    iterator.min_depth = 1
    iterator.max_depth = 1
    while not iterator.at_end():
        shape = iterator.shape()
        if shape.is_text():
            text = shape.text.transformed(iterator.trans())
            labels.append((text.string, db.Point(text.x, text.y)))
        elif not texts:
            region.insert(shape.polygon.transformed(iterator.trans()))
        iterator.next()
    return labels if texts else region


def check_boundary(placed, chip, macro, to_gds):
    width, height = macro["size"]
    origin_x, origin_y = macro["origin"]
    expected = db.Box(-origin_x, -origin_y, width - origin_x, height - origin_y).transformed(to_gds)
    expected = expected.transformed(PLACEMENT)
    boundary = block_shapes(placed, chip, BOUNDARY)
    if boundary.count() != 1 or not (boundary ^ db.Region(expected)).is_empty():
        fault(f"boundary {where(boundary.bbox())}, the abstract's SIZE and ORIGIN give {where(expected)}")
    else:
        print(f"check_chip_gds: boundary {where(expected)} equals the abstract's SIZE and ORIGIN")
    return expected


def check_pins(placed, chip, macro, to_gds):
    expected = {layer: db.Region() for layer in GDS_LAYERS}
    rectangles = 0
    for name, pin in macro["pins"].items():
        for layer, box in pin["rectangles"]:
            if layer not in GDS_LAYERS:
                fault(f"pin {name} is on {layer}, which has no GDS layer here")
                continue
            expected[layer].insert(box.transformed(to_gds).transformed(PLACEMENT))
            rectangles += 1

    labels = {}
    for layer, number in GDS_LAYERS.items():
        pin_region = block_shapes(placed, chip, (number, PIN_DATATYPE))
        drawing = block_shapes(placed, chip, (number, DRAWING_DATATYPE))
        moved = pin_region ^ expected[layer]
        if not moved.is_empty():
            fault(f"{layer}: pin shapes in the GDS and in the abstract differ in {moved.count()} "
                  f"pieces, first at {where(moved.bbox())}")
        bare = expected[layer] - drawing
        if not bare.is_empty():
            fault(f"{layer}: {bare.count()} pieces of the abstract's pins have no drawn metal, first at {where(bare.bbox())}")
        for text, point in block_shapes(placed, chip, (number, LABEL_DATATYPE), texts=True):
            labels.setdefault(text, []).append((layer, point))

    labelled = 0
    for name, pin in sorted(macro["pins"].items()):
        boxes = [(layer, box.transformed(to_gds).transformed(PLACEMENT)) for layer, box in pin["rectangles"]]
        found = labels.pop(name, [])
        for layer, point in found:
            if not any(layer == box_layer and box.contains(point) for box_layer, box in boxes):
                fault(f"label {name} at {where(db.Box(point, point))} on {layer} lies on none of the pin's shapes")
        if not found:
            fault(f"pin {name} has no label")
        else:
            labelled += 1
    for name, found in sorted(labels.items()):
        fault(f"label {name} on {found[0][0]} at {where(db.Box(found[0][1], found[0][1]))} names no pin of the abstract")
    print(f"check_chip_gds: {len(macro['pins'])} pins, {rectangles} pin rectangles and {labelled} labelled "
          f"pins compared")


def check_straps(placed, chip, macro, to_gds, boundary, straps, west, east):
    number = GDS_LAYERS["met5"]
    drawing = block_shapes(placed, chip, (number, DRAWING_DATATYPE))
    pin_region = block_shapes(placed, chip, (number, PIN_DATATYPE))
    width = macro["size"][0]

    def placed_box(x1, y1, x2, y2):
        return db.Box(x1, y1, x2, y2).transformed(PLACEMENT)

    lef_ends = {}
    for name, pin in macro["pins"].items():
        for layer, box in pin["rectangles"]:
            if layer == "met5":
                lef_ends.setdefault(name, db.Region()).insert(box.transformed(to_gds).transformed(PLACEMENT))

    ends = 0
    for net, centre, strap_width in straps:
        low, high = centre - strap_width // 2, centre + strap_width // 2
        strap = placed_box(0, low, width, high)
        if not (db.Region(strap) - drawing).is_empty():
            fault(f"{net} strap at y {centre / 1000:.2f} um does not run the full width of the die on met5")
        for side, (x1, x2) in (("west", west), ("east", east)):
            end = db.Region(placed_box(x1, low, x2, high))
            if not (end - pin_region).is_empty() or not (end - drawing).is_empty():
                fault(f"{net} strap at y {centre / 1000:.2f} um has no met5 pin shape over drawn metal "
                      f"at its {side} end")
            if not (end - lef_ends.get(net, db.Region())).is_empty():
                fault(f"{net} strap at y {centre / 1000:.2f} um has no {side} end shape in the abstract")
            else:
                ends += 1

    # Every strap end at the die edges must be one that the notes give.
    edges = db.Region()
    for x1, x2 in (west, east):
        edges.insert(placed_box(x1, 0, x2, macro["size"][1]))
    documented = db.Region()
    for _, centre, strap_width in straps:
        for x1, x2 in (west, east):
            documented.insert(placed_box(x1, centre - strap_width // 2, x2, centre + strap_width // 2))
    undocumented = (drawing & edges) - documented
    if not undocumented.is_empty():
        fault(f"met5 at the west or east edge outside the documented straps, first at {where(undocumented.bbox())}")
    outside = drawing - db.Region(boundary)
    if not outside.is_empty():
        fault(f"met5 outside the boundary at {where(outside.bbox())}")
    print(f"check_chip_gds: {len(straps)} met5 straps and {ends} strap ends at the west and east edges compared")


# ============================================================================
# Geometry against another GDS
# ============================================================================

def compare_geometry(layout, path, threads):
    reference = db.Layout()
    reference.read(path)
    store = db.DeepShapeStore()
    store.threads = threads
    top, other = layout.top_cell(), reference.top_cell()
    keys = layer_keys(layout, reference)
    for key in keys:
        index, other_index = layout.find_layer(*key), reference.find_layer(*key)
        region = db.Region(top.begin_shapes_rec(index), store) if index is not None else db.Region()
        other_region = db.Region(other.begin_shapes_rec(other_index), store) if other_index is not None else db.Region()
        difference = region ^ other_region
        texts = flat_texts(layout, top, index)
        other_texts = flat_texts(reference, other, other_index)
        if not difference.is_empty():
            fault(f"layer {key[0]}/{key[1]} differs from {path} in {difference.count()} pieces")
        if texts != other_texts:
            fault(f"labels on {key[0]}/{key[1]} differ from {path}")
    print(f"check_chip_gds: {len(keys)} layers compared flat with {path}")


def flat_texts(layout, top, index):
    if index is None:
        return []
    texts = []
    iterator = top.begin_shapes_rec(index)
    iterator.shape_flags = db.Shapes.STexts
    while not iterator.at_end():
        text = iterator.shape().text.transformed(iterator.trans())
        texts.append((text.string, text.x, text.y))
        iterator.next()
    return sorted(texts)


def main():
    arguments = parse_arguments()
    macro = read_lef(arguments.lef)
    straps, west, east = read_straps(arguments.integration)
    to_gds = lef_to_gds(macro)

    layout = db.Layout()
    layout.read(arguments.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"check_chip_gds: expected one top cell, found {[cell.name for cell in tops]}")
    top = tops[0]
    if top.name != macro["foreign"][0]:
        fault(f"top cell {top.name}, the abstract's foreign cell is {macro['foreign'][0]}")

    check_cells(layout, top, arguments.kit_gds, f"{top.name}_")

    placed, chip = place_block(top.name, arguments.gds, arguments.work)
    boundary = check_boundary(placed, chip, macro, to_gds)
    check_pins(placed, chip, macro, to_gds)
    check_straps(placed, chip, macro, to_gds, boundary, straps, west, east)

    if arguments.same_geometry_as:
        compare_geometry(layout, arguments.same_geometry_as, arguments.threads)

    for message in faults[:30]:
        print(f"check_chip_gds: {message}")
    if faults:
        print(f"CHECK_CHIP_GDS FAIL: {len(faults)} differences")
        sys.exit(1)
    print("CHECK_CHIP_GDS PASS")


if __name__ == "__main__":
    main()
