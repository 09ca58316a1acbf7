#!/usr/bin/env python3
# ============================================================================
# clock_gating.py : flops behind each clock gate and its open share
# ============================================================================
#
# Usage: tests/clock_gating.py NETLIST.v ACTIVITY.tcl
#
# Follows the clock pin of every flop and SRAM of the final netlist back
# through the tree's buffers and inverters to a clock gate or a clock port,
# and gives the share of clock_core edges that each gate passes in the
# workload, from the activity that sign-off's power check annotates.

import collections
import re
import sys

import power_breakdown
from power_breakdown import OUTPUT_PINS, fail, read_netlist

power_breakdown.CHECK_NAME = "CLOCK GATING"

CLOCK_PORTS = ("clk_core", "clk_reg")
TREE_CELL = re.compile(r"__(clkbuf|clkinv|clkinvlp|buf|inv|clkdlybuf4s\d+)_\d+$")
ACTIVITY = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    toggles = {}
    with open(path) as file:
        for number, line in enumerate(file, start=1):
            line = line.rstrip("\n")
            if line.startswith("foreach {objects setter}"):
                return toggles
            match = ACTIVITY.match(line)
            if not match:
                fail(f"{path}:{number}: cannot read {line[:80]!r}")
            toggles[match.group(1).replace("\\", "")] = float(match.group(2))
    fail(f"{path}: the annotation loop after the activities is missing")


def main():
    if len(sys.argv) != 3:
        fail("usage: clock_gating.py NETLIST.v ACTIVITY.tcl")
    pins = read_netlist(sys.argv[1])
    toggles = read_activity(sys.argv[2])
    cells = {}
    with open(sys.argv[1]) as netlist:
        for cell, name in re.findall(r"^\s*(sky130\w+)\s+(\\\S+|\w+)\s*\(", netlist.read(), re.M):
            cells[name.lstrip("\\")] = cell

    drivers = {}
    for name, connections in pins.items():
        for pin, net in connections:
            if net and pin in OUTPUT_PINS:
                drivers[net] = name

    def root_of(net):
        for _ in range(64):
            if net in CLOCK_PORTS:
                return net
            driver = drivers.get(net)
            if driver is None:
                fail(f"clock net {net} has no driver")
            cell = cells.get(driver, "")
            if "dlclkp" in cell:
                return driver
            if not TREE_CELL.search(cell):
                fail(f"clock net {net} is driven by {driver} ({cell}), no tree cell or gate")
            inputs = [net for pin, net in pins[driver] if pin not in OUTPUT_PINS and net]
            if len(inputs) != 1:
                fail(f"tree cell {driver} has {len(inputs)} inputs")
            net = inputs[0]
        fail(f"clock net {net} is deeper than 64 cells")

    sinks = collections.defaultdict(lambda: [0, 0])
    for name, connections in pins.items():
        cell = cells.get(name, "")
        clock_pin = "clk0" if "sram" in cell else "CLK" if re.search(r"__s?e?df", cell) else None
        if clock_pin is None:
            continue
        nets = [net for pin, net in connections if pin == clock_pin]
        if len(nets) != 1:
            fail(f"{name} has no {clock_pin} net")
        sinks[root_of(nets[0])][1 if "sram" in cell else 0] += 1

    core_toggles = toggles.get("clk_core")
    if not core_toggles:
        fail("the activity has no clk_core")
    print(f"{'gate or clock port':56s} {'flops':>6s} {'SRAMs':>5s} {'open':>7s}")
    for root, (flops, macros) in sorted(sinks.items(), key=lambda item: -item[1][0]):
        if root in CLOCK_PORTS:
            share = "-"
        else:
            key = f"{root}.GCLK"
            if key not in toggles:
                fail(f"the activity has no {key}")
            share = f"{100.0 * toggles[key] / core_toggles:6.1f}%"
        print(f"{root:56s} {flops:6d} {macros:5d} {share:>7s}")
    print(f"{sum(flops for flops, _ in sinks.values())} flops, "
          f"{sum(macros for _, macros in sinks.values())} SRAMs")
    print("CLOCK GATING PASS")


if __name__ == "__main__":
    main()
