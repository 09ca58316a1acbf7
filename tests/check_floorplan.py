#!/usr/bin/env -S openroad -python -no_init -no_splash
# ============================================================================
# check_floorplan.py : placed design against floorplan and scan targets
# ============================================================================
import fnmatch
import os
import re
import sys

import odb

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
UTILIZATION_PCT = 46.0
UTILIZATION_TOLERANCE_PCT = 0.5
ASPECT_RATIO = 5.0
ASPECT_TOLERANCE = 0.001
MIN_CORE_INSET_UM = 10.0
MIN_SLOT_UM = 60.0
MIN_HALO_UM = 5.0
CHANNEL_TILE_UM = 6.9
CHANNEL_OFFSET_UM = 0.8
CHANNEL_TOLERANCE_UM = 0.1
TOP_SIGNAL_LAYER = "met4"
CORE_CHAINS = 8

SRAM_MASTER = "sky130_sram_2kbyte_1rw1r_32x512_8"
COLUMNS = [("*u_hist0*", "*u_hist1*"), ("*u_hist2*", "*u_hist3*"),
           ("*u_snap0*", "*u_snap1*"), ("*u_beam0*", "*u_beam1*")]
SYNC_FIRST_STAGE = "*sync*.stage1*"
FLOW_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow")

PENDING = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "signoff", "pending")

failures = []
listed = []


# A miss whose key signoff/pending lists is printed as a listed miss and does
# not fail the check, and a listed key that passes fails it, so that the row
# is removed once the figure is met.
def pending_keys():
    keys = set()
    if os.path.exists(PENDING):
        with open(PENDING) as rows:
            for row in rows:
                fields = row.split()
                if fields and not fields[0].startswith("#"):
                    keys.add(fields[0])
    return keys


def check(condition, message, key=None):
    if key is not None and key in pending_keys():
        if condition:
            print("FAIL  " + message)
            failures.append(f"signoff/pending lists {key}, which passes: remove the row")
            print(f"FAIL  signoff/pending lists {key}, which passes: remove the row")
        else:
            print("MISS  " + message + f" (listed in signoff/pending as {key})")
            listed.append(key)
        return
    print(("ok    " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
def load(def_path, lef_paths):
    for path in [def_path] + lef_paths:
        if not os.path.isfile(path):
            raise RuntimeError(f"cannot read {path}")
    db = odb.dbDatabase.create()
    for path in lef_paths:
        if odb.read_lef(db, path) is None:
            raise RuntimeError(f"cannot read LEF {path}")
    if odb.read_def(db.getTech(), def_path) is None:
        raise RuntimeError(f"cannot read DEF {def_path}")
    block = db.getChip().getBlock()
    return db, block, block.getDbUnitsPerMicron()


def box_um(box, dbu):
    return [box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu]


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def tile_error(y):
    error = (y - CHANNEL_OFFSET_UM) % CHANNEL_TILE_UM
    return error - CHANNEL_TILE_UM if error > CHANNEL_TILE_UM / 2 else error


# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------
def check_outline(block, dbu):
    die = box_um(block.getDieArea(), dbu)
    rows = [box_um(row.getBBox(), dbu) for row in block.getRows()]
    if not rows:
        raise RuntimeError("the layout has no rows")
    core = [min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows)]
    width, height = die[2] - die[0], die[3] - die[1]
    check(abs(width / height - ASPECT_RATIO) <= ASPECT_TOLERANCE * ASPECT_RATIO,
          f"die {width:.2f} x {height:.2f} um, ratio {width / height:.4f} (target {ASPECT_RATIO}:1)")
    insets = [core[0] - die[0], core[1] - die[1], die[2] - core[2], die[3] - core[3]]
    check(min(insets) >= MIN_CORE_INSET_UM - 1e-6,
          "core insets west, south, east, north " + ", ".join(f"{inset:.2f}" for inset in insets)
          + f" um (at least {MIN_CORE_INSET_UM})")
    return die, core


def check_utilization(block, dbu, core):
    cell_area = tap_area = macro_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        size = area(box_um(inst.getBBox(), dbu))
        if master.isBlock():
            macro_area += size
        elif master.getType() == "CORE_WELLTAP":
            tap_area += size
        elif master.isCore() and any(term.getSigType() not in ("POWER", "GROUND") for term in master.getMTerms()):
            cell_area += size
    utilization = 100.0 * (cell_area + tap_area + macro_area) / area(core)
    check(abs(utilization - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT,
          f"utilization {utilization:.2f}% of cells {cell_area:.0f}, taps {tap_area:.0f} and macros "
          f"{macro_area:.0f} um2 over the core (target {UTILIZATION_PCT} +- {UTILIZATION_TOLERANCE_PCT})",
          key="floorplan_utilization")


# ----------------------------------------------------------------------------
# Macros, slots and keep-outs
# ----------------------------------------------------------------------------
def check_macros(block, dbu, core):
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    check(len(macros) == 8 and all(inst.getMaster().getName() == SRAM_MASTER for inst in macros),
          f"{len(macros)} macros, all {SRAM_MASTER} (8 expected)")
    columns = []
    for north_pattern, south_pattern in COLUMNS:
        pair = []
        for pattern in (north_pattern, south_pattern):
            found = [inst for inst in macros if fnmatch.fnmatchcase(inst.getName(), pattern)]
            if len(found) != 1:
                raise RuntimeError(f"{len(found)} macros match {pattern}")
            pair.append(found[0])
        north, south = pair
        north_box, south_box = box_um(north.getBBox(), dbu), box_um(south.getBBox(), dbu)
        check(north.getOrient() == "R0" and abs(north_box[3] - core[3]) < 1e-3,
              f"{north.getName()} {north.getOrient()} flush with the north core edge (R0 expected)")
        check(south.getOrient() == "MX" and abs(south_box[1] - core[1]) < 1e-3,
              f"{south.getName()} {south.getOrient()} flush with the south core edge (MX expected)")
        check(abs(north_box[0] - south_box[0]) < 1e-3, f"{north.getName()} above {south.getName()}")
        for edge in (south_box[3], north_box[1]):
            check(abs(tile_error(edge)) <= CHANNEL_TOLERANCE_UM + 1e-6,
                  f"channel edge at {edge:.3f} um, {tile_error(edge) + CHANNEL_OFFSET_UM:.3f} um above a "
                  f"{CHANNEL_TILE_UM} um tile line (target {CHANNEL_OFFSET_UM} +- {CHANNEL_TOLERANCE_UM})")
        columns.append((north_box, south_box))

    west_edge = core[0]
    for north_box, south_box in columns:
        slot = north_box[0] - west_edge
        check(slot >= MIN_SLOT_UM - 1e-6, f"slot of {slot:.2f} um west of the column at x {north_box[0]:.2f}")
        for macro_box in (north_box, south_box):
            covered = [box_um(blockage.getBBox(), dbu) for blockage in block.getBlockages()
                       if (blockage.isSoft() or blockage.getMaxDensity() > 0)]
            check(any(b[2] <= macro_box[0] and b[0] < macro_box[0] - MIN_SLOT_UM / 2 and b[1] <= macro_box[1] + 1
                      and b[3] >= macro_box[3] - 1 for b in covered),
                  f"soft or partial blockage in the slot west of the macro at ({macro_box[0]:.2f}, {macro_box[1]:.2f})")
        west_edge = north_box[2]

    gaps = [columns[k + 1][0][0] - columns[k][0][2] for k in range(3)]
    check(gaps[2] == max(gaps), f"lane region of {gaps[2]:.2f} um between the snapshot and beam columns is the widest gap")

    keepouts = [[b[0] - MIN_HALO_UM, b[1] - MIN_HALO_UM, b[2] + MIN_HALO_UM, b[3] + MIN_HALO_UM]
                for pair in columns for b in pair]
    intruders = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            continue
        b = box_um(inst.getBBox(), dbu)
        if any(b[0] < k[2] and k[0] < b[2] and b[1] < k[3] and k[1] < b[3] for k in keepouts):
            intruders.append(inst.getName())
    check(not intruders, f"no cell within {MIN_HALO_UM} um of a macro ({len(intruders)} found"
          + (f", first {intruders[0]})" if intruders else ")"))
    return columns


# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------
def check_pins(block, dbu, die, columns):
    channel = (columns[0][1][3], columns[0][0][1])
    lanes = (columns[2][0][2], columns[3][0][0])
    beam_east = columns[3][1][2]
    sides = [
        (["stave_*"], "west", "met3", lambda b: b[0] <= die[0] and channel[0] <= b[1] and b[3] <= channel[1]),
        (["beam_*"], "south", "met2", lambda b: b[1] <= die[1] and b[0] >= beam_east),
        (["reg_*", "clk_*", "rst_*", "scan_*"], "north", "met2",
         lambda b: b[3] >= die[3] and lanes[0] <= b[0] and b[2] <= lanes[1]),
    ]
    placed = {index: [] for index in range(len(sides))}
    misplaced = {index: [] for index in range(len(sides))}
    unmatched = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        matches = [index for index, side in enumerate(sides) if any(fnmatch.fnmatchcase(name, p) for p in side[0])]
        if not matches:
            unmatched.append(name)
            continue
        _, _, layer, inside = sides[matches[0]]
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        good = boxes and all(inside(box_um(box, dbu)) and box.getTechLayer().getName() == layer for box in boxes)
        (placed if good else misplaced)[matches[0]].append(name)
    for index, (patterns, edge, layer, _) in enumerate(sides):
        bad = misplaced[index]
        check(placed[index] and not bad,
              f"{len(placed[index])} pins {' '.join(patterns)} on the {edge} edge on {layer}"
              + (f" ({len(bad)} misplaced, first {bad[0]})" if bad else ""))
    check(not unmatched, f"every signal pin has a side ({len(unmatched)} without"
          + (f", first {unmatched[0]})" if unmatched else ")"))


# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
def is_follower(inst):
    inputs = [t for t in inst.getITerms() if t.isInputSignal() and t.getNet() is not None]
    outputs = [t for t in inst.getITerms() if t.isOutputSignal()]
    return len(inputs) == 1 and len(outputs) == 1 and not inst.getMaster().isBlock()


def follower_output(inst):
    return [t for t in inst.getITerms() if t.isOutputSignal()][0].getNet()


def clock_root(net, seen):
    if net.getName() in seen:
        return seen[net.getName()]
    root = None
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            root = bterm.getName()
    for iterm in net.getITerms():
        if root is None and iterm.isOutputSignal():
            driver = iterm.getInst()
            clock = driver.findITerm("CLK")
            if clock is not None and clock.getNet() is not None and driver.findITerm("GCLK") is not None:
                root = clock_root(clock.getNet(), seen)
            elif is_follower(driver):
                source = [t for t in driver.getITerms() if t.isInputSignal() and t.getNet() is not None][0]
                root = clock_root(source.getNet(), seen)
            else:
                raise RuntimeError(f"clock net {net.getName()} is driven by {driver.getName()}, no buffer or gate")
    if root is None:
        raise RuntimeError(f"clock net {net.getName()} has no driver")
    seen[net.getName()] = root
    return root


def reached(net, pin_name):
    """Pins named pin_name and scan outputs reached from net through buffers."""
    pins, ports, stack, visited = [], [], [net], set()
    while stack:
        current = stack.pop()
        if current is None or current.getName() in visited:
            continue
        visited.add(current.getName())
        ports += [t.getName() for t in current.getBTerms() if fnmatch.fnmatchcase(t.getName(), "scan_out*")]
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == pin_name:
                pins.append(inst)
            elif inst.findITerm("SCD") is None and is_follower(inst):
                stack.append(follower_output(inst))
    return pins, ports


def check_chains(block):
    flops = [inst for inst in block.getInsts()
             if inst.findITerm("SCD") is not None and inst.findITerm("SCE") is not None]
    plain = [inst.getName() for inst in block.getInsts()
             if re.search(r"__e?df", inst.getMaster().getName())]
    check(not plain, f"every flip-flop is a scan flop ({len(plain)} plain"
          + (f", first {plain[0]})" if plain else ")"))

    scan_enable = block.findBTerm("scan_en")
    enabled, _ = reached(scan_enable.getNet(), "SCE") if scan_enable and scan_enable.getNet() else ([], [])
    enabled = {inst.getName() for inst in enabled}
    missing = [inst.getName() for inst in flops if inst.getName() not in enabled]
    check(flops and not missing, f"scan_en reaches SCE of all {len(flops)} scan flops ({len(missing)} missed)")

    clocks = {}
    stitched = set()
    for index in range(CORE_CHAINS + 1):
        expected = "clk_core" if index < CORE_CHAINS else "clk_reg"
        scan_in = block.findBTerm(f"scan_in[{index}]")
        if scan_in is None or scan_in.getNet() is None:
            check(False, f"chain {index}: scan_in[{index}] is connected")
            continue
        chain, problem = [], None
        loads, ports = reached(scan_in.getNet(), "SCD")
        while problem is None:
            if ports and not loads:
                break
            if len(loads) != 1 or ports:
                problem = f"{len(loads)} scan inputs and ports {ports} after {chain[-1].getName() if chain else 'scan_in'}"
                break
            flop = loads[0]
            if flop.getName() in stitched:
                problem = f"{flop.getName()} is on two chains or a loop"
                break
            chain.append(flop)
            stitched.add(flop.getName())
            loads, ports = reached(flop.findITerm("Q").getNet(), "SCD")
        if problem is None and ports != [f"scan_out[{index}]"]:
            problem = f"ends on ports {ports}, not scan_out[{index}]"
        domains = {clock_root(flop.findITerm("CLK").getNet(), clocks) for flop in chain}
        if problem is None and domains != {expected}:
            problem = f"clocks {sorted(domains)}, {expected} expected"
        if problem is None and chain and fnmatch.fnmatchcase(chain[-1].getName(), SYNC_FIRST_STAGE):
            problem = f"ends on synchronizer stage {chain[-1].getName()}"
        for first, second in zip(chain, chain[1:]):
            if problem is None and fnmatch.fnmatchcase(first.getName(), SYNC_FIRST_STAGE):
                loads, _ = reached(first.findITerm("Q").getNet(), "D")
                if second not in loads:
                    problem = f"synchronizer stage {first.getName()} is followed by {second.getName()}"
        check(problem is None and chain,
              f"chain {index}: scan_in[{index}] to scan_out[{index}], {len(chain)} flops on {expected}"
              + (f" ({problem})" if problem else ""))
    unchained = [inst.getName() for inst in flops if inst.getName() not in stitched]
    check(not unchained, f"every scan flop is on a chain ({len(unchained)} left"
          + (f", first {unchained[0]})" if unchained else ")"))


# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
def check_layers(db, block):
    tech = db.getTech()
    top_level = tech.findLayer(TOP_SIGNAL_LAYER).getRoutingLevel()
    settings = []
    for name in sorted(os.listdir(FLOW_DIR)):
        if name.endswith(".tcl"):
            with open(os.path.join(FLOW_DIR, name)) as script:
                text = script.read()
            settings += re.findall(r"^\s*set\s+(signal_layers|clock_layers)\s+(\S+)", text, re.M)
            for line in re.findall(r"^\s*set_routing_layers\b.*$", text, re.M):
                settings += [(f"{name} {option}", value) for option, value in
                             re.findall(r"(-signal|-clock)\s+([^$\s]\S*)", line)]
    if not settings:
        raise RuntimeError(f"no signal_layers or clock_layers setting in {FLOW_DIR}")
    for variable, value in settings:
        layers = value.split("-")
        levels = [tech.findLayer(layer).getRoutingLevel() if tech.findLayer(layer) else 99 for layer in layers]
        check(max(levels) <= top_level, f"flow setting {variable} {value} stays at or below {TOP_SIGNAL_LAYER}")

    high_wires = high_pins = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is not None:
            decoder = odb.dbWireDecoder()
            decoder.begin(wire)
            while True:
                opcode = decoder.next()
                if opcode == odb.dbWireDecoder.END_DECODE:
                    break
                layer = decoder.getLayer()
                if layer is not None and layer.getRoutingLevel() > top_level:
                    high_wires += 1
        for bterm in net.getBTerms():
            for pin in bterm.getBPins():
                high_pins += sum(1 for box in pin.getBoxes() if box.getTechLayer().getRoutingLevel() > top_level)
    check(high_wires == 0 and high_pins == 0,
          f"no signal wire or pin above {TOP_SIGNAL_LAYER} ({high_wires} wire elements, {high_pins} pin shapes)")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main(arguments):
    if len(arguments) < 1:
        raise RuntimeError("usage: check_floorplan.py PLACED.def [SRAM.lef]")
    kit = os.path.join(os.environ.get("PDK_ROOT", "/nonexistent"), "sky130A", "libs.ref")
    lefs = [os.path.join(kit, "sky130_fd_sc_hd", "techlef", "sky130_fd_sc_hd__nom.tlef"),
            os.path.join(kit, "sky130_fd_sc_hd", "lef", "sky130_fd_sc_hd.lef"),
            arguments[1] if len(arguments) > 1 else os.path.join(kit, "sky130_sram_macros", "lef", SRAM_MASTER + ".lef")]
    db, block, dbu = load(arguments[0], lefs)
    die, core = check_outline(block, dbu)
    check_utilization(block, dbu, core)
    columns = check_macros(block, dbu, core)
    check_pins(block, dbu, die, columns)
    check_chains(block)
    check_layers(db, block)


if __name__ == "__main__":
    try:
        main(sys.argv[1:])
    except Exception as error:
        failures.append(f"cannot check: {error}")
        print(f"FAIL  cannot check: {error}")
    if listed and not failures:
        print(f"check_floorplan: OPEN, every other item passed; listed in signoff/pending: {', '.join(listed)}")
    else:
        print(f"check_floorplan: {'FAIL' if failures else 'PASS'} ({len(failures)} failed)")
    sys.stdout.flush()
    os._exit(1 if failures else 0)
