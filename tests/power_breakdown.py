#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py : sign-off's instance power by unit and by cell kind
# ============================================================================
#
# Usage: tests/power_breakdown.py INSTANCES.tsv NETLIST.v LIMITS.toml
#
# Sums the instance table that sign-off's power check writes
# (power/instances.tsv) by unit, the top-level instance of the RTL, and by
# cell kind. Flops and the cells that synthesis named keep their unit in
# their names; flat logic, and the buffers that layout added, are given the
# unit of the nearest named cell that they drive (else that drives them) in
# the final netlist. The fixed power of each macro, which the table leaves
# out, is taken from the limits. Any line that cannot be read, an instance
# that the netlist lacks, or a sum that does not close fails the run.

import collections
import re
import sys
import tomllib

KINDS = ["SRAM", "clock gates", "clock tree buffers", "flops", "hold buffers",
         "placement and repair buffers", "other logic", "fill, taps and diodes"]
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "SUM", "COUT", "HI", "LO", "dout0", "dout1"}
REPAIR_PREFIXES = ("rebuffer", "remap", "load_slew", "input", "output", "split", "wire", "max_length")


CHECK_NAME = "POWER BREAKDOWN"


def fail(message):
    print(f"{CHECK_NAME} FAIL {message}")
    sys.exit(1)


def read_instances(path):
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: {len(fields)} fields, 6 expected: {line.strip()!r}")
            try:
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                fail(f"{path}:{number}: a power is not a number: {line.strip()!r}")
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                fail(f"{path}:{number}: the parts do not add up to the total")
            if fields[0] in rows:
                fail(f"{path}:{number}: instance {fields[0]} listed twice")
            rows[fields[0]] = (fields[1], total)
    if not rows:
        fail(f"{path}: no instances")
    return rows


def read_netlist(path):
    """Instances with their nets by pin, from a flat structural netlist."""
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    pins = {}
    pattern = re.compile(r"^\s*(\S+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for cell, name, body in pattern.findall(text):
        if cell in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        connections = re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body)
        pins[name.lstrip("\\").replace("\\", "")] = connections
    if not pins:
        fail(f"{path}: no instances")
    return pins


def unit_of_name(name):
    return name.split(".", 1)[0] if "." in name else None


def attribute_units(instances, pins):
    """Unit of every instance: its own name, else the nearest named load, else driver."""
    drivers, loads = {}, collections.defaultdict(list)
    for name, connections in pins.items():
        for pin, net in connections:
            if not net:
                continue
            if pin in OUTPUT_PINS:
                drivers[net] = name
            else:
                loads[net].append(name)
    units = {name: unit_of_name(name) for name in instances}

    def search(start, step):
        seen, frontier = {start}, [start]
        for _ in range(64):
            found = collections.Counter()
            following = []
            for name in frontier:
                for other in step(name):
                    if other in seen:
                        continue
                    seen.add(other)
                    if unit_of_name(other):
                        found[unit_of_name(other)] += 1
                    else:
                        following.append(other)
            if found:
                return found.most_common(1)[0][0]
            if not following:
                return None
            frontier = following
        return None

    def forward(name):
        for pin, net in pins.get(name, []):
            if pin in OUTPUT_PINS:
                yield from loads.get(net, [])

    def backward(name):
        for pin, net in pins.get(name, []):
            if pin not in OUTPUT_PINS and net in drivers:
                yield drivers[net]

    for name in instances:
        if units[name] is None and name in pins and pins[name]:
            units[name] = search(name, forward) or search(name, backward)
    return {name: unit or "top" for name, unit in units.items()}


def kind_of(name, cell):
    if "sram" in cell:
        return "SRAM"
    if "dlclkp" in cell:
        return "clock gates"
    if re.search(r"__(fill|tap|decap|diode)", cell):
        return "fill, taps and diodes"
    if name.startswith("clkbuf_") or name.startswith("clkload"):
        return "clock tree buffers"
    if re.search(r"__s?e?df", cell):
        return "flops"
    if name.startswith("hold"):
        return "hold buffers"
    if name.startswith(REPAIR_PREFIXES):
        return "placement and repair buffers"
    return "other logic"


def main():
    if len(sys.argv) != 4:
        fail("usage: power_breakdown.py INSTANCES.tsv NETLIST.v LIMITS.toml")
    instances = read_instances(sys.argv[1])
    pins = read_netlist(sys.argv[2])
    with open(sys.argv[3], "rb") as limits_file:
        macro_mw = tomllib.load(limits_file).get("power", {}).get("macro_mw", {})

    missing = [name for name, (cell, _) in instances.items()
               if name not in pins and "fill" not in cell and "tap" not in cell]
    if missing:
        fail(f"{len(missing)} instances are not in the netlist, such as {missing[0]}")
    units = attribute_units(instances, pins)

    by_unit = collections.defaultdict(float)
    by_kind = collections.defaultdict(float)
    counts = collections.Counter()
    flops = collections.defaultdict(lambda: [0, 0.0])
    fixed = 0.0
    for name, (cell, watts) in instances.items():
        milliwatts = watts * 1e3
        if cell in macro_mw:
            milliwatts += macro_mw[cell]
            fixed += macro_mw[cell]
        kind = kind_of(name, cell)
        by_unit[units[name]] += milliwatts
        by_kind[kind] += milliwatts
        counts[kind] += 1
        if kind == "flops":
            flops[units[name]][0] += 1
            flops[units[name]][1] += milliwatts
    total = sum(by_kind.values())
    if abs(total - sum(by_unit.values())) > 1e-6:
        fail("the unit and kind sums differ")

    print(f"{'unit':28s} {'mW':>8s}")
    for unit, milliwatts in sorted(by_unit.items(), key=lambda item: -item[1]):
        print(f"{unit:28s} {milliwatts:8.3f}")
    print()
    print(f"{'kind':32s} {'cells':>7s} {'mW':>8s}")
    for kind in KINDS:
        print(f"{kind:32s} {counts[kind]:7d} {by_kind[kind]:8.3f}")
    print()
    print(f"{'flops by unit':28s} {'flops':>7s} {'mW':>8s}")
    for unit, (count, milliwatts) in sorted(flops.items(), key=lambda item: -item[1][1]):
        print(f"{unit:28s} {count:7d} {milliwatts:8.3f}")
    print()
    print(f"fixed macro power {fixed:.3f} mW (limits), total {total:.3f} mW")
    print("POWER BREAKDOWN PASS")


if __name__ == "__main__":
    main()
