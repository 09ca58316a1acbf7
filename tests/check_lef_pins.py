# ============================================================================
# check_lef_pins.py : LEF abstract and pin order against the DEF
# ============================================================================

import argparse
import csv
import sys

import klayout.db as db

ROUTING_LAYERS = ["li1", "met1", "met2", "met3", "met4", "met5"]

# Rotation of a DEF pin's shapes about its placement point
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
}

faults = []


def fault(message):
    faults.append(message)


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="abstract under test")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--pins", required=True, help="pin order file under test")
    parser.add_argument("--library-lef", action="append", required=True,
                        help="technology, cell and macro LEFs of the DEF, technology first")
    return parser.parse_args()


def box(x1, y1, x2, y2):
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


# ============================================================================
# Abstract
# ============================================================================

def read_lef(path):
    """Macro size, pins and obstructions, in database units (1 nm)."""
    macro = {"pins": {}, "obstructions": {}, "size": None, "name": None}
    scope = []
    layer = None
    pin = None
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.replace(";", " ; ").split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            if keyword == "MACRO":
                macro["name"] = words[1]
                scope = ["MACRO"]
            elif keyword == "PIN" and scope == ["MACRO"]:
                pin = {"direction": None, "use": None, "rectangles": []}
                macro["pins"][words[1]] = pin
                scope = ["MACRO", "PIN"]
            elif keyword == "PORT" and scope == ["MACRO", "PIN"]:
                scope = ["MACRO", "PIN", "PORT"]
            elif keyword == "OBS" and scope == ["MACRO"]:
                scope = ["MACRO", "OBS"]
            elif keyword == "END":
                if scope == ["MACRO", "PIN", "PORT"]:
                    scope = ["MACRO", "PIN"]
                elif scope in (["MACRO", "PIN"], ["MACRO", "OBS"]):
                    scope = ["MACRO"]
                elif scope == ["MACRO"] and len(words) > 1 and words[1] == macro["name"]:
                    scope = []
            elif keyword == "SIZE" and scope == ["MACRO"]:
                macro["size"] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
            elif keyword == "DIRECTION" and scope == ["MACRO", "PIN"]:
                pin["direction"] = words[1]
            elif keyword == "USE" and scope == ["MACRO", "PIN"]:
                pin["use"] = words[1]
            elif keyword == "LAYER" and scope[-1:] in (["PORT"], ["OBS"]):
                layer = words[1]
            elif keyword == "RECT" and scope[-1:] in (["PORT"], ["OBS"]):
                x1, y1, x2, y2 = (round(float(value) * 1000) for value in words[1:5])
                if scope[-1] == "PORT":
                    pin["rectangles"].append((layer, box(x1, y1, x2, y2)))
                else:
                    macro["obstructions"].setdefault(layer, []).append(box(x1, y1, x2, y2))
            elif scope[-1:] in (["PORT"], ["OBS"]):
                sys.exit(f"check_lef_pins: {path}:{number}: cannot read '{line.strip()}'")
    if macro["name"] is None or macro["size"] is None:
        sys.exit(f"check_lef_pins: {path} holds no macro with a size")
    return macro


# ============================================================================
# Routed DEF
# ============================================================================

def read_def_pins(path):
    """Die area and pins, in database units."""
    pins = {}
    die = None
    section = False
    statement = []
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "DIEAREA":
                numbers = [int(value) for value in words if value.lstrip("-").isdigit()]
                die = box(*numbers[:4])
            if words[0] == "PINS":
                section = True
                continue
            if words[:2] == ["END", "PINS"]:
                break
            if not section:
                continue
            statement.extend(words)
            if statement[-1] == ";":
                name, pin = parse_def_pin(statement)
                pins[name] = pin
                statement = []
    if die is None or not pins:
        sys.exit(f"check_lef_pins: no DIEAREA or PINS in {path}")
    return die, pins


def parse_def_pin(words):
    name = words[1]
    pin = {"direction": None, "use": None, "rectangles": []}
    ports = []
    index = 2
    while index < len(words):
        word = words[index]
        if word == "DIRECTION":
            pin["direction"] = words[index + 1]
        elif word == "USE":
            pin["use"] = words[index + 1]
        if word == "PORT" or (word == "LAYER" and not ports):
            ports.append({"rectangles": [], "origin": None})
        if word == "LAYER":
            start = words.index("(", index)
            numbers = [int(value) for value in words[start:start + 8] if value not in "()"]
            ports[-1]["rectangles"].append((words[index + 1], numbers))
            index = start + 8
            continue
        if word in ("PLACED", "FIXED", "COVER"):
            orientation = words[index + 5]
            if orientation not in ORIENTATIONS:
                sys.exit(f"check_lef_pins: pin {name} has orientation {orientation}")
            ports[-1]["origin"] = (int(words[index + 2]), int(words[index + 3]), orientation)
            index += 6
            continue
        index += 1
    for port in ports:
        if port["origin"] is None:
            sys.exit(f"check_lef_pins: pin {name} has a port without placement")
        x0, y0, orientation = port["origin"]
        turn = ORIENTATIONS[orientation]
        for layer, (x1, y1, x2, y2) in port["rectangles"]:
            ax, ay = turn(x1, y1)
            bx, by = turn(x2, y2)
            pin["rectangles"].append((layer, box(x0 + ax, y0 + ay, x0 + bx, y0 + by)))
    return name, pin


def read_def_layers(path, library_lefs):
    """Every shape of the routed block on each routing layer, cells included."""
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = library_lefs
    config.read_lef_with_def = False
    config.macro_resolution_mode = 1
    layout = db.Layout()
    layout.read(path, options)
    top = layout.top_cell()
    layers = {name: db.Region() for name in ROUTING_LAYERS}
    for index in layout.layer_indexes():
        name = layout.get_info(index).name
        layer, _, purpose = name.partition(".")
        if layer in layers and purpose != "LABEL":
            layers[layer].insert(db.Region(top.begin_shapes_rec(index)))
    return layers


# ============================================================================
# Comparisons
# ============================================================================

def compare_pins(macro, die, def_pins):
    die_size = (die[2] - die[0], die[3] - die[1])
    if macro["size"] != die_size:
        fault(f"abstract size {macro['size']} differs from the die {die_size}")

    lef_pins = macro["pins"]
    for name in sorted(set(def_pins) - set(lef_pins)):
        fault(f"pin {name} is in the DEF but not in the abstract")
    for name in sorted(set(lef_pins) - set(def_pins)):
        fault(f"pin {name} is in the abstract but not in the DEF")

    rectangles = 0
    for name in sorted(set(def_pins) & set(lef_pins)):
        lef_pin, def_pin = lef_pins[name], def_pins[name]
        for key in ("direction", "use"):
            if lef_pin[key] != def_pin[key]:
                fault(f"pin {name}: {key} {lef_pin[key]} in the abstract, {def_pin[key]} in the DEF")
        # The abstract's origin is the die's lower left corner.
        shifted = sorted((layer, (x1 - die[0], y1 - die[1], x2 - die[0], y2 - die[1]))
                         for layer, (x1, y1, x2, y2) in def_pin["rectangles"])
        if sorted(lef_pin["rectangles"]) != shifted:
            fault(f"pin {name}: rectangles {sorted(lef_pin['rectangles'])[:3]} in the abstract, "
                  f"{shifted[:3]} in the DEF")
        rectangles += len(shifted)
    print(f"check_lef_pins: {len(lef_pins)} pins and {rectangles} pin rectangles compared")


def compare_obstructions(macro, die, def_layers):
    for layer in ROUTING_LAYERS:
        blocked = db.Region()
        for x1, y1, x2, y2 in macro["obstructions"].get(layer, []):
            blocked.insert(db.Box(x1 + die[0], y1 + die[1], x2 + die[0], y2 + die[1]))
        for pin in macro["pins"].values():
            for pin_layer, (x1, y1, x2, y2) in pin["rectangles"]:
                if pin_layer == layer:
                    blocked.insert(db.Box(x1 + die[0], y1 + die[1], x2 + die[0], y2 + die[1]))
        shapes = def_layers[layer]
        if shapes.is_empty():
            fault(f"the DEF has no shapes on {layer}")
            continue
        uncovered = shapes - blocked
        if not uncovered.is_empty():
            fault(f"{layer}: {uncovered.count()} pieces of the block's metal lie outside the "
                  f"abstract's obstructions and pins, first at {uncovered.bbox()}")
        outside = blocked - db.Region(db.Box(*die))
        if not outside.is_empty():
            fault(f"{layer}: obstructions reach outside the die at {outside.bbox()}")
        print(f"check_lef_pins: {layer}: {shapes.count()} shapes of the DEF, "
              f"{len(macro['obstructions'].get(layer, []))} obstruction rectangles")


def compare_pin_order(path, die, def_pins):
    listed = {}
    with open(path, newline="") as source:
        rows = list(csv.DictReader(source))
    if not rows or list(rows[0].keys()) != ["pin", "side", "layer", "x_um", "y_um"]:
        fault(f"{path} lacks the header pin,side,layer,x_um,y_um")
        return
    for row in rows:
        listed.setdefault(row["pin"], []).append(row)

    signals = {name: pin for name, pin in def_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(set(signals) ^ set(listed)):
        fault(f"pin {name} is in only one of the DEF and the pin order file")
    for name in sorted(set(signals) & set(listed)):
        expected = []
        for layer, (x1, y1, x2, y2) in signals[name]["rectangles"]:
            sides = [side for side, on_edge in (("west", x1 == die[0]), ("east", x2 == die[2]),
                                                ("south", y1 == die[1]), ("north", y2 == die[3])) if on_edge]
            expected.append((layer, "/".join(sides), round((x1 + x2) / 2), round((y1 + y2) / 2)))
        found = [(row["layer"], row["side"], round(float(row["x_um"]) * 1000), round(float(row["y_um"]) * 1000))
                 for row in listed[name]]
        if sorted(expected) != sorted(found):
            fault(f"pin {name}: {found} in the pin order file, {expected} in the DEF")
    print(f"check_lef_pins: {len(rows)} rows of the pin order file compared")


def main():
    arguments = parse_arguments()
    macro = read_lef(arguments.lef)
    die, def_pins = read_def_pins(arguments.def_file)
    compare_pins(macro, die, def_pins)
    compare_pin_order(arguments.pins, die, def_pins)
    compare_obstructions(macro, die, read_def_layers(arguments.def_file, arguments.library_lef))

    for message in faults[:30]:
        print(f"check_lef_pins: {message}")
    if faults:
        print(f"CHECK_LEF_PINS FAIL: {len(faults)} differences")
        sys.exit(1)
    print("CHECK_LEF_PINS PASS")


if __name__ == "__main__":
    main()
