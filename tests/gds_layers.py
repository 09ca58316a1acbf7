# ============================================================================
# gds_layers.py : two GDS files compared layer by layer
# ============================================================================

import argparse
import collections
import os
import sys
import time

import klayout.db as db

# ============================================================================
# Layer rule
# ============================================================================

# Layers that a metal-only revision must leave exactly as they are: the wells,
# diffusion, implants, poly, npc and licon1, with their pin and label
# datatypes, and the marker layers that only the kit's cells and the SRAM
# carry. Any layer named in neither table is held to the same rule.
FRONT_END_LAYERS = {
    "nwell": (64, 20),
    "nwell.pin": (64, 16),
    "nwell.label": (64, 5),
    "dnwell": (64, 18),
    "pwell": (64, 44),
    "pwell.pin": (122, 16),
    "pwell.label": (64, 59),
    "hvi": (75, 20),
    "diff": (65, 20),
    "diff.pin": (65, 16),
    "diff.label": (65, 6),
    "tap": (65, 44),
    "tap.pin": (65, 48),
    "tap.label": (65, 5),
    "nsdm": (93, 44),
    "psdm": (94, 20),
    "lvtn": (125, 44),
    "hvtp": (78, 44),
    "hvtr": (18, 20),
    "hvntm": (125, 20),
    "poly": (66, 20),
    "poly.pin": (66, 16),
    "poly.label": (66, 5),
    "poly.gate": (66, 9),
    "poly.short": (66, 15),
    "poly.model": (66, 83),
    "npc": (95, 20),
    "licon1": (66, 44),
    "cfom.maskAdd": (22, 21),
    "cfom.maskDrop": (22, 22),
    "cp1m.maskAdd": (33, 43),
    "cp1m.maskDrop": (33, 42),
    "areaid.core": (81, 2),
    "areaid.standardc": (81, 4),
    "areaid.lowTapDensity": (81, 14),
    "areaid.diode": (81, 23),
    "text": (83, 44),
    "prBoundary": (235, 4),
    "prBoundary.drawing": (235, 0),
}

# Layer numbers from li1 to met5, on which a metal-only revision may differ,
# and the datatypes that they carry
INTERCONNECT_LAYERS = {67: "li1", 68: "met1", 69: "met2", 70: "met3", 71: "met4", 72: "met5"}
CUT_LAYERS = {67: "mcon", 68: "via", 69: "via2", 70: "via3", 71: "via4"}
CUT_DATATYPE = 44
PURPOSES = {20: "", 16: ".pin", 5: ".label", 10: ".blockage", 13: ".res", 14: ".cut", 15: ".short",
            23: ".net", 4: ".boundary", 25: ".probe"}

FRONT_END_NAMES = {key: name for name, key in FRONT_END_LAYERS.items()}

# XOR pieces above which the shape count stays the deep one, unmerged
FLAT_COUNT_LIMIT = 1000000

faults = []


def fault(message):
    faults.append(message)


def layer_name(key):
    number, datatype = key
    if key in FRONT_END_NAMES:
        return FRONT_END_NAMES[key]
    if number in CUT_LAYERS and datatype == CUT_DATATYPE:
        return CUT_LAYERS[number]
    if number in INTERCONNECT_LAYERS and datatype in PURPOSES:
        return INTERCONNECT_LAYERS[number] + PURPOSES[datatype]
    if number in INTERCONNECT_LAYERS:
        return f"{INTERCONNECT_LAYERS[number]}.{datatype}"
    return "-"


def layer_class(key):
    if key[0] in INTERCONNECT_LAYERS:
        return "metal"
    if key in FRONT_END_NAMES:
        return "front end"
    return "other"


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, help="GDS of the revision that the candidate is made from")
    parser.add_argument("--candidate", required=True, help="GDS under test")
    parser.add_argument("--threads", type=int, default=4)
    return parser.parse_args()


# ============================================================================
# Reading
# ============================================================================

def read_gds(role, path):
    start = time.time()
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        print(f"GDS_LAYERS FAIL: the {role} GDS {path} cannot be read: {error}")
        sys.exit(1)
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"GDS_LAYERS FAIL: the {role} GDS {path} has the top cells {[cell.name for cell in tops]}")
        sys.exit(1)
    print(f"gds_layers: {role:9s} {path}: top cell {tops[0].name}, {layout.cells()} cells, "
          f"read in {time.time() - start:.1f} s")
    return layout, tops[0]


def present_layers(layout, top):
    """Index of every layer that holds a shape or a label under the top cell."""
    present = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if not top.begin_shapes_rec(index).at_end():
            present[(info.layer, info.datatype)] = index
    return present


def flat_labels(top, index):
    labels = collections.Counter()
    if index is None:
        return labels
    iterator = top.begin_shapes_rec(index)
    iterator.shape_flags = db.Shapes.STexts
    while not iterator.at_end():
        text = iterator.shape().text.transformed(iterator.trans())
        labels[(text.string, text.x, text.y)] += 1
        iterator.next()
    return labels


# ============================================================================
# Flattened layers
# ============================================================================

def compare_layers(reference, reference_top, candidate, candidate_top, threads):
    store = db.DeepShapeStore()
    store.threads = threads
    reference_layers = present_layers(reference, reference_top)
    candidate_layers = present_layers(candidate, candidate_top)
    keys = sorted(set(reference_layers) | set(candidate_layers))
    um2 = reference.dbu * reference.dbu

    rows = []
    for key in keys:
        start = time.time()
        reference_index = reference_layers.get(key)
        candidate_index = candidate_layers.get(key)
        name, kind = layer_name(key), layer_class(key)

        if reference_index is None or candidate_index is None:
            status = "reference only" if candidate_index is None else "candidate only"
            fault(f"{name} {key[0]}/{key[1]} is in the {status.split()[0]} GDS only")
            rows.append((name, key, kind, status, "-", "-", "-", time.time() - start))
            continue

        reference_region = db.Region(reference_top.begin_shapes_rec(reference_index), store)
        candidate_region = db.Region(candidate_top.begin_shapes_rec(candidate_index), store)
        difference = reference_region ^ candidate_region
        area = difference.area() * um2

        # The deep XOR can leave one changed shape in several pieces where the
        # shapes of cells and routing overlap, so the pieces are counted again
        # flat and merged unless there are too many.
        pieces = difference.count()
        if 0 < pieces <= FLAT_COUNT_LIMIT:
            flat = difference.dup()
            flat.flatten()
            pieces = flat.merged().count()

        reference_labels = flat_labels(reference_top, reference_index)
        candidate_labels = flat_labels(candidate_top, candidate_index)
        moved = sum(((reference_labels - candidate_labels) + (candidate_labels - reference_labels)).values())
        labels = "-" if not reference_labels and not candidate_labels else (
            f"{moved} differ" if moved else f"{sum(reference_labels.values())} same")

        status = "identical" if pieces == 0 and moved == 0 else "differs"
        if status == "differs" and kind != "metal":
            fault(f"{name} {key[0]}/{key[1]} ({kind}) differs: {pieces} XOR shapes, {area:.3f} um2, "
                  f"{moved} labels")
        rows.append((name, key, kind, status, f"{area:.3f}", str(pieces), labels, time.time() - start))
    return rows


def print_table(rows):
    header = ("layer", "gds", "class", "result", "xor um2", "xor shapes", "labels", "time s")
    lines = [header] + [(name, f"{key[0]}/{key[1]}", kind, status, area, pieces, labels, f"{seconds:.1f}")
                        for name, key, kind, status, area, pieces, labels, seconds in rows]
    widths = [max(len(line[column]) for line in lines) for column in range(len(header))]
    for line in lines:
        cells = [line[0].ljust(widths[0]), line[1].ljust(widths[1]), line[2].ljust(widths[2]),
                 line[3].ljust(widths[3])] + [line[column].rjust(widths[column]) for column in range(4, len(line))]
        print("gds_layers:   " + "  ".join(cells))


# ============================================================================
# Cell library
# ============================================================================

def layer_keys(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype): index
            for index in layout.layer_indexes()}


def own_content(layout, cell, keys):
    """The cell's own shapes, labels and placements, without its children."""
    shapes = {}
    labels = {}
    for key, index in keys.items():
        own = cell.shapes(index)
        if own.is_empty():
            continue
        region = db.Region(own)
        if not region.is_empty():
            shapes[key] = region
        texts = sorted((shape.text.string, shape.text.x, shape.text.y) for shape in own.each(db.Shapes.STexts))
        if texts:
            labels[key] = texts
    placements = sorted((instance.cell.name, str(instance.cplx_trans), str(instance.a), str(instance.b),
                         instance.na, instance.nb) for instance in cell.each_inst())
    return shapes, labels, placements


def carries_front_end(layout, cell, keys):
    return any(layer_class(key) != "metal" and not cell.bbox(index).empty() for key, index in keys.items())


def compare_cells(reference, reference_top, candidate, candidate_top):
    reference_keys = layer_keys(reference)
    candidate_keys = layer_keys(candidate)
    reference_cells = {cell.name: cell for cell in reference.each_cell()
                       if cell.cell_index() != reference_top.cell_index()}
    candidate_cells = {cell.name: cell for cell in candidate.each_cell()
                       if cell.cell_index() != candidate_top.cell_index()}

    if reference_top.name != candidate_top.name:
        fault(f"top cell {candidate_top.name}, the reference's is {reference_top.name}")

    metal_only = []
    for role, own, other, keys, layout in (("reference", reference_cells, candidate_cells, reference_keys, reference),
                                           ("candidate", candidate_cells, reference_cells, candidate_keys, candidate)):
        for name in sorted(set(own) - set(other)):
            if carries_front_end(layout, own[name], keys):
                fault(f"cell {name}, which carries front-end layers, is in the {role} GDS only")
            else:
                metal_only.append(f"{name} ({role} only)")

    common = sorted(set(reference_cells) & set(candidate_cells))
    changed = 0
    for name in common:
        reference_cell, candidate_cell = reference_cells[name], candidate_cells[name]
        reference_shapes, reference_labels, reference_placements = own_content(reference, reference_cell,
                                                                                reference_keys)
        candidate_shapes, candidate_labels, candidate_placements = own_content(candidate, candidate_cell,
                                                                                candidate_keys)
        differences = []
        for key in sorted(set(reference_shapes) | set(candidate_shapes)):
            difference = reference_shapes.get(key, db.Region()) ^ candidate_shapes.get(key, db.Region())
            if not difference.is_empty():
                differences.append(f"shapes on {layer_name(key)} {key[0]}/{key[1]}")
        for key in sorted(set(reference_labels) | set(candidate_labels)):
            if reference_labels.get(key) != candidate_labels.get(key):
                differences.append(f"labels on {layer_name(key)} {key[0]}/{key[1]}")
        if reference_placements != candidate_placements:
            differences.append("placed cells")
        if not differences:
            continue
        changed += 1

        # A kit cell or an SRAM part that changed in any layer is no metal-only
        # change, even where the flattened layers let it pass as routing.
        if carries_front_end(reference, reference_cell, reference_keys) or \
                carries_front_end(candidate, candidate_cell, candidate_keys):
            fault(f"cell {name} differs in {', '.join(differences)}")
        else:
            metal_only.append(f"{name} ({', '.join(differences)})")

    print(f"gds_layers: child cells: {len(common)} in both, {len(set(reference_cells) - set(candidate_cells))} "
          f"in the reference only, {len(set(candidate_cells) - set(reference_cells))} in the candidate only, "
          f"{changed} in both with different content")
    for entry in metal_only:
        print(f"gds_layers: metal-only cell {entry}")


def device_placements(layout, top):
    """Placements in the top cell of the cells that carry front-end layers."""
    keys = layer_keys(layout)
    devices = {cell.cell_index() for cell in layout.each_cell()
               if cell.cell_index() != top.cell_index() and carries_front_end(layout, cell, keys)}
    placements = collections.Counter()
    for instance in top.each_inst():
        if instance.cell_index in devices:
            placements[(instance.cell.name, str(instance.cplx_trans), str(instance.a), str(instance.b),
                        instance.na, instance.nb)] += 1
    return placements


def compare_placements(reference, reference_top, candidate, candidate_top):
    reference_placements = device_placements(reference, reference_top)
    candidate_placements = device_placements(candidate, candidate_top)
    removed = sum((reference_placements - candidate_placements).values())
    added = sum((candidate_placements - reference_placements).values())
    print(f"gds_layers: cells with front-end layers placed in the top: {sum(reference_placements.values())} "
          f"in the reference, {sum(candidate_placements.values())} in the candidate, {removed} of the "
          f"reference's placements missing from the candidate, {added} of the candidate's from the reference")


# ============================================================================
# Main
# ============================================================================

def main():
    arguments = parse_arguments()
    threads = min(arguments.threads, 4)
    start = time.time()

    for role, path in (("reference", arguments.reference), ("candidate", arguments.candidate)):
        if not path or not os.path.isfile(path):
            print(f"GDS_LAYERS FAIL: the {role} GDS '{path}' does not exist")
            sys.exit(1)
    reference, reference_top = read_gds("reference", arguments.reference)
    candidate, candidate_top = read_gds("candidate", arguments.candidate)
    if reference.dbu != candidate.dbu:
        print(f"GDS_LAYERS FAIL: database units {reference.dbu} um and {candidate.dbu} um")
        sys.exit(1)

    rows = compare_layers(reference, reference_top, candidate, candidate_top, threads)
    print(f"gds_layers: {len(rows)} layers of the flattened top cells compared with {threads} threads "
          f"in {sum(row[-1] for row in rows):.1f} s")
    print_table(rows)

    compare_cells(reference, reference_top, candidate, candidate_top)
    compare_placements(reference, reference_top, candidate, candidate_top)

    metal = [name for name, key, kind, status, *_ in rows if kind == "metal" and status != "identical"]
    print(f"gds_layers: metal and via layers that differ: {' '.join(metal) if metal else 'none'}")
    print(f"gds_layers: {time.time() - start:.1f} s in all")

    for message in faults[:40]:
        print(f"gds_layers: {message}")
    if faults:
        print(f"GDS_LAYERS FAIL: differences that a metal-only revision cannot have: {len(faults)}")
        sys.exit(1)
    print("GDS_LAYERS PASS")


if __name__ == "__main__":
    main()
