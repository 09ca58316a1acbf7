#!/usr/bin/env python3
# ============================================================================
# scan_chains.py : trace the scan chains of a flat netlist
# ============================================================================

import argparse
import re
import sys

CHAINS_REQUIRED = 9

# ============================================================================
# Netlist reading
# ============================================================================

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
NET = rf"(?:{IDENTIFIER}(?:\s*\[\d+\])?|\d+'[bhd][0-9a-fA-FxXzZ]+)"
INSTANCE = re.compile(rf"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+({IDENTIFIER})\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(rf"\.(\w+)\s*\(\s*({NET})?\s*\)")
ASSIGN = re.compile(rf"^\s*assign\s+({NET})\s*=\s*({NET})\s*$", re.S)

BUFFER_CELL = re.compile(r"^sky130_fd_sc_hd__(buf|bufbuf|clkbuf|clkdlybuf\w+|dlygate\w+|dlymetal\w+)_\d+$")
INVERTER_CELL = re.compile(r"^sky130_fd_sc_hd__(inv|clkinv|clkinvlp)_\d+$")
SCAN_FLOP_CELL = re.compile(r"^sky130_fd_sc_hd__sdf\w+$")


def net_name(text):
    text = text.strip()
    match = re.match(r"^(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*(\[\d+\])?$", text)
    if not match:
        return text
    return match.group(1) + (match.group(2) or "")


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)

    modules = re.findall(r"^\s*module\s+(\w+)", text, flags=re.M)
    if len(modules) != 1:
        raise ValueError(f"expected one flat module, found {len(modules)}")
    header_end = text.index(";", text.index("module"))
    body = text[header_end + 1:text.rindex("endmodule")]

    drivers = {}
    flops = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        first = statement.split(None, 1)[0]
        if first in ("input", "output", "inout", "wire", "reg"):
            continue
        if first == "assign":
            match = ASSIGN.match(statement)
            if not match:
                raise ValueError(f"unparsed assignment: {statement[:120]}")
            drivers[net_name(match.group(1))] = ("assign", None, net_name(match.group(2)))
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise ValueError(f"unparsed statement: {statement[:120]}")
        cell, name, connections = match.groups()
        pins = {pin: net_name(net) for pin, net in CONNECTION.findall(connections) if net}
        if BUFFER_CELL.match(cell) and "X" in pins:
            drivers[pins["X"]] = ("buffer", name, pins.get("A"))
        elif INVERTER_CELL.match(cell) and "Y" in pins:
            drivers[pins["Y"]] = ("inverter", name, pins.get("A"))
        elif SCAN_FLOP_CELL.match(cell):
            flops[name] = pins
            if "Q" in pins:
                drivers[pins["Q"]] = ("flop", name, False)
            if "Q_N" in pins:
                drivers[pins["Q_N"]] = ("flop", name, True)
        else:
            for pin, net in pins.items():
                drivers.setdefault(net, ("cell", name, pin))
    return drivers, flops


# ============================================================================
# Chain tracing
# ============================================================================

# Each chain is followed backwards from its scan output, since every net has
# exactly one driver while a flop output fans out to functional logic too.
def trace_chain(index, drivers, flops):
    net = f"scan_out[{index}]"
    inverted = False
    chain = []
    seen = set()
    while True:
        if net == f"scan_in[{index}]":
            break
        if net.startswith("scan_in["):
            raise ValueError(f"chain {index}: reaches {net}, not scan_in[{index}]")
        if net in seen:
            raise ValueError(f"chain {index}: loop at net {net}")
        seen.add(net)
        driver = drivers.get(net)
        if driver is None:
            raise ValueError(f"chain {index}: net {net} has no driver")
        kind, name, source = driver
        if kind == "assign" or kind == "buffer":
            net = source
        elif kind == "inverter":
            inverted = not inverted
            net = source
        elif kind == "flop":
            chain.append(name)
            inverted ^= source
            net = flops[name].get("SCD")
            if net is None:
                raise ValueError(f"chain {index}: flop {name} has no SCD connection")
        else:
            raise ValueError(f"chain {index}: net {net} is driven by {name} pin {source}, not a scan element")
        if net is None:
            raise ValueError(f"chain {index}: open connection")
    chain.reverse()
    return chain, inverted


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--plusargs", required=True, help="file that receives the chain lengths")
    arguments = parser.parse_args()

    drivers, flops = read_netlist(arguments.netlist)
    ports = sorted(n for n in drivers if n.startswith("scan_out["))
    chain_count = len(ports)
    if chain_count < CHAINS_REQUIRED:
        print(f"SCAN CHAINS FAIL {chain_count} scan outputs driven, {CHAINS_REQUIRED} required")
        return 1

    lengths = []
    polarity = []
    members = set()
    failed = False
    for index in range(chain_count):
        try:
            chain, inverted = trace_chain(index, drivers, flops)
        except ValueError as error:
            print(f"SCAN CHAINS FAIL {error}")
            failed = True
            continue
        if not chain:
            print(f"SCAN CHAINS FAIL chain {index} holds no flop")
            failed = True
            continue
        overlap = members.intersection(chain)
        if overlap:
            print(f"SCAN CHAINS FAIL chain {index} shares {len(overlap)} flops with another chain")
            failed = True
        members.update(chain)
        lengths.append(len(chain))
        polarity.append(int(inverted))
        print(f"chain {index}  length {len(chain):5d}  inverted {int(inverted)}  first {chain[0]}  last {chain[-1]}")

    outside = sorted(set(flops) - members)
    print(f"scan flops {len(flops)}  on chains {len(members)}  outside {len(outside)}")
    for name in outside[:10]:
        print(f"  outside a chain: {name}")
    if outside:
        print("SCAN CHAINS FAIL scan flops outside every chain")
        failed = True
    if failed:
        return 1

    with open(arguments.plusargs, "w") as handle:
        handle.write(f"+chains={chain_count}\n")
        for index, length in enumerate(lengths):
            handle.write(f"+length{index}={length}\n+inverted{index}={polarity[index]}\n")
    print(f"SCAN CHAINS PASS {chain_count} chains, longest {max(lengths)}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"SCAN CHAINS FAIL {error}")
        sys.exit(1)
