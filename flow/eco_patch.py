# ============================================================================
# eco_patch.py : functional patch from the base and patched netlists
# ============================================================================

import argparse
import fnmatch
import functools
import itertools
import random
import re
import sys
from collections import defaultdict, deque

# ============================================================================
# Liberty
# ============================================================================

GROUP = re.compile(r'\s*([A-Za-z_]\w*)\s*\(([^)]*)\)\s*\{')
COMPLEX = re.compile(r'\s*([A-Za-z_]\w*)\s*\(([^)]*)\)\s*;')
SIMPLE = re.compile(r'\s*([A-Za-z_]\w*)\s*:\s*("[^"]*"|[^;]*?)\s*;')
CLOSE = re.compile(r'\s*\}')
SEQUENTIAL_GROUPS = {"ff", "latch", "ff_bank", "latch_bank", "statetable"}


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.flop = {}
        self.sequential = False

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]


def read_liberty(path, cells):
    with open(path) as file:
        text = re.sub(r'/\*.*?\*/', '', file.read(), flags=re.S)
    text = text.replace("\\\n", " ")
    stack = []
    cell = None
    position = 0
    length = len(text)
    while position < length:
        match = GROUP.match(text, position)
        if match:
            kind, argument = match.group(1), match.group(2).strip().strip('"')
            stack.append((kind, argument))
            if kind == "cell":
                cell = cells.setdefault(argument, Cell(argument))
            elif cell is not None and kind in SEQUENTIAL_GROUPS:
                cell.sequential = True
            position = match.end()
            continue
        match = CLOSE.match(text, position)
        if match:
            kind, _ = stack.pop()
            if kind == "cell":
                cell = None
            position = match.end()
            continue
        match = COMPLEX.match(text, position) or SIMPLE.match(text, position)
        if match:
            name, value = match.group(1), match.group(2).strip().strip('"')
            if cell is not None and stack and stack[-1][0] in ("pin", "bus"):
                pin = re.sub(r'\[.*', '', stack[-1][1])
                if name == "direction":
                    cell.directions[pin] = value
                elif name == "function":
                    cell.functions[pin] = value
            elif cell is not None and stack and stack[-1][0] == "ff" \
                    and all(kind != "test_cell" for kind, _ in stack):
                cell.flop[name] = value
            elif cell is not None and name == "clock_gating_integrated_cell":
                cell.sequential = True
            position = match.end()
            continue
        if text[position].isspace():
            position += 1
            continue
        raise SystemExit(f"eco_patch: cannot read {path} near offset {position}: {text[position:position + 60]!r}")
    return cells


@functools.lru_cache(maxsize=None)
def compile_function(expression):
    """Liberty's ! & | and parentheses, as Python on words of bits (-1 is all ones)."""
    tokens = re.findall(r'[A-Za-z_]\w*|[!&|^()]|\S', expression)
    pins = []
    python = []
    for token in tokens:
        if re.fullmatch(r'[A-Za-z_]\w*', token):
            if token not in pins:
                pins.append(token)
            python.append(f"v[{token!r}]")
        elif token == "!":
            python.append("~")
        elif token in "&|^()":
            python.append(token)
        elif token in ("0", "1"):
            python.append("0" if token == "0" else "-1")
        else:
            raise SystemExit(f"eco_patch: unknown operator {token!r} in function {expression!r}")
    return pins, eval("lambda v: " + " ".join(python))


# ============================================================================
# Netlists
# ============================================================================

IDENTIFIER = re.compile(r'\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?')


def net_name(token):
    return token[1:] if token.startswith("\\") else token


def split_bits(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        return [net_name(token) for token in IDENTIFIER.findall(expression[1:-1])]
    if expression == "":
        return []
    tokens = IDENTIFIER.findall(expression)
    if len(tokens) != 1:
        raise SystemExit(f"eco_patch: cannot read connection {expression!r}")
    return [net_name(tokens[0])]


class Netlist:
    def __init__(self, path, cells, physical_cells=False):
        self.path = path
        self.physical_cells = physical_cells
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.read(path, cells)

    def read(self, path, cells):
        with open(path) as file:
            text = file.read()
        text = re.sub(r'//[^\n]*|/\*.*?\*/', '', text, flags=re.S)
        body = text[text.index(");", text.index("module")) + 2:text.rindex("endmodule")]
        for statement in self.statements(body):
            words = statement.split(None, 1)
            if not words:
                continue
            if words[0] in ("input", "output"):
                bits = self.declared_bits(words[1])
                (self.inputs if words[0] == "input" else self.outputs).extend(bits)
            elif words[0] == "wire" or words[0] == "assign":
                if words[0] == "assign":
                    raise SystemExit(f"eco_patch: {path} holds an assign, which is not read")
            else:
                self.add_instance(statement, cells)

    @staticmethod
    def statements(body):
        # Escaped names end at white space and may hold any other character.
        statement = []
        position = 0
        for match in re.finditer(r'\\\S+\s|;', body):
            if match.group(0) == ";":
                statement.append(body[position:match.start()])
                yield "".join(statement).strip()
                statement = []
                position = match.end()
        tail = body[position:].strip()
        if tail:
            raise SystemExit(f"eco_patch: unterminated statement {tail[:60]!r}")

    @staticmethod
    def declared_bits(text):
        match = re.match(r'\s*\[(\d+):(\d+)\]\s*(.*)', text, re.S)
        names = [net_name(name) for name in (match.group(3) if match else text).replace(",", " ").split()]
        if not match:
            return names
        high, low = int(match.group(1)), int(match.group(2))
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for name in names for bit in range(high, low + step, step)]

    def add_instance(self, statement, cells):
        match = re.match(r'(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$', statement, re.S)
        if not match:
            raise SystemExit(f"eco_patch: cannot read statement {statement[:80]!r}")
        cell_name, name, pins = match.group(1), net_name(match.group(2)), match.group(3)
        if cell_name not in cells:
            # Taps and fill have no Liberty view and carry no logic.
            if self.physical_cells:
                return
            raise SystemExit(f"eco_patch: {self.path} uses {cell_name}, which no Liberty file has")
        connections = {}
        for pin_match in re.finditer(r'\.(\w+)\s*\(((?:\\\S+\s|[^()])*)\)', pins):
            bits = split_bits(pin_match.group(2))
            if len(bits) == 1:
                connections[pin_match.group(1)] = bits[0]
            else:
                for index, bit in enumerate(bits):
                    connections[f"{pin_match.group(1)}[{len(bits) - 1 - index}]"] = bit
        self.instances[name] = (cell_name, connections)


def read_locations(path):
    """Instance origins of a DEF, in microns, and its fixed instances, with DEF's escapes taken out."""
    locations = {}
    fixed = set()
    units = 1000.0
    component = re.compile(r'\s*- (\S+) \S+ .*\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)')
    with open(path) as file:
        for line in file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            match = component.match(line)
            if match:
                name = match.group(1).replace("\\", "")
                locations[name] = (int(match.group(3)) / units, int(match.group(4)) / units)
                if match.group(2) != "PLACED":
                    fixed.add(name)
    return locations, fixed


def read_spares(path, prefix):
    """Spare gates of a DEF by name: master and origin in microns. Tie cells are left out."""
    spares = {}
    units = 1000.0
    component = re.compile(r'\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)')
    with open(path) as file:
        for line in file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            match = component.match(line)
            if match and match.group(1).startswith(prefix) and not match.group(2).endswith("__conb_1"):
                spares[match.group(1)] = (match.group(2), (int(match.group(3)) / units, int(match.group(4)) / units))
    return spares


def used_pin(netlist, name, read_nets):
    """The output of a tie cell whose net has a load."""
    _, connections = netlist.instances[name]
    used = [pin for pin, net in connections.items() if net in read_nets]
    if len(used) != 1:
        raise SystemExit(f"eco_patch: tie cell {name} in {netlist.path} drives {len(used)} outputs")
    return used[0]


def tie_changes(base, patched):
    """Tie cells named by the RTL whose value moved to their other output."""
    def read_nets(netlist):
        nets = set(netlist.outputs)
        for cell_name, connections in netlist.instances.values():
            for pin, net in connections.items():
                if pin not in ("HI", "LO") or not cell_name.endswith("__conb_1"):
                    nets.add(net)
        return nets

    base_reads = read_nets(base)
    patched_reads = read_nets(patched)
    changes = []
    for name, (cell_name, _) in sorted(patched.instances.items()):
        if not cell_name.endswith("__conb_1") or name.startswith("_") or name not in base.instances:
            continue
        old_pin = used_pin(base, name, base_reads)
        new_pin = used_pin(patched, name, patched_reads)
        if old_pin != new_pin:
            changes.append((name, old_pin, new_pin))
    return changes


def move_tie(netlist, name, old_pin, new_pin):
    _, connections = netlist.instances[name]
    if old_pin not in connections:
        raise SystemExit(f"eco_patch: tie cell {name} of {netlist.path} has no net on {old_pin}")
    net = connections.pop(old_pin)
    connections.pop(new_pin, None)
    connections[new_pin] = net


# ============================================================================
# Design graph
# ============================================================================

def base_pin(pin):
    return re.sub(r'\[\d+\]$', '', pin)


class Design:
    """Combinational gates between registers, ports and macros."""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.registers = {}
        for name in netlist.inputs:
            self.driver[name] = ("port", name, None)
        for name, (cell_name, connections) in netlist.instances.items():
            cell = cells[cell_name]
            outputs = set(cell.outputs())
            is_gate = not cell.sequential and bool(cell.functions) and outputs <= set(cell.functions)
            for pin, net in connections.items():
                direction = cell.directions.get(base_pin(pin))
                if direction is None:
                    raise SystemExit(f"eco_patch: {cell_name} has no pin {pin}")
                if direction == "output":
                    if net in self.driver:
                        raise SystemExit(f"eco_patch: net {net} has two drivers")
                    self.driver[net] = ("gate" if is_gate else "leaf", name, pin)
            if cell.sequential:
                self.registers[name] = cell_name

    def function(self, name, pin):
        cell_name, _ = self.netlist.instances[name]
        return self.cells[cell_name].functions[pin]

    def data_pins(self, name):
        """Input pins of a register other than its clock."""
        cell_name, connections = self.netlist.instances[name]
        cell = self.cells[cell_name]
        return sorted(pin for pin in connections
                      if cell.directions.get(base_pin(pin)) == "input"
                      and pin not in ("CLK", "GATE_N", "clk0", "clk1"))

    def clock_pins(self, name):
        _, connections = self.netlist.instances[name]
        return {pin: net for pin, net in connections.items() if pin in ("CLK", "GATE_N")}


# ============================================================================
# Random simulation
# ============================================================================

def simulate(design, leaf_values, width):
    """Every net's value over `width` random patterns, from the leaves' values."""
    mask = (1 << width) - 1
    value_of = {}
    sys.setrecursionlimit(100000)

    def visit(net):
        if net in value_of:
            return value_of[net]
        driver = design.driver.get(net)
        if driver is None:
            value = 0
        elif driver[0] == "port":
            value = leaf_values(("port", net))
        elif driver[0] == "leaf":
            value = leaf_values(("leaf", driver[1], driver[2]))
        else:
            _, name, pin = driver
            inputs, evaluate = compile_function(design.function(name, pin))
            _, connections = design.netlist.instances[name]
            value = evaluate({input_pin: visit(connections[input_pin]) for input_pin in inputs}) & mask
        value_of[net] = value
        return value

    for net in design.driver:
        visit(net)
    return value_of


def support(design, net, limit):
    """Leaves of a net's cone, or None past `limit` of them."""
    leaves = set()
    seen = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        driver = design.driver.get(current)
        if driver is None:
            return None
        if driver[0] == "port":
            leaves.add(("port", current))
        elif driver[0] == "leaf":
            leaves.add(("leaf", driver[1], driver[2]))
        else:
            _, connections = design.netlist.instances[driver[1]]
            inputs, _ = compile_function(design.function(driver[1], driver[2]))
            stack.extend(connections[pin] for pin in inputs)
        if len(leaves) > limit:
            return None
    return leaves


def cone_value(design, net, leaf_value, mask, memo):
    if net in memo:
        return memo[net]
    driver = design.driver[net]
    if driver[0] == "port":
        value = leaf_value[("port", net)]
    elif driver[0] == "leaf":
        value = leaf_value[("leaf", driver[1], driver[2])]
    else:
        _, name, pin = driver
        inputs, evaluate = compile_function(design.function(name, pin))
        _, connections = design.netlist.instances[name]
        value = evaluate({input_pin: cone_value(design, connections[input_pin], leaf_value, mask, memo)
                          for input_pin in inputs}) & mask
    memo[net] = value
    return value


@functools.lru_cache(maxsize=None)
def pin_swaps(function):
    """Maps of a gate's input pins onto each other that leave its function as it is."""
    inputs, evaluate = compile_function(function)
    width = 1 << len(inputs)
    mask = (1 << width) - 1
    values = {}
    for index, pin in enumerate(inputs):
        block = 1 << index
        values[pin] = mask // ((1 << (2 * block)) - 1) * (((1 << block) - 1) << block)
    table = evaluate(values) & mask
    orders = []
    for permutation in itertools.permutations(inputs):
        order = dict(zip(inputs, permutation))
        if evaluate({pin: values[order[pin]] for pin in inputs}) & mask == table:
            orders.append(order)
    return orders


def proved_equal(first, first_net, second, second_net, limit, inverted=False):
    """Both nets agree, or differ where `inverted`, on every assignment of their joint leaves (at most `limit`)."""
    first_leaves = support(first, first_net, limit)
    second_leaves = support(second, second_net, limit)
    if first_leaves is None or second_leaves is None:
        return False
    leaves = sorted(first_leaves | second_leaves)
    if len(leaves) > limit:
        return False
    width = 1 << len(leaves)
    mask = (1 << width) - 1
    leaf_value = {}
    for index, leaf in enumerate(leaves):
        block = 1 << index
        leaf_value[leaf] = mask // ((1 << (2 * block)) - 1) * (((1 << block) - 1) << block)
    first_value = cone_value(first, first_net, leaf_value, mask, {})
    return first_value == (cone_value(second, second_net, leaf_value, mask, {}) ^ (mask if inverted else 0))


# ============================================================================
# Drive of a net, from the Liberty tables
# ============================================================================

class Drive:
    """Output transition of a cell at a load, and input pin capacitance, from Liberty text."""

    def __init__(self, paths):
        self.texts = []
        for path in paths:
            with open(path) as file:
                self.texts.append(file.read())
        self.cell_text = {}

    def text(self, cell_name):
        if cell_name not in self.cell_text:
            self.cell_text[cell_name] = ""
            for text in self.texts:
                match = re.search(r'\bcell\s*\(\s*"?' + re.escape(cell_name) + r'"?\s*\)\s*\{', text)
                if match:
                    end = re.compile(r'\n\s*cell\s*\(').search(text, match.end())
                    self.cell_text[cell_name] = text[match.end():end.start() if end else len(text)]
                    break
        return self.cell_text[cell_name]

    def pin_text(self, cell_name, pin):
        text = self.text(cell_name)
        match = re.search(r'\bpin\s*\(\s*"?' + re.escape(pin) + r'"?\s*\)\s*\{', text)
        if not match:
            raise SystemExit(f"eco_patch: Liberty has no pin {pin} of {cell_name}")
        end = re.compile(r'\n\s*pin\s*\(').search(text, match.end())
        return text[match.end():end.start() if end else len(text)]

    @functools.lru_cache(maxsize=None)
    def capacitance(self, cell_name, pin):
        match = re.search(r'\bcapacitance\s*:\s*([0-9.eE+-]+)', self.pin_text(cell_name, pin))
        return float(match.group(1)) if match else 0.0

    @functools.lru_cache(maxsize=None)
    def tables(self, cell_name, pin):
        tables = []
        for match in re.finditer(r'(?:rise|fall)_transition\s*\([^)]*\)\s*\{(.*?)\}', self.pin_text(cell_name, pin), re.S):
            body = match.group(1)
            first = [float(value) for value in re.search(r'index_1\s*\(\s*"([^"]*)"', body).group(1).split(",")]
            second = [float(value) for value in re.search(r'index_2\s*\(\s*"([^"]*)"', body).group(1).split(",")]
            rows = re.search(r'values\s*\((.*?)\)\s*;', body, re.S).group(1)
            values = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', rows)]
            tables.append((first, second, values))
        if not tables:
            raise SystemExit(f"eco_patch: Liberty has no transition table for {cell_name}/{pin}")
        return tables

    def transition(self, cell_name, pin, input_slew, load):
        """Worst output transition, interpolated, at an input slew and a load (Liberty units)."""
        def bracket(axis, value):
            index = max(1, min(len(axis) - 1, next((i for i, point in enumerate(axis) if point >= value), len(axis) - 1)))
            return index - 1, index, (value - axis[index - 1]) / (axis[index] - axis[index - 1])

        worst = 0.0
        for first, second, values in self.tables(cell_name, pin):
            i0, i1, fraction_x = bracket(first, input_slew)
            j0, j1, fraction_y = bracket(second, load)
            value = (values[i0][j0] * (1 - fraction_x) * (1 - fraction_y) + values[i0][j1] * (1 - fraction_x) * fraction_y
                     + values[i1][j0] * fraction_x * (1 - fraction_y) + values[i1][j1] * fraction_x * fraction_y)
            worst = max(worst, value)
        return worst


# ============================================================================
# Gate inputs moved onto tie nets
# ============================================================================

# The tie nets stand for the spare tie cells, which the stage picks nearest
# each moved pin, so a pseudo tie cell drives them here.
TIE_CELL = "sky130_fd_sc_hd__conb_1"
TIE_INSTANCE = "eco_tie"
TIE_NETS = {"low": "eco_tie_low", "high": "eco_tie_high"}


def add_tie_source(design):
    design.netlist.instances[TIE_INSTANCE] = (TIE_CELL, {"LO": TIE_NETS["low"], "HI": TIE_NETS["high"]})
    design.driver[TIE_NETS["low"]] = ("gate", TIE_INSTANCE, "LO")
    design.driver[TIE_NETS["high"]] = ("gate", TIE_INSTANCE, "HI")


def input_loads(design):
    """Input pins on each net."""
    loads = defaultdict(list)
    for name, (cell_name, connections) in design.netlist.instances.items():
        cell = design.cells[cell_name]
        for pin, net in connections.items():
            if cell.directions.get(base_pin(pin)) == "input":
                loads[net].append((name, pin))
    return loads


def fanin_gates(design, nets, depth):
    """Gates in the fan-in cones of nets, up to `depth` gates deep, nearest first."""
    found = []
    seen = set()
    frontier = list(nets)
    for _ in range(depth):
        following = []
        for net in frontier:
            driver = design.driver.get(net)
            if driver is None or driver[0] != "gate" or driver[1] in seen:
                continue
            seen.add(driver[1])
            found.append(driver[1])
            inputs, _ = compile_function(design.function(driver[1], driver[2]))
            connections = design.netlist.instances[driver[1]][1]
            following.extend(connections[pin] for pin in inputs)
        frontier = following
    return found


def values_with_pin(design, values, loads, gates, name, pin, word, mask):
    """Net values over the fan-out cone of a gate whose input pin takes `word`."""
    def outputs(gate):
        cell_name, connections = design.netlist.instances[gate]
        return [(output, connections[output]) for output in design.cells[cell_name].outputs()
                if output in connections]

    # Gates of the cone in topological order, by a depth-first walk
    order = []
    seen = {name}
    stack = [(name, iter([load for _, net in outputs(name) for load, _ in loads.get(net, ())]))]
    while stack:
        gate, pending = stack[-1]
        for load in pending:
            if load in gates and load not in seen:
                seen.add(load)
                stack.append((load, iter([other for _, net in outputs(load) for other, _ in loads.get(net, ())])))
                break
        else:
            stack.pop()
            order.append(gate)

    new_values = {}
    for gate in reversed(order):
        connections = design.netlist.instances[gate][1]
        for output, net in outputs(gate):
            inputs, evaluate = compile_function(design.function(gate, output))
            arguments = {}
            for input_pin in inputs:
                if gate == name and input_pin == pin:
                    arguments[input_pin] = word
                else:
                    input_net = connections[input_pin]
                    arguments[input_pin] = new_values.get(input_net, values.get(input_net, 0))
            new_values[net] = evaluate(arguments) & mask
    return new_values


# ============================================================================
# Dead cells of the layout
# ============================================================================

# The layout's sweep keeps fixed cells and these masters, and it takes an
# antenna diode along with the emptied net that the diode sits on. Both must
# match flow/eco.tcl, and the ECO cell check reports every cell on which
# this prediction and the stage disagree.
NEVER_SWEPT = ("*__df*", "*__sdf*", "*__dl*", "*__sdl*", "*__conb_*", "*sram*")
DIODE_CELL = "sky130_fd_sc_hd__diode_2"


def dead_cells(layout, fixed, new_loads, reconnections):
    """Cells of the layout whose outputs reach nothing live once the registers are reconnected."""
    netlist = layout.netlist
    ports = set(netlist.inputs) | set(netlist.outputs)
    loads = defaultdict(set)
    diodes = defaultdict(set)
    drivers = defaultdict(set)
    inputs = defaultdict(list)
    outputs = defaultdict(list)
    for name, (cell_name, connections) in netlist.instances.items():
        cell = layout.cells[cell_name]
        for pin, net in connections.items():
            direction = cell.directions[base_pin(pin)]
            if direction in ("input", "inout"):
                if cell_name == DIODE_CELL:
                    diodes[net].add(name)
                else:
                    loads[net].add((name, pin))
                    inputs[name].append((pin, net))
            if direction in ("output", "inout"):
                drivers[net].add(name)
                outputs[name].append(net)

    # Patch
    for net, load in new_loads:
        loads[net].add(load)
    released = []
    for name, pin, new_net in reconnections:
        old_net = netlist.instances[name][1].get(pin)
        if old_net is not None:
            loads[old_net].discard((name, pin))
            released.append(old_net)
        if new_net is not None:
            loads[new_net].add((name, pin))

    # Sweep
    removed = []
    queue = deque(released)
    while queue:
        net = queue.popleft()
        if net in ports or loads[net]:
            continue
        removed.extend(sorted(diodes.pop(net, ())))
        for name in sorted(drivers[net]):
            cell_name = netlist.instances[name][0]
            if name in fixed or any(fnmatch.fnmatchcase(cell_name, pattern) for pattern in NEVER_SWEPT):
                continue
            if any(output in ports or loads[output] for output in outputs[name]):
                continue
            for pin, input_net in inputs[name]:
                loads[input_net].discard((name, pin))
                queue.append(input_net)
            for output in outputs[name]:
                drivers[output].discard(name)
            removed.append(name)
    return removed


# ============================================================================
# New registers on spare flops
# ============================================================================

SCAN_PINS = ("SCD", "SCE")


def spare_flop_pairs(texts):
    pairs = []
    for text in texts:
        new, _, spare = text.partition("=")
        if not new or not spare:
            raise SystemExit(f"eco_patch: --spare-flop {text!r} is not REGISTER=SPARE")
        pairs.append((new, spare))
    return pairs


def register_instance(netlist, name):
    """The instance of a register named as in the RTL, with or without the suffix that synthesis adds."""
    if name in netlist.instances:
        return name
    found = [instance for instance in netlist.instances if instance.startswith(name + "$")]
    if len(found) != 1:
        raise SystemExit(f"eco_patch: {len(found)} instances of {netlist.path} match register {name}, not one")
    return found[0]


def functional_data(cell):
    """D, where the cell is a rising-edge flop that loads D with its scan path off, else None."""
    next_state = cell.flop.get("next_state")
    if not next_state or cell.flop.get("clocked_on") != "CLK":
        return None
    pins, evaluate = compile_function(next_state)
    generator = random.Random(7)
    values = {pin: generator.getrandbits(64) for pin in pins}
    if "SCE" in values:
        values["SCE"] = 0
    if "D" not in values or evaluate(values) & ((1 << 64) - 1) != values["D"]:
        return None
    return "D"


def flop_kind_fault(new_cell, spare_cell):
    """Why a spare cannot hold a new register, or None."""
    if functional_data(new_cell) is None:
        return f"{new_cell.name} is no rising-edge flop that loads D"
    if functional_data(spare_cell) is None:
        return f"{spare_cell.name} is no rising-edge flop that loads D"
    for name in ("clear", "preset"):
        if new_cell.flop.get(name) != spare_cell.flop.get(name):
            return (f"{new_cell.name} has {name} {new_cell.flop.get(name) or 'none'}, "
                    f"{spare_cell.name} has {spare_cell.flop.get(name) or 'none'}")
    return None


def clock_port(design, net):
    """The port that drives a clock net through buffers alone, or None."""
    for _ in range(64):
        driver = design.driver.get(net)
        if driver is None:
            return None
        if driver[0] == "port":
            return driver[1]
        if driver[0] != "gate":
            return None
        _, connections = design.netlist.instances[driver[1]]
        inputs, _ = compile_function(design.function(driver[1], driver[2]))
        if len(inputs) != 1 or design.function(driver[1], driver[2]).strip("() ") != inputs[0]:
            return None
        net = connections[inputs[0]]
    return None


# ============================================================================
# Patch
# ============================================================================

def tcl_word(text):
    return "{" + text + "}"


def random_leaves(patterns):
    """The same random word for a leaf in every netlist that asks for it."""
    generator = random.Random(1)
    draws = {}

    def leaf_values(key):
        if key not in draws:
            draws[key] = generator.getrandbits(patterns)
        return draws[key]

    return leaf_values


def next_state_changes(reference, candidate, reference_values, candidate_values, extra_pins):
    """Registers whose inputs differ, by name, over the random patterns."""
    changes = []
    for name in sorted(reference.registers):
        _, reference_connections = reference.netlist.instances[name]
        _, candidate_connections = candidate.netlist.instances[name]
        pins = reference.data_pins(name)
        candidate_pins = candidate.data_pins(name)
        if not set(pins) <= set(candidate_pins) or (not extra_pins and pins != candidate_pins):
            raise SystemExit(f"eco_patch: register {name} has other pins in the two netlists")
        differing = [pin for pin in pins
                     if reference_values.get(reference_connections[pin], 0)
                     != candidate_values.get(candidate_connections[pin], 0)]
        if differing:
            changes.append((name, differing))
    return changes


def same_registers(first, second, mapped=()):
    only_first = sorted(set(first.registers) - set(second.registers))
    only_second = sorted(set(second.registers) - set(first.registers) - set(mapped))
    for name in only_first:
        print(f"eco_patch: register {name} is only in {first.netlist.path}")
    for name in only_second:
        print(f"eco_patch: register {name} is only in {second.netlist.path}")
    return not only_first and not only_second


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--base", help="synthesized netlist of the base RTL")
    parser.add_argument("--layout", help="netlist of the base's routed database")
    parser.add_argument("--placement", help="DEF of the base's routed database")
    parser.add_argument("--output", help="patch for the layout")
    parser.add_argument("--dead-cells", help="cells of the layout that the patch leaves dead")
    parser.add_argument("--check", help="netlist of the ECO's database, compared with the patched netlist")
    parser.add_argument("--named-copy", help="copy of the checked netlist with each spare flop under its register's name")
    parser.add_argument("--patterns", type=int, default=4096)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--proof-leaves", type=int, default=20)
    parser.add_argument("--spares", action="store_true",
                        help="take the new gates from the layout's spare cells, and add none")
    parser.add_argument("--spare-prefix", default="spare_")
    parser.add_argument("--tie-depth", type=int, default=6, help="gates deep into the changed cones that ties search")
    parser.add_argument("--tie-rounds", type=int, default=8)
    parser.add_argument("--slew-limit", type=float, default=0.75, help="ns, the SDC's limit")
    parser.add_argument("--slew-margin", type=float, default=0.1, help="ns kept for detours of the detailed wires")
    parser.add_argument("--input-slew", type=float, default=0.3, help="ns at a driver's input in the estimate")
    # 36.8 fF on the 205 um branch of the port's reset net in run eco-fix-1
    parser.add_argument("--wire-capacitance", type=float, default=0.00018, help="pF a micron of routed wire")
    parser.add_argument("--synthesis-leaves", type=int, default=10,
                        help="leaves of a kept gate's cones over which a new gate for one of its inputs is sought")
    parser.add_argument("--spare-flop", action="append", default=[], metavar="REGISTER=SPARE",
                        help="a register that only the patched netlist holds, and the spare flop that takes it")
    arguments = parser.parse_args()
    if not arguments.check and not (arguments.base and arguments.layout and arguments.placement and arguments.output
                                    and arguments.dead_cells):
        parser.error("give --base, --layout, --placement, --output and --dead-cells, or --check")

    cells = {}
    for path in arguments.liberty:
        read_liberty(path, cells)
    patched = Design(Netlist(arguments.patched, cells), cells)
    leaf_values = random_leaves(arguments.patterns)
    patched_values = simulate(patched, leaf_values, arguments.patterns)
    spare_flops = [(register_instance(patched.netlist, new), spare)
                   for new, spare in spare_flop_pairs(arguments.spare_flop)]

    # ------------------------------------------------------------------------
    # Check of the ECO's netlist
    # ------------------------------------------------------------------------
    # The scan flops of the layout keep the synthesized flops' names and add
    # scan pins, which are held out of the comparison.
    if arguments.check:
        # A spare flop that took a new register is compared under its name.
        result_netlist = Netlist(arguments.check, cells, physical_cells=True)
        for name, spare in spare_flops:
            if spare not in result_netlist.instances:
                raise SystemExit(f"eco_patch: CHECK FAIL {arguments.check} has no spare flop {spare}")
            result_netlist.instances[name] = result_netlist.instances.pop(spare)
        result = Design(result_netlist, cells)
        for name in [name for name in result.registers if name.startswith(arguments.spare_prefix)]:
            del result.registers[name]
        for name, spare in spare_flops:
            wanted = clock_port(patched, patched.clock_pins(name).get("CLK"))
            found = clock_port(result, result.clock_pins(name).get("CLK"))
            if wanted is None or found != wanted:
                raise SystemExit(f"eco_patch: CHECK FAIL {spare} for {name} is clocked from {found}, not {wanted}")
        if not same_registers(patched, result):
            raise SystemExit("eco_patch: CHECK FAIL the two netlists hold other registers")
        result_values = simulate(result, leaf_values, arguments.patterns)
        changes = next_state_changes(patched, result, patched_values, result_values, extra_pins=True)
        for name, pins in changes[:20]:
            print(f"eco_patch: {name} ({', '.join(pins)}) differs from the patched netlist")
        if changes:
            raise SystemExit(f"eco_patch: CHECK FAIL {len(changes)} of {len(patched.registers)} registers "
                             f"have another next state than in the patched netlist")
        print(f"eco_patch: CHECK PASS {len(patched.registers)} registers take the patched netlist's next state "
              f"in {arguments.patterns} random patterns")

        # The equivalence proof pairs registers by name sooner than by search.
        if arguments.named_copy:
            with open(arguments.check) as file:
                text = file.read()
            for name, spare in spare_flops:
                text, count = re.subn(r"(\s)" + re.escape(spare) + r"(\s*\()",
                                      lambda match: f"{match.group(1)}\\{name} {match.group(2)}", text)
                if count != 1:
                    raise SystemExit(f"eco_patch: {arguments.check} names spare {spare} {count} times, not once")
            with open(arguments.named_copy, "w") as file:
                file.write(text)
            print(f"eco_patch: {arguments.named_copy} holds {len(spare_flops)} spare flops under their registers' names")
        return

    base_netlist = Netlist(arguments.base, cells)
    layout_netlist = Netlist(arguments.layout, cells, physical_cells=True)

    # ------------------------------------------------------------------------
    # Tie cells that change output
    # ------------------------------------------------------------------------
    # A bit of the revision field moves to the tie cell's other output. The
    # base and the layout take the move first, so that it changes no register.
    ties = tie_changes(base_netlist, patched.netlist)
    for name, old_pin, new_pin in ties:
        if name not in layout_netlist.instances:
            raise SystemExit(f"eco_patch: the layout has no tie cell {name}")
        move_tie(base_netlist, name, old_pin, new_pin)
        move_tie(layout_netlist, name, old_pin, new_pin)
        print(f"eco_patch: tie {name} from {old_pin} to {new_pin}")
    base = Design(base_netlist, cells)
    layout = Design(layout_netlist, cells)

    # ------------------------------------------------------------------------
    # Registers of both revisions
    # ------------------------------------------------------------------------
    print(f"eco_patch: {len(base.registers)} registers in the base, {len(patched.registers)} in the patched netlist")
    if not same_registers(base, patched, [name for name, _ in spare_flops]):
        raise SystemExit("eco_patch: the patch adds or removes registers that no --spare-flop maps onto a spare")

    # ------------------------------------------------------------------------
    # New registers on spare flops
    # ------------------------------------------------------------------------
    # The spare must load D like the new register and have the same reset.
    # A scan flop of the patched netlist must hold its scan path off, since
    # the spare's scan pins stay in a chain. Its clock is named by the port
    # that drives it, and the stage moves the spare onto a leaf of that tree.
    flop_clock = {}
    spare_location = {}
    for name, spare in spare_flops:
        if name in base.registers or name not in patched.registers:
            raise SystemExit(f"eco_patch: {name} is no register that the patch adds")
        if spare not in layout_netlist.instances:
            raise SystemExit(f"eco_patch: the layout has no spare {spare}")
        if [other for other, taken in spare_flops if taken == spare] != [name]:
            raise SystemExit(f"eco_patch: spare {spare} is given to more than one register")
        new_cell = cells[patched.netlist.instances[name][0]]
        spare_cell = cells[layout_netlist.instances[spare][0]]
        fault = flop_kind_fault(new_cell, spare_cell)
        if fault:
            raise SystemExit(f"eco_patch: spare {spare} cannot hold {name}: {fault}")
        connections = patched.netlist.instances[name][1]
        if "SCE" in connections and patched_values.get(connections["SCE"], 0) != 0:
            raise SystemExit(f"eco_patch: {name} uses its scan path in the patched netlist")
        flop_clock[name] = clock_port(patched, patched.clock_pins(name).get("CLK"))
        if flop_clock[name] is None:
            raise SystemExit(f"eco_patch: the clock of {name} is not a port through buffers alone")
        pins = [pin for pin in patched.data_pins(name) if pin not in SCAN_PINS]
        print(f"eco_patch: register {name} ({new_cell.name}, clock {flop_clock[name]}, "
              f"reset {new_cell.flop.get('clear') or 'none'}, pins {' '.join(pins)}) on spare {spare} "
              f"({spare_cell.name})")
    # Clocks are compared by their drivers, since the two netlists number
    # their nets apart.
    def clock_sources(design, name):
        return {pin: design.driver.get(net, ("none", net))[:2] for pin, net in design.clock_pins(name).items()}

    for name in base.registers:
        if clock_sources(base, name) != clock_sources(patched, name):
            raise SystemExit(f"eco_patch: the clock of {name} changed, and the clock tree is frozen")

    # ------------------------------------------------------------------------
    # Next state of every register, by random patterns
    # ------------------------------------------------------------------------
    # Both netlists see the same values at the same register outputs, ports
    # and macro outputs, so a register whose inputs differ in any pattern has
    # a new next state.
    base_values = simulate(base, leaf_values, arguments.patterns)
    changed = next_state_changes(base, patched, base_values, patched_values, extra_pins=False)
    print(f"eco_patch: {len(changed)} registers with a new next state")
    for name, pins in changed:
        print(f"eco_patch: changed {name} ({', '.join(pins)})")
    if not changed:
        raise SystemExit("eco_patch: no register changed, so the patch is empty")

    # ------------------------------------------------------------------------
    # Gate inputs onto tie nets
    # ------------------------------------------------------------------------
    # A gate input in the changed registers' cones that gives the patched
    # next state when held at 0 or 1 costs no gate. Each round takes the move
    # that mends the most register inputs and changes no other register,
    # port or macro input in the random patterns, and only where a run over
    # every assignment of the cones' leaves proves each mended input.
    locations, fixed = read_locations(arguments.placement)
    add_tie_source(layout)
    mask = (1 << arguments.patterns) - 1
    loads_of = input_loads(layout)
    gates = {driver[1] for driver in layout.driver.values() if driver[0] == "gate"}
    layout_outputs = set(layout.netlist.outputs)

    def wrong_inputs(values):
        wrong = {}
        for name, pins in changed:
            connections = layout.netlist.instances[name][1]
            for pin in pins:
                if values.get(connections[pin], 0) != patched_values.get(patched.netlist.instances[name][1][pin], 0):
                    wrong[(name, pin)] = connections[pin]
        return wrong

    def judge(values, new_values, wrong):
        mended = []
        for net, value in new_values.items():
            targets = [(load, pin) for load, pin in loads_of.get(net, ()) if load not in gates]
            if net in layout_outputs:
                targets.append(("port", net))
            for load, pin in targets:
                if load == "port":
                    wanted = patched_values.get(net, 0)
                elif load in patched.registers and pin in patched.netlist.instances[load][1]:
                    wanted = patched_values.get(patched.netlist.instances[load][1][pin], 0)
                else:
                    wanted = values.get(net, 0)
                if value != wanted and values.get(net, 0) == wanted:
                    return None
                if value == wanted and (load, pin) in wrong:
                    mended.append((load, pin))
        return mended

    tie_reconnections = []
    tie_moves = []
    for _ in range(arguments.tie_rounds):
        layout_values = simulate(layout, leaf_values, arguments.patterns)
        wrong = wrong_inputs(layout_values)
        if not wrong:
            break
        best = None
        for gate in fanin_gates(layout, list(wrong.values()), arguments.tie_depth):
            if gate in fixed or gate.startswith(arguments.spare_prefix):
                continue
            cell_name, connections = layout.netlist.instances[gate]
            pins = sorted({pin for output in cells[cell_name].outputs() if output in connections
                           for pin in compile_function(layout.function(gate, output))[0]})
            for pin, level in itertools.product(pins, ("low", "high")):
                if connections[pin] in TIE_NETS.values():
                    continue
                new_values = values_with_pin(layout, layout_values, loads_of, gates, gate, pin,
                                             0 if level == "low" else mask, mask)
                mended = judge(layout_values, new_values, wrong)
                if not mended or (best is not None and len(mended) <= len(best[3])):
                    continue
                old_net = connections[pin]
                connections[pin] = TIE_NETS[level]
                proved = all(proved_equal(patched, patched.netlist.instances[name][1][register_pin],
                                          layout, layout.netlist.instances[name][1][register_pin],
                                          arguments.proof_leaves)
                             for name, register_pin in mended)
                connections[pin] = old_net
                if proved:
                    best = (gate, pin, level, mended)
        if best is None:
            break
        gate, pin, level, mended = best
        connections = layout.netlist.instances[gate][1]
        old_net = connections[pin]
        print(f"eco_patch: tie {gate}/{pin} from {connections[pin]} to {level}, "
              f"{len(mended)} register inputs take their patched next state")
        connections[pin] = TIE_NETS[level]
        loads_of = input_loads(layout)
        tie_reconnections.append((gate, pin, ("tie", level)))
        tie_moves.append((gate, pin, old_net))

    if tie_reconnections:
        wrong = wrong_inputs(simulate(layout, leaf_values, arguments.patterns))
        changed = [(name, [pin for pin in pins if (name, pin) in wrong]) for name, pins in changed]
        changed = [(name, pins) for name, pins in changed if pins]
        print(f"eco_patch: {len(tie_reconnections)} gate inputs moved onto tie nets, "
              f"{len(changed)} registers still with a new next state")

    # ------------------------------------------------------------------------
    # New cones and the logic that the database already holds
    # ------------------------------------------------------------------------
    # A net of the patched netlist is taken from the database wherever a net
    # there has the same random patterns and an exhaustive run over the joint
    # leaves of both cones proves it equal. Gate names are no guide: the
    # base's repair moved inverters across gates that kept their names.
    layout_values = simulate(layout, leaf_values, arguments.patterns)
    by_pattern = defaultdict(list)
    for net, driver in layout.driver.items():
        if driver[0] in ("gate", "leaf", "port") and driver[1] != TIE_INSTANCE:
            by_pattern[layout_values[net]].append(net)

    # Of several equal nets the one driven nearest the changed registers is
    # taken, which is mostly the last buffer of a repaired tree.
    changed_points = [locations[name] for name, _ in changed if name in locations]
    if len(changed_points) != len(changed):
        raise SystemExit("eco_patch: the DEF lacks changed registers")
    for name, spare in spare_flops:
        if spare not in locations:
            raise SystemExit(f"eco_patch: the DEF lacks spare {spare}")
        changed_points.append(locations[spare])
    centre_x = sum(x for x, _ in changed_points) / len(changed_points)
    centre_y = sum(y for _, y in changed_points) / len(changed_points)

    def distance(net):
        driver = layout.driver[net]
        if driver[0] == "port" or driver[1] not in locations:
            return float("inf")
        x, y = locations[driver[1]]
        return abs(x - centre_x) + abs(y - centre_y)

    def layout_reference(net):
        driver = layout.driver[net]
        if driver[0] == "port":
            return ("port", driver[1])
        return ("pin", driver[1], driver[2])

    found = {}

    def database_source(net):
        if net not in found:
            found[net] = None
            driver = patched.driver.get(net)
            if driver is not None and driver[0] == "port":
                found[net] = ("port", driver[1])
            elif driver is not None and driver[0] == "leaf":
                instance = dict(spare_flops).get(driver[1], driver[1])
                if instance not in layout.netlist.instances:
                    raise SystemExit(f"eco_patch: the database has no {driver[1]}")
                found[net] = ("pin", instance, driver[2])
            else:
                for candidate in sorted(by_pattern.get(patched_values.get(net), []), key=distance):
                    if proved_equal(patched, net, layout, candidate, arguments.proof_leaves):
                        found[net] = layout_reference(candidate)
                        break
        return found[net]

    new_cells = {}
    new_nets = {}
    order = []

    def source(net):
        """Where the patched net's value comes from in the database."""
        reference = database_source(net)
        if reference is not None:
            return reference
        driver = patched.driver.get(net)
        if driver is None or driver[0] != "gate":
            raise SystemExit(f"eco_patch: {net} of the patched netlist has no driver to copy")
        _, name, _ = driver
        if name not in new_cells:
            cell_name, connections = patched.netlist.instances[name]
            cell = cells[cell_name]
            new_cells[name] = None
            inputs = {}
            for pin, input_net in sorted(connections.items()):
                if cell.directions[base_pin(pin)] == "input":
                    inputs[pin] = source(input_net)
            outputs = {}
            for pin, output_net in sorted(connections.items()):
                if cell.directions[base_pin(pin)] == "output":
                    if output_net not in new_nets:
                        new_nets[output_net] = f"{arguments.prefix}net_{len(new_nets)}"
                    outputs[pin] = new_nets[output_net]
            new_cells[name] = (f"{arguments.prefix}cell_{len(order)}", cell_name, inputs, outputs)
            order.append(name)
        return ("net", new_nets[net])

    # A register input whose new value is the old gate's function of other
    # inputs keeps that gate, where the gate drives nothing else, and only
    # the gate's inputs that differ move. A load enable shared by a bank of
    # registers then costs its own cone, not a gate a bit.
    layout_loads = defaultdict(int)
    for cell_name, connections in layout.netlist.instances.values():
        if cell_name == DIODE_CELL:
            continue
        for pin, net in connections.items():
            if cells[cell_name].directions.get(base_pin(pin)) == "input":
                layout_loads[net] += 1
    for net in layout.netlist.outputs:
        layout_loads[net] += 1

    def kept_gate(name, pin):
        """The layout's gate that drives a register input, through single-load buffers, or None."""
        layout_net_name = layout.netlist.instances[name][1].get(pin)
        layout_driver = layout.driver.get(layout_net_name)
        if layout_driver is None:
            return None

        # Buffers that repair put between the gate and the register
        for _ in range(8):
            if layout_driver[0] != "gate" or layout_loads[layout_net_name] != 1:
                return None
            function = layout.function(layout_driver[1], layout_driver[2])
            inputs, _ = compile_function(function)
            if len(inputs) != 1 or function.strip("() ") != inputs[0]:
                break
            layout_net_name = layout.netlist.instances[layout_driver[1]][1][inputs[0]]
            layout_driver = layout.driver.get(layout_net_name)
            if layout_driver is None:
                return None
        if layout_driver[0] != "gate" or layout_driver[1] in fixed or layout_loads[layout_net_name] != 1:
            return None
        return layout_driver[1], layout_driver[2]

    def gate_rewires(name, pin):
        patched_net = patched.netlist.instances[name][1][pin]
        patched_driver = patched.driver.get(patched_net)
        kept = kept_gate(name, pin)
        if database_source(patched_net) is not None or patched_driver is None or kept is None:
            return None
        if patched_driver[0] != "gate":
            return None
        function = patched.function(patched_driver[1], patched_driver[2])
        if layout.function(*kept) != function:
            return None
        # Pins that the function lets swap are matched so that the fewest move.
        patched_inputs = patched.netlist.instances[patched_driver[1]][1]
        layout_inputs = layout.netlist.instances[kept[0]][1]
        best = None
        for order in pin_swaps(function):
            moved = [pin for pin, other in order.items()
                     if not equal_nets(patched_inputs[other], layout_inputs[pin])]
            if best is None or len(moved) < len(best[1]):
                best = (order, moved)
        order, moved = best
        return [(kept[0], pin, source(patched_inputs[order[pin]])) for pin in moved]

    # Where the patched gate has another function, one input of the kept gate
    # may move to a new spare gate over the leaves of the cones, as where a
    # majority gate's request term widens. The input takes the value that
    # gives the patched next state wherever the gate's output depends on it.
    free_kinds = {}
    if arguments.spares:
        taken_flops = {spare for _, spare in spare_flops}
        for spare, (master, point) in read_spares(arguments.placement, arguments.spare_prefix).items():
            cell = cells.get(master)
            if spare in taken_flops or cell is None or cell.sequential or len(cell.outputs()) != 1:
                continue
            inputs, _ = compile_function(cell.functions.get(cell.outputs()[0], "0"))
            function = cell.functions.get(cell.outputs()[0], "").strip("() ")
            if 1 <= len(inputs) <= 3 and function != inputs[0]:
                free_kinds.setdefault(master, []).append(point)
    new_register_leaves = {("leaf", spare, "Q") for _, spare in spare_flops}
    spare_of_register = dict(spare_flops)

    def layout_leaf(leaf):
        if leaf[0] == "leaf":
            return ("leaf", spare_of_register.get(leaf[1], leaf[1]), leaf[2])
        return leaf

    def leaf_reference(leaf):
        return ("port", leaf[1]) if leaf[0] == "port" else ("pin", leaf[1], leaf[2])

    # A spare in an island reads nets of the base over a long branch, which a
    # weak driver with many loads cannot take within the slew limit. Such an
    # input takes the complement of a net with a stronger drive through a
    # spare inverter beside the spare, where the Liberty tables and a wire of
    # the design's own capacitance a micron say that it meets the limit.
    drive = Drive(arguments.liberty)
    inverter_kinds = sorted(master for master in free_kinds
                            if re.fullmatch(r'!\w+', cells[master].functions[cells[master].outputs()[0]].strip("() ")))
    local_gates = set()
    inverted_copies = {}

    def reference_net(reference):
        if reference[0] == "port":
            return reference[1]
        if reference[0] == "pin":
            return layout.netlist.instances[reference[1]][1].get(reference[2])
        return None

    def estimated_slew(net, point, extra_capacitance):
        driver = layout.driver.get(net)
        if driver is None or driver[0] == "port" or driver[1] not in locations:
            return None
        points = [locations[driver[1]]] + [locations[load] for load, _ in loads_of.get(net, ()) if load in locations]
        capacitance = sum(drive.capacitance(layout.netlist.instances[load][0], base_pin(pin))
                          for load, pin in loads_of.get(net, ()) if load != TIE_INSTANCE)
        spread = (max(x for x, _ in points) - min(x for x, _ in points)
                  + max(y for _, y in points) - min(y for _, y in points))
        branch = min(abs(x - point[0]) + abs(y - point[1]) for x, y in points)
        load = capacitance + extra_capacitance + arguments.wire_capacitance * (spread + branch)
        return drive.transition(layout.netlist.instances[driver[1]][0], driver[2], arguments.input_slew, load)

    def driven_reference(reference, point, capacitance, label):
        net = reference_net(reference)
        if net is None or not inverter_kinds:
            return reference
        limit = arguments.slew_limit - arguments.slew_margin
        direct = estimated_slew(net, point, capacitance)
        if direct is None or direct <= limit:
            return reference
        if net in inverted_copies:
            return inverted_copies[net]
        inverter = inverter_kinds[0]
        inverter_pin = compile_function(cells[inverter].functions[cells[inverter].outputs()[0]])[0][0]
        best = None
        for candidate in by_pattern.get(~layout_values[net] & mask, []):
            slew = estimated_slew(candidate, point, drive.capacitance(inverter, inverter_pin))
            if slew is None or slew > limit or (best is not None and slew >= best[0]):
                continue
            if proved_equal(layout, net, layout, candidate, arguments.proof_leaves, inverted=True):
                best = (slew, candidate)
        if best is None:
            print(f"eco_patch: {label} on {net}, estimated slew {direct:.2f} ns over {limit:.2f} ns, "
                  f"and no complement with a stronger drive")
            return reference
        slew, candidate = best
        key = f"{net}/inverted"
        output = f"{arguments.prefix}net_{len(new_nets)}"
        new_nets[key] = output
        new_cells[key] = (f"{arguments.prefix}cell_{len(order)}", inverter,
                          {inverter_pin: layout_reference(candidate)}, {cells[inverter].outputs()[0]: output})
        order.append(key)
        local_gates.add(key)
        inverted_copies[net] = ("net", output)
        print(f"eco_patch: {label} takes {net} as the complement of {candidate} through a new {inverter}, "
              f"estimated slew {slew:.2f} ns against {direct:.2f} ns on {net}")
        return inverted_copies[net]

    def synthesized_rewires(name, pin):
        kept = kept_gate(name, pin)
        patched_net = patched.netlist.instances[name][1][pin]
        if kept is None or not free_kinds or database_source(patched_net) is not None:
            return None
        gate, output = kept
        patched_leaves = support(patched, patched_net, arguments.synthesis_leaves)
        if patched_leaves is None:
            return None
        inputs, evaluate = compile_function(layout.function(gate, output))
        connections = layout.netlist.instances[gate][1]
        gate_x, gate_y = locations[gate]
        solutions = []
        for moved in inputs:
            leaves = {layout_leaf(leaf) for leaf in patched_leaves}
            for other in inputs:
                other_leaves = support(layout, connections[other], arguments.synthesis_leaves) if other != moved else set()
                leaves = None if other_leaves is None or leaves is None else leaves | other_leaves
            if leaves is None or len(leaves) > arguments.synthesis_leaves:
                continue
            leaves = sorted(leaves)
            width = 1 << len(leaves)
            word_mask = (1 << width) - 1
            word = {}
            for index, leaf in enumerate(leaves):
                block = 1 << index
                word[leaf] = word_mask // ((1 << (2 * block)) - 1) * (((1 << block) - 1) << block)
            target = cone_value(patched, patched_net, {leaf: word[layout_leaf(leaf)] for leaf in patched_leaves},
                                word_mask, {})
            memo = {}
            others = {other: cone_value(layout, connections[other], word, word_mask, memo)
                      for other in inputs if other != moved}
            low = evaluate({**others, moved: 0}) & word_mask
            high = evaluate({**others, moved: word_mask}) & word_mask
            care = low ^ high
            if (target ^ low) & ~care & word_mask:
                continue
            wanted = ~(target ^ high) & care & word_mask
            for master, points in sorted(free_kinds.items()):
                kind_output = cells[master].outputs()[0]
                kind_inputs, kind_evaluate = compile_function(cells[master].functions[kind_output])
                gap = min(abs(x - gate_x) + abs(y - gate_y) for x, y in points)
                for choice in itertools.product(leaves, repeat=len(kind_inputs)):
                    value = kind_evaluate({kind_pin: word[leaf] for kind_pin, leaf in zip(kind_inputs, choice)})
                    if value & care != wanted:
                        continue
                    # Fewest nets, then fewest pins on the base's nets, which
                    # reach the spare over a long wire
                    old_pins = sum(1 for leaf in choice if leaf not in new_register_leaves)
                    solutions.append((len(set(choice)), old_pins, gap, master, moved,
                                      dict(zip(kind_inputs, choice)), kind_output))
        if not solutions:
            return None
        _, _, gap, master, moved, assignment, kind_output = min(solutions, key=lambda item: item[:5])
        key = f"{gate}/{moved}"
        spare_point = min(free_kinds[master], key=lambda point: abs(point[0] - gate_x) + abs(point[1] - gate_y))
        references = {kind_pin: driven_reference(leaf_reference(leaf), spare_point,
                                                 drive.capacitance(master, kind_pin), f"{master} for {key}")
                      for kind_pin, leaf in sorted(assignment.items())}
        net = f"{arguments.prefix}net_{len(new_nets)}"
        new_nets[key] = net
        new_cells[key] = (f"{arguments.prefix}cell_{len(order)}", master, references, {kind_output: net})
        order.append(key)
        local_gates.add(key)
        print(f"eco_patch: {gate}/{moved} of {name}/{pin} moves to a new {master} on "
              + " ".join(f"{kind_pin}={'/'.join(reference[1:])}" for kind_pin, reference in references.items()))
        return [(gate, moved, ("net", net))]

    @functools.lru_cache(maxsize=None)
    def equal_nets(patched_net, layout_net):
        return proved_equal(patched, patched_net, layout, layout_net, arguments.proof_leaves)

    reconnections = list(tie_reconnections)
    kept_gates = 0
    for name, pins in changed:
        _, connections = patched.netlist.instances[name]
        for pin in pins:
            rewires = gate_rewires(name, pin) or synthesized_rewires(name, pin)
            if rewires:
                kept_gates += 1
                reconnections.extend(rewires)
            else:
                reconnections.append((name, pin, source(connections[pin])))
    print(f"eco_patch: {kept_gates} register inputs keep their gate of the database, whose inputs move")

    # A spare flop's inputs take the equal net driven nearest the spare, since
    # the spare stands apart from the changed registers.
    def nearest_equal(net, point):
        driver = patched.driver.get(net)
        if driver is None or driver[0] != "gate":
            return None

        def gap(candidate):
            driver = layout.driver[candidate]
            if driver[0] == "port" or driver[1] not in locations:
                return float("inf")
            return abs(locations[driver[1]][0] - point[0]) + abs(locations[driver[1]][1] - point[1])

        for candidate in sorted(by_pattern.get(patched_values.get(net), []), key=gap):
            if equal_nets(net, candidate):
                return layout_reference(candidate)
        return None

    for name, spare in spare_flops:
        _, connections = patched.netlist.instances[name]
        for pin in patched.data_pins(name):
            if pin not in SCAN_PINS:
                reference = nearest_equal(connections[pin], locations[spare]) or source(connections[pin])
                master = layout.netlist.instances[spare][0]
                reference = driven_reference(reference, locations[spare], drive.capacitance(master, pin),
                                             f"spare flop {spare}/{pin}")
                reconnections.append((spare, pin, reference))

    reused = sum(1 for net, item in found.items() if item is not None and patched.driver[net][0] == "gate")
    print(f"eco_patch: {len(order)} gates to add; {reused} nets of the patched netlist proved equal "
          f"to nets of the database and taken from there")

    # ------------------------------------------------------------------------
    # Spare cells for the new gates
    # ------------------------------------------------------------------------
    # Each gate takes the free spare of its kind nearest to what it drives:
    # the gates next to the changed registers first, each at the mean place
    # of its registers, and then every gate at the mean place of the spares
    # and registers that its output reaches, so that a chain stays short.
    spare_of = {}
    if arguments.spares:
        driver_of_net = {}
        for name in order:
            for net in new_cells[name][3].values():
                driver_of_net[net] = name
        consumers = defaultdict(list)
        for register, _, item in reconnections:
            if item[0] == "net":
                consumers[driver_of_net[item[1]]].append(("register", register))
        for name in order:
            for item in new_cells[name][2].values():
                if item[0] == "net":
                    consumers[driver_of_net[item[1]]].append(("gate", name))

        # The ECO group's spares come first, and an island's only where the
        # group has no free spare of the kind left.
        spares = read_spares(arguments.placement, arguments.spare_prefix)
        group_prefix = f"{arguments.spare_prefix}eco_"
        free = defaultdict(list)
        reserve = defaultdict(list)
        mapped = {spare for _, spare in spare_flops}
        for spare, (master, point) in sorted(spares.items()):
            if spare not in mapped:
                (free if spare.startswith(group_prefix) else reserve)[master].append((spare, point))

        placed_at = {}
        pending = set(order)
        while pending:
            ready = sorted(name for name in pending
                           if all(kind == "register" or other in placed_at for kind, other in consumers[name]))
            if not ready:
                raise SystemExit("eco_patch: the new gates form a loop")
            for name in ready:
                points = [locations[other] if kind == "register" else placed_at[other]
                          for kind, other in consumers[name]]
                if not points:
                    raise SystemExit(f"eco_patch: gate {new_cells[name][0]} drives nothing")
                x = sum(point[0] for point in points) / len(points)
                y = sum(point[1] for point in points) / len(points)
                master = new_cells[name][1]
                if not free[master]:
                    free[master], reserve[master] = reserve[master], []
                # A gate that serves one kept gate or one spare flop takes the
                # nearest spare of its kind, in the group or an island.
                pool = free[master] + reserve[master] if name in local_gates else free[master]
                if not pool:
                    raise SystemExit(f"eco_patch: no free spare {master} for gate {new_cells[name][0]}")
                choice = min(pool, key=lambda entry: (abs(entry[1][0] - x) + abs(entry[1][1] - y), entry[0]))
                (free if choice in free[master] else reserve)[master].remove(choice)
                spare_of[name] = choice[0]
                placed_at[name] = choice[1]
                pending.discard(name)
        kinds = defaultdict(int)
        for name in order:
            kinds[new_cells[name][1]] += 1
        for master in sorted(kinds):
            print(f"eco_patch: {kinds[master]} gates of kind {master}, {len(free[master])} spares of that kind left "
                  f"in the ECO group, {len(reserve[master])} in the islands")

    # ------------------------------------------------------------------------
    # Patch for the layout
    # ------------------------------------------------------------------------
    def reference(item):
        if item[0] == "net":
            return "{net " + tcl_word(item[1]) + "}"
        if item[0] == "port":
            return "{port " + tcl_word(item[1]) + "}"
        if item[0] == "tie":
            return "{tie " + item[1] + "}"
        return "{pin " + tcl_word(item[1]) + " " + item[2] + "}"

    with open(arguments.output, "w") as file:
        file.write("# Generated by flow/eco_patch.py from\n")
        file.write(f"#   base     {arguments.base}\n")
        file.write(f"#   patched  {arguments.patched}\n")
        file.write(f"#   layout   {arguments.layout}\n")
        file.write(f"#   DEF      {arguments.placement}\n\n")
        file.write("set eco_cells {\n")
        for name in order:
            cell_name, master, inputs, outputs = new_cells[name]
            pins = " ".join(f"{pin} {reference(item)}" for pin, item in inputs.items())
            nets = " ".join(f"{pin} {tcl_word(net)}" for pin, net in outputs.items())
            file.write(f"  {{{cell_name} {master} {{{pins}}} {{{nets}}} {tcl_word(name)}}}\n")
        file.write("}\n\n")
        file.write("set eco_registers {\n")
        for name, pin, item in reconnections:
            file.write(f"  {{{tcl_word(name)} {pin} {reference(item)}}}\n")
        file.write("}\n\n")
        file.write("set eco_spares {\n")
        for name in order:
            if name in spare_of:
                file.write(f"  {new_cells[name][0]} {tcl_word(spare_of[name])}\n")
        file.write("}\n\n")
        file.write("set eco_ties {\n")
        for name, old_pin, new_pin in ties:
            file.write(f"  {{{tcl_word(name)} {old_pin} {new_pin}}}\n")
        file.write("}\n\n")
        file.write("set eco_flops {\n")
        for name, spare in spare_flops:
            master = patched.netlist.instances[name][0]
            file.write(f"  {{{tcl_word(name)} {tcl_word(spare)} {master} {flop_clock[name]}}}\n")
        file.write("}\n")
    print(f"eco_patch: {len(order)} cells and {len(reconnections)} register inputs written to {arguments.output}")

    # ------------------------------------------------------------------------
    # Cells that the patch leaves dead
    # ------------------------------------------------------------------------
    # The new gates' inputs load nets of the layout before the registers let
    # go of theirs, as in the layout's sweep.
    def layout_net(item):
        if item[0] in ("net", "tie"):
            return None
        if item[0] == "port":
            return item[1]
        net = layout.netlist.instances[item[1]][1].get(item[2])
        if net is None:
            raise SystemExit(f"eco_patch: {item[1]}/{item[2]} has no net in the layout")
        return net

    # The sweep starts from the nets that the tie moves released.
    for gate, pin, old_net in tie_moves:
        layout.netlist.instances[gate][1][pin] = old_net
    del layout.netlist.instances[TIE_INSTANCE]
    new_loads = []
    for name in order:
        cell_name, _, inputs, _ = new_cells[name]
        for pin, item in inputs.items():
            net = layout_net(item)
            if net is not None:
                new_loads.append((net, (cell_name, pin)))
    layout_reconnections = []
    for name, pin, item in reconnections:
        if name not in layout.netlist.instances:
            raise SystemExit(f"eco_patch: the layout has no instance {name}")
        layout_reconnections.append((name, pin, layout_net(item)))
    dead = dead_cells(layout, fixed, new_loads, layout_reconnections)

    # Spare cells leave the dead gates in place and their diodes on the nets.
    if arguments.spares:
        dead = [name for name in dead if layout.netlist.instances[name][0] != DIODE_CELL]
    diode_total = sum(1 for name in dead if layout.netlist.instances[name][0] == DIODE_CELL)
    with open(arguments.dead_cells, "w") as file:
        file.write(f"# Generated by flow/eco_patch.py from {arguments.layout}: cells that the patch leaves dead\n")
        for name in sorted(dead):
            file.write(f"{name}\n")
    print(f"eco_patch: {len(dead)} cells of the layout left dead, {diode_total} of them antenna diodes, "
          f"written to {arguments.dead_cells}")


if __name__ == "__main__":
    main()
