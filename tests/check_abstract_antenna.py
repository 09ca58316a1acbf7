# ============================================================================
# check_abstract_antenna.py : abstract's antenna figures against the routed DEF
# ============================================================================

import argparse
import math
import sys

import klayout.db as db

# Antenna figures of a pin in the abstract
GATE_KEYWORDS = {"ANTENNAGATEAREA"}
DIFF_KEYWORDS = {"ANTENNADIFFAREA"}
PARTIAL_KEYWORDS = {"ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALMETALSIDEAREA", "ANTENNAPARTIALCUTAREA"}
RATIO_KEYWORDS = {"ANTENNAMAXAREACAR", "ANTENNAMAXSIDEAREACAR", "ANTENNAMAXCUTCAR"}
FIGURE_KEYWORDS = GATE_KEYWORDS | DIFF_KEYWORDS | PARTIAL_KEYWORDS | RATIO_KEYWORDS

# The abstract prints six decimals.
TOLERANCE = 2e-6

faults = []


def fault(message):
    faults.append(message)


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="abstract under test")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--library-lef", action="append", required=True,
                        help="technology, cell and macro LEFs of the DEF, technology first")
    return parser.parse_args()


# Block headers of LEF, which stand on a line of their own without a semicolon
HEADERS = {"LAYER", "VIA", "VIARULE", "SITE", "MACRO", "PIN", "PORT", "OBS", "END", "UNITS",
           "PROPERTYDEFINITIONS", "NONDEFAULTRULE"}


def lef_statements(path):
    """Statements of a LEF file as word lists, with their line numbers and
    whether each is a block header."""
    statement = []
    start = None
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split("#", 1)[0].replace(";", " ; ").split()
            if not statement and words and words[0] in HEADERS and ";" not in words:
                yield number, words, True
                continue
            for word in words:
                if start is None:
                    start = number
                if word == ";":
                    yield start, statement, False
                    statement = []
                    start = None
                else:
                    statement.append(word)


# ============================================================================
# Library LEFs
# ============================================================================

def read_technology(path):
    """Routing and cut layers from the bottom up, with their thickness and ratio rules."""
    layers = []
    layer = None
    for _, words, header in lef_statements(path):
        if not words:
            continue
        if header and words[0] == "LAYER" and layer is None:
            layer = {"name": words[1], "type": None, "thickness": 0.0, "rules": {}}
        elif layer is not None and header and words[0] == "END" and words[1:] == [layer["name"]]:
            if layer["type"] in ("ROUTING", "CUT"):
                layers.append(layer)
            layer = None
        elif layer is not None and words[0] == "TYPE":
            layer["type"] = words[1]
        elif layer is not None and words[0] == "THICKNESS":
            layer["thickness"] = float(words[1])
        elif layer is not None and words[0].startswith("ANTENNA") and "PWL" in words:
            numbers = [float(word) for word in words[2:] if word not in ("(", ")", "PWL")]
            layer["rules"][words[0]] = list(zip(numbers[0::2], numbers[1::2]))
    # Cut layers below the first routing layer (licon) join nothing routed.
    while layers and layers[0]["type"] != "ROUTING":
        layers.pop(0)
    if not layers:
        sys.exit(f"check_abstract_antenna: no routing layers in {path}")
    return layers


def read_library_pins(paths):
    """Gate and diffusion area of every pin of every cell and macro."""
    pins = {}
    for path in paths:
        macro = None
        pin = None
        for _, words, header in lef_statements(path):
            if not words:
                continue
            if header and words[0] == "MACRO":
                macro = words[1]
            elif header and words[0] == "PIN" and macro is not None:
                pin_name = words[1]
                pin = {"direction": None, "gate": 0.0, "diff": 0.0}
                pins[(macro, pin_name)] = pin
            elif header and words[0] == "END" and pin is not None and words[1:] == [pin_name]:
                pin = None
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] in GATE_KEYWORDS:
                pin["gate"] = max(pin["gate"], float(words[1]))
            elif pin is not None and words[0] in DIFF_KEYWORDS:
                pin["diff"] = max(pin["diff"], float(words[1]))
    return pins


# ============================================================================
# Abstract
# ============================================================================

def read_abstract(path):
    """Direction and antenna figures of each pin of the abstract."""
    pins = {}
    pin = None
    scope = None
    for number, words, header in lef_statements(path):
        if not words:
            continue
        if header and words[0] == "PIN":
            pin = {"direction": None, "use": None, "model": None, "figures": {}}
            pins[words[1]] = pin
            scope = "PIN"
        elif header and words[0] == "PORT":
            scope = "PORT"
        elif header and words[0] == "END":
            scope = "PIN" if scope == "PORT" else None
        elif scope == "PIN" and words[0] == "DIRECTION":
            pin["direction"] = words[1]
        elif scope == "PIN" and words[0] == "USE":
            pin["use"] = words[1]
        elif scope == "PIN" and words[0] == "ANTENNAMODEL":
            pin["model"] = words[1]
        elif scope == "PIN" and words[0] in FIGURE_KEYWORDS:
            if len(words) != 4 or words[2] != "LAYER":
                sys.exit(f"check_abstract_antenna: {path}:{number}: cannot read '{' '.join(words)}'")
            figures = pin["figures"].setdefault(words[0], {})
            if words[3] in figures:
                sys.exit(f"check_abstract_antenna: {path}:{number}: {words[0]} twice on {words[3]}")
            figures[words[3]] = float(words[1])
        elif scope == "PIN" and words[0].startswith("ANTENNA"):
            sys.exit(f"check_abstract_antenna: {path}:{number}: unknown figure {words[0]}")
    if not pins:
        sys.exit(f"check_abstract_antenna: {path} holds no pins")
    return pins


# ============================================================================
# Routed DEF
# ============================================================================

def read_def_nets(path):
    """Masters of the components, and the connections of every net that has a block pin."""
    masters = {}
    nets = {}
    section = None
    statement = []
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if section is None and words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
                continue
            if section and words[:2] == ["END", section]:
                section = None
                continue
            if section is None:
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            if section == "COMPONENTS":
                masters[statement[1]] = statement[2]
            else:
                connections = []
                index = 2
                while index + 3 < len(statement) and statement[index] == "(":
                    connections.append((statement[index + 1], statement[index + 2]))
                    index += 4
                if any(owner == "PIN" for owner, _ in connections):
                    nets[statement[1]] = connections
            statement = []
    if not masters or not nets:
        sys.exit(f"check_abstract_antenna: no COMPONENTS or NETS in {path}")
    return masters, nets


def read_def_layout(path, library_lefs):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = library_lefs
    config.read_lef_with_def = False
    config.macro_resolution_mode = 1
    config.produce_net_names = True
    config.net_property_name = 1
    config.produce_pins = True
    config.pin_property_name = 1
    config.produce_lef_pins = True
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_placement_blockages = False
    config.produce_cell_outlines = False
    layout = db.Layout()
    layout.read(path, options)
    return layout


# ============================================================================
# Net geometry
# ============================================================================

class NetGeometry:
    """Merged shapes of one net on each layer, with the connections between them."""

    def __init__(self, layer_names):
        self.layer_names = layer_names
        self.metal = {name: db.Region() for name in layer_names}
        self.pins = {name: db.Region() for name in layer_names}
        self.terminals = []

    def build(self):
        self.nodes = []
        # The instance pins' own shapes count into the metal, as the
        # abstract's cumulative ratios count them.
        for level, name in enumerate(self.layer_names):
            shapes = self.metal[name] + self.pins[name]
            for terminal_level, region, _ in self.terminals:
                if terminal_level == level:
                    shapes += region
            for polygon in shapes.merged().each():
                self.nodes.append((level, db.Region(polygon)))
        self.links = {index: set() for index in range(len(self.nodes))}
        for index, (level, region) in enumerate(self.nodes):
            for other, (other_level, other_region) in enumerate(self.nodes):
                if other_level == level + 1 and not region.interacting(other_region).is_empty():
                    self.links[index].add(other)
                    self.links[other].add(index)
        self.terminal_nodes = []
        for level, region, owner in self.terminals:
            touched = {index for index, (node_level, node_region) in enumerate(self.nodes)
                       if node_level == level and not node_region.interacting(region).is_empty()}
            self.terminal_nodes.append((touched, owner))

    def component(self, seeds, top_level):
        found = set(index for index in seeds if self.nodes[index][0] <= top_level)
        work = list(found)
        while work:
            index = work.pop()
            for other in self.links[index]:
                if other not in found and self.nodes[other][0] <= top_level:
                    found.add(other)
                    work.append(other)
        return found


def collect_geometry(layout, technology, nets, masters, library_pins, bterm_of_net):
    top = layout.top_cell()
    layer_names = [layer["name"] for layer in technology]
    geometry = {net: NetGeometry(layer_names) for net in nets}

    indexes = {}
    for index in layout.layer_indexes():
        layer, _, purpose = layout.get_info(index).name.partition(".")
        if layer in layer_names and purpose in ("", "PIN"):
            indexes[index] = (layer, purpose)

    # Wires and block pins, which the reader marks with the net or pin name
    for index, (layer, purpose) in indexes.items():
        for shape in top.shapes(index).each():
            if shape.is_text():
                continue
            name = shape.property(1)
            if purpose == "" and name in geometry:
                geometry[name].metal[layer].insert(shape.polygon)
            elif purpose == "PIN" and name in bterm_of_net:
                geometry[bterm_of_net[name]].pins[layer].insert(shape.polygon)

    # Vias, which the reader places as cells without a net name. A via
    # belongs to the net whose metal holds its origin.
    via_layers = {}
    for cell in layout.each_cell():
        if cell.name.startswith("VIA_"):
            via_layers[cell.cell_index()] = [(indexes[index][0], index) for index in layout.layer_indexes()
                                             if index in indexes and not cell.shapes(index).is_empty()]
    # A stack of vias with no wire between them joins one via at a time.
    for net, shapes in geometry.items():
        window = db.Region()
        for layer in layer_names:
            window += shapes.metal[layer] + shapes.pins[layer]
        if window.is_empty():
            continue
        candidates = [instance for instance in top.each_overlapping_inst(window.bbox())
                      if instance.cell_index in via_layers]
        joined = True
        while joined:
            joined = False
            for instance in list(candidates):
                origin = db.Region(db.Box(instance.trans.disp.x - 1, instance.trans.disp.y - 1,
                                          instance.trans.disp.x + 1, instance.trans.disp.y + 1))
                layers = via_layers[instance.cell_index]
                if not any(not (shapes.metal[layer] + shapes.pins[layer]).interacting(origin).is_empty()
                           for layer, _ in layers):
                    continue
                for layer, index in layers:
                    shapes.metal[layer].insert(db.Region(instance.cell.shapes(index)).transformed(instance.trans))
                candidates.remove(instance)
                joined = True

    # Instance pins on the net, with their gate and diffusion areas
    wanted = {}
    for net, connections in nets.items():
        for owner, pin in connections:
            if owner != "PIN":
                wanted.setdefault(owner.replace("\\", ""), []).append((net, owner, pin))
    for instance in top.each_inst():
        name = instance.property(1)
        if name is None or name.replace("\\", "") not in wanted:
            continue
        for net, owner, pin in wanted.pop(name.replace("\\", "")):
            master = masters[owner]
            figures = library_pins.get((master, pin))
            if figures is None:
                fault(f"no LEF pin {master}/{pin} for {owner} on net {net}")
                continue
            found = False
            for index, (layer, purpose) in indexes.items():
                if purpose != "PIN":
                    continue
                for shape in instance.cell.shapes(index).each():
                    if shape.property(1) == pin:
                        level = layer_names.index(layer)
                        region = db.Region(shape.polygon).transformed(instance.trans)
                        geometry[net].terminals.append((level, region, (owner, pin, figures)))
                        found = True
            if not found:
                fault(f"no pin shape of {owner}/{pin} ({master}) in the layout")
    for key, items in wanted.items():
        fault(f"instance {key} of net {items[0][0]} is not in the layout")
    return geometry


# ============================================================================
# Figures from the layout
# ============================================================================

def layout_figures(shapes, technology, pin_name):
    """The figures that the abstract should give for one block pin."""
    shapes.build()
    thickness = [layer["thickness"] for layer in technology]
    names = [layer["name"] for layer in technology]
    pin_nodes = {index for index, (level, region) in enumerate(shapes.nodes)
                 if not (region & shapes.pins[names[level]]).is_empty()}
    if not pin_nodes:
        fault(f"pin {pin_name} has no shape on the pin's layers")
        return {}, 0
    pin_level = min(shapes.nodes[index][0] for index in pin_nodes)
    pin_region = {name: shapes.pins[name] for name in names}
    figures = {}

    # The block pin's own shape counts in neither the partial areas nor the
    # cumulative ratios, as in the abstract.
    def areas(component, level):
        area = side = 0.0
        for index in component:
            node_level, region = shapes.nodes[index]
            if node_level != level:
                continue
            if technology[level]["type"] == "ROUTING":
                outside = region - pin_region[names[level]]
                area += outside.area() * 1e-6
                side += outside.perimeter() * 1e-3 * thickness[level]
            else:
                area += region.area() * 1e-6
        return area, side

    # Metal and cuts joined to the block pin, layer by layer from its own
    for level in range(pin_level, len(technology)):
        component = shapes.component(pin_nodes, level)
        area, side = areas(component, level)
        if technology[level]["type"] == "ROUTING":
            if area > 0:
                figures.setdefault("ANTENNAPARTIALMETALAREA", {})[names[level]] = area
                figures.setdefault("ANTENNAPARTIALMETALSIDEAREA", {})[names[level]] = side
        elif area > 0:
            figures.setdefault("ANTENNAPARTIALCUTAREA", {})[names[level]] = area

    # Gates and diffusion, named at the layer that first joins them to the pin
    gates = []
    for level in range(pin_level, len(technology)):
        if technology[level]["type"] != "ROUTING":
            continue
        component = shapes.component(pin_nodes, level)
        for seeds, (owner, pin, library) in shapes.terminal_nodes:
            key = (owner, pin)
            if seeds & component and key not in [gate[0] for gate in gates]:
                gates.append((key, level, library, seeds))
    reached = {gate[0] for gate in gates}
    for _, (owner, pin, _) in shapes.terminal_nodes:
        if (owner, pin) not in reached:
            fault(f"pin {pin_name}: the block pin's metal never reaches {owner}/{pin}")
    gate_total = diff_total = 0.0
    for (owner, pin), level, library, _ in sorted(gates, key=lambda gate: gate[1]):
        if library["gate"] > 0 and library["direction"] == "INPUT":
            gate_total += library["gate"]
            figures.setdefault("ANTENNAGATEAREA", {})[names[level]] = gate_total
        if library["diff"] > 0:
            diff_total += library["diff"]
            figures.setdefault("ANTENNADIFFAREA", {})[names[level]] = diff_total

    # Cumulative ratios of each gate up to the layer that joins it to the pin
    for (owner, pin), join_level, library, seeds in gates:
        if not (library["gate"] > 0 and library["direction"] == "INPUT"):
            continue
        area_sum = side_sum = cut_sum = 0.0
        for level in range(0, join_level + 1):
            area, side = areas(shapes.component(seeds, level), level)
            if technology[level]["type"] == "ROUTING":
                area_sum += area
                side_sum += side
            else:
                cut_sum += area
        joined = names[join_level]
        cut_above = names[join_level + 1] if join_level + 1 < len(names) else joined
        for keyword, value, layer in (("ANTENNAMAXAREACAR", area_sum, joined),
                                      ("ANTENNAMAXSIDEAREACAR", side_sum, joined),
                                      ("ANTENNAMAXCUTCAR", cut_sum, cut_above)):
            ratio = value / library["gate"]
            entry = figures.setdefault(keyword, {})
            entry[layer] = max(entry.get(layer, 0.0), ratio)
    return figures, len(gates)


# ============================================================================
# Comparison
# ============================================================================

def close(first, second):
    return abs(first - second) <= TOLERANCE + 1e-6 * abs(second)


def ratio_limit(points, diffusion):
    if diffusion <= points[0][0]:
        return points[0][1]
    for (x1, y1), (x2, y2) in zip(points, points[1:]):
        if diffusion <= x2:
            return y1 + (diffusion - x1) * (y2 - y1) / (x2 - x1)
    return points[-1][1]


def main():
    arguments = parse_arguments()
    technology = read_technology(arguments.library_lef[0])
    library_pins = read_library_pins(arguments.library_lef[1:])
    abstract = read_abstract(arguments.lef)
    masters, nets = read_def_nets(arguments.def_file)

    bterm_of_net = {}
    for net, connections in nets.items():
        for owner, pin in connections:
            if owner == "PIN":
                bterm_of_net[pin] = net
    for name in sorted(set(abstract) ^ set(bterm_of_net)):
        if abstract.get(name, {}).get("use") not in ("POWER", "GROUND"):
            fault(f"pin {name} is in only one of the abstract and the DEF's nets")

    layout = read_def_layout(arguments.def_file, arguments.library_lef)
    geometry = collect_geometry(layout, technology, nets, masters, library_pins, bterm_of_net)

    counts = {"gate": 0, "diff": 0, "partial": 0, "ratio": 0, "none": 0}
    ranges = {}
    share = (0.0, None)
    for name in sorted(bterm_of_net):
        if name not in abstract:
            continue
        pin = abstract[name]
        expected, sinks = layout_figures(geometry[bterm_of_net[name]], technology, name)
        stated = pin["figures"]
        for keyword in sorted(set(expected) | set(stated)):
            want = expected.get(keyword, {})
            have = stated.get(keyword, {})
            for layer in sorted(set(want) | set(have)):
                if layer not in have:
                    fault(f"{name}: {keyword} {want[layer]:.6f} on {layer} in the layout, none in the abstract")
                elif layer not in want:
                    fault(f"{name}: {keyword} {have[layer]:.6f} on {layer} in the abstract, none in the layout")
                elif not close(have[layer], want[layer]):
                    fault(f"{name}: {keyword} on {layer} {have[layer]:.6f} in the abstract, "
                          f"{want[layer]:.6f} in the layout")
                else:
                    low, high = ranges.get(keyword, (math.inf, -math.inf))
                    ranges[keyword] = (min(low, have[layer]), max(high, have[layer]))
        if "ANTENNAGATEAREA" in stated and pin["model"] != "OXIDE1":
            fault(f"{name}: gate area without ANTENNAMODEL OXIDE1")
        if pin["direction"] == "INPUT" and "ANTENNAGATEAREA" not in expected and sinks:
            fault(f"{name}: input joined to {sinks} pins of which none has a gate area")
        counts["gate"] += "ANTENNAGATEAREA" in stated
        counts["diff"] += "ANTENNADIFFAREA" in stated
        counts["partial"] += any(keyword in stated for keyword in PARTIAL_KEYWORDS)
        counts["ratio"] += any(keyword in stated for keyword in RATIO_KEYWORDS)
        counts["none"] += not stated

        # Part of the side-area limit, without diffusion, that the block's
        # own metal takes on the layer where the pin reaches its gate
        gates = expected.get("ANTENNAGATEAREA", {})
        sides = expected.get("ANTENNAPARTIALMETALSIDEAREA", {})
        for layer, gate in gates.items():
            rule = next((entry["rules"].get("ANTENNADIFFSIDEAREARATIO") for entry in technology
                         if entry["name"] == layer), None)
            if rule and layer in sides:
                part = sides[layer] / gate / ratio_limit(rule, 0.0)
                if part > share[0]:
                    share = (part, f"{name} on {layer}")

    print(f"check_abstract_antenna: {len(bterm_of_net)} pins compared: {counts['gate']} with a gate area, "
          f"{counts['diff']} with a diffusion area, {counts['partial']} with partial areas, "
          f"{counts['ratio']} with cumulative ratios, {counts['none']} without figures")
    for keyword, (low, high) in sorted(ranges.items()):
        print(f"check_abstract_antenna: {keyword:28s} {low:10.6f} to {high:10.6f}")
    if share[1]:
        print(f"check_abstract_antenna: largest part of a side-area limit taken inside the block: "
              f"{100 * share[0]:.1f}% ({share[1]})")

    for message in faults[:30]:
        print(f"check_abstract_antenna: {message}")
    if faults:
        print(f"CHECK_ABSTRACT_ANTENNA FAIL: {len(faults)} differences")
        sys.exit(1)
    print("CHECK_ABSTRACT_ANTENNA PASS")


if __name__ == "__main__":
    main()
