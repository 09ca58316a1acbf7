#!/usr/bin/env python3
# ============================================================================
# power_modes.py : activity window and power table by mode
# ============================================================================

import argparse
import csv
import re
import sys
import tomllib

CHECK_NAME = "POWER MODES"
GROUPS = ["Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"]
NET_LINE = re.compile(r"^(\s*\(.+?) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ 0\) \(TX 0\) \(TB 0\) \(TC (\d+)\)\)\s*$")


def fail(message):
    print(f"{CHECK_NAME} FAIL {message}")
    sys.exit(1)


# ============================================================================
# Activity window
# ============================================================================

# The simulator's file counts toggles from the moment that it is opened, but
# its duration and low times from time 0, and it counts one rise for every
# net that is high when it opens. The window is cut out of the file here.
# Packages come as further top scopes, which the power reader refuses, so
# only the first top scope, the harness, is kept.
def window(arguments):
    start, end = arguments.start_ps, arguments.end_ps
    if end <= start:
        fail(f"empty window {start} to {end} ps")
    length = end - start
    nets = 0
    header = True
    tops = 0
    skipping = False
    with open(arguments.saif_in) as source, open(arguments.saif_out, "w") as target:
        for number, line in enumerate(source, start=1):
            if header:
                if line.startswith("(TIMESCALE"):
                    if line.strip() != "(TIMESCALE 1ps)":
                        fail(f"{arguments.saif_in}:{number}: timescale {line.strip()}, 1ps expected")
                elif line.startswith("(DURATION"):
                    duration = int(re.fullmatch(r"\(DURATION (\d+)\)", line.strip()).group(1))
                    if duration != end:
                        fail(f"{arguments.saif_in}:{number}: duration {duration} ps, the window ends at {end} ps")
                    line = f"(DURATION {length})\n"
                    header = False
                target.write(line)
                continue
            if line.startswith(" (INSTANCE "):
                tops += 1
                skipping = tops > 1
            if skipping:
                skipping = line.rstrip("\n") != " )"
                continue
            if "(T0 " not in line:
                target.write(line)
                continue
            match = NET_LINE.match(line)
            if not match:
                fail(f"{arguments.saif_in}:{number}: unread net line {line.strip()!r}")
            name, low, high, toggles = match.group(1), int(match.group(2)), int(match.group(3)), int(match.group(4))
            low -= start
            if low < 0 or low + high != length:
                fail(f"{arguments.saif_in}:{number}: times do not fit the window: {line.strip()!r}")
            if high == length and toggles == 1:
                toggles = 0
            target.write(f"{name} (T0 {low}) (T1 {high}) (TZ 0) (TX 0) (TB 0) (TC {toggles}))\n")
            nets += 1
    if header:
        fail(f"{arguments.saif_in}: no DURATION line")
    if nets == 0:
        fail(f"{arguments.saif_in}: no nets")
    print(f"window {start} to {end} ps, {nets} nets")


# ============================================================================
# Table
# ============================================================================

def read_groups(path):
    groups = {}
    with open(path) as report:
        for line in report:
            fields = line.split()
            if fields and fields[0] in GROUPS:
                if len(fields) != 6 or not fields[5].endswith("%"):
                    fail(f"{path}: unread line {line.strip()!r}")
                try:
                    internal, switching, leakage, total = (float(value) * 1e3 for value in fields[1:5])
                except ValueError:
                    fail(f"{path}: unread line {line.strip()!r}")
                if abs(internal + switching + leakage - total) > 1e-5 + 1e-5 * abs(total):
                    fail(f"{path}: the parts of {fields[0]} do not add up to its total")
                groups[fields[0]] = {"leakage": leakage, "total": total}
    missing = [group for group in GROUPS if group not in groups]
    if missing:
        fail(f"{path}: no line for {', '.join(missing)}")
    parts = sum(groups[group]["total"] for group in GROUPS if group != "Total")
    # The report's own total differs from the sum of its rows by a few parts
    # in 100,000.
    if abs(parts - groups["Total"]["total"]) > 1e-4 + 1e-4 * parts:
        fail(f"{path}: the groups do not add up to the total")
    return groups


def read_annotation(path, limit_pct):
    counts = {}
    with open(path) as report:
        for line in report:
            if line.startswith("Unannotated pins"):
                break
            fields = line.split()
            if len(fields) != 2 or not fields[1].isdigit():
                fail(f"{path}: unread line {line.strip()!r}")
            counts[fields[0]] = int(fields[1])
    if counts.get("saif", 0) == 0 or "unannotated" not in counts:
        fail(f"{path}: no pins annotated from the activity file")
    share = 100.0 * counts["unannotated"] / sum(counts.values())
    if share > limit_pct:
        fail(f"{path}: {share:.2f}% of the pins have no activity, the limit is {limit_pct}%")
    return share


def read_figures(path):
    figures = {}
    with open(path) as report:
        for line in report:
            key, value = line.split()
            figures[key] = value
    match = re.search(r"__(\w+)\.lib$", figures.get("cell_library", ""))
    if not match or not figures.get("sram_instances", "").isdigit():
        fail(f"{path}: no corner or SRAM count")
    return match.group(1), int(figures["sram_instances"])


def table(arguments):
    with open(arguments.limits, "rb") as limits_file:
        macro_mw = tomllib.load(limits_file).get("power", {}).get("macro_mw", {})
    if list(macro_mw) != ["sky130_sram_2kbyte_1rw1r_32x512_8"]:
        fail(f"{arguments.limits}: power.macro_mw gives {list(macro_mw)}, one SRAM expected")
    sram_fixed_mw = macro_mw["sky130_sram_2kbyte_1rw1r_32x512_8"]

    rows = []
    for run, activity, leakage_only in [("func", "func", False), ("idle", "idle", False),
                                        ("reset", "reset", False), ("shift", "shift", False),
                                        ("idle", "idle", True), ("leakage_tt", "idle", True),
                                        ("leakage_ff", "idle", True)]:
        folder = f"{arguments.reports}/{run}"
        groups = read_groups(f"{folder}/power.rpt")
        share = read_annotation(f"{folder}/activity.rpt", arguments.unannotated_pct)
        corner, srams = read_figures(f"{folder}/figures.txt")
        if srams != 8:
            fail(f"{folder}: {srams} SRAMs in the netlist, 8 expected")
        part = "leakage" if leakage_only else "total"
        fixed = 0.0 if leakage_only else srams * sram_fixed_mw
        row = {
            "mode": f"leakage_{activity}" if leakage_only else run,
            "corner": corner,
            "total_mw": groups["Total"][part] + fixed,
            "sram_mw": groups["Macro"][part] + fixed,
            "sram_fixed_mw": fixed,
            "sram_liberty_mw": groups["Macro"][part],
            "clock_mw": groups["Clock"][part],
            "sequential_mw": groups["Sequential"][part],
            "combinational_mw": groups["Combinational"][part],
            "cells_mw": groups["Clock"][part] + groups["Sequential"][part] + groups["Combinational"][part],
            "leakage_mw": groups["Total"]["leakage"],
            "unannotated_pct": share,
        }
        if groups["Pad"]["total"] != 0.0:
            fail(f"{folder}: the netlist has pads")
        rows.append(row)

    with open(arguments.csv, "w", newline="") as csv_file:
        writer = csv.DictWriter(csv_file, fieldnames=list(rows[0]))
        writer.writeheader()
        for row in rows:
            writer.writerow({key: value if isinstance(value, str) else f"{value:.6f}" for key, value in row.items()})

    columns = ["total_mw", "sram_mw", "sram_fixed_mw", "sram_liberty_mw", "clock_mw", "sequential_mw",
               "combinational_mw", "cells_mw", "leakage_mw"]
    titles = ["total", "SRAM", "fixed", "Liberty", "clock", "seq", "comb", "cells", "leakage"]
    print("Power by mode, mW")
    print(f"{'mode':8s} {'corner':14s} " + " ".join(f"{title:>8s}" for title in titles) + "  unannotated")
    for row in rows[:4]:
        print(f"{row['mode']:8s} {row['corner']:14s} " + " ".join(f"{row[column]:8.3f}" for column in columns)
              + f"  {row['unannotated_pct']:.2f}%")
    print()
    print("Leakage alone in the idle state, uW")
    print(f"{'corner':14s} {'total':>8s} {'SRAM':>8s} {'cells':>8s}")
    for row in rows[4:]:
        print(f"{row['corner']:14s} {row['total_mw'] * 1e3:8.2f} {row['sram_mw'] * 1e3:8.2f} {row['cells_mw'] * 1e3:8.2f}")
    print()
    print("The SRAM part is the fixed power of the limits for each macro plus the power of the SRAM's")
    print("typical-only Liberty view at every corner, so every SRAM figure is an estimate.")
    for mode in (1, 2, 3):
        ratio = rows[mode]["cells_mw"] / rows[0]["cells_mw"]
        print(f"cells in {rows[mode]['mode']} / cells in func = {ratio:.3f}")
    workload = rows[0]["total_mw"]
    reset = rows[2]["total_mw"]
    print(f"workload {workload:.3f} mW, target {arguments.target_mw:.1f} mW")
    print(f"core reset held {reset:.3f} mW, bound by the workload")
    if workload > arguments.target_mw:
        fail(f"the workload draws {workload:.3f} mW, above the target of {arguments.target_mw:.1f} mW")
    # The chip holds the block in reset while it brings up its clocks, so
    # that state must not set the block's peak.
    if reset > workload:
        fail(f"the core reset draws {reset:.3f} mW, above the workload's {workload:.3f} mW")
    print("POWER MODES PASS")


# ============================================================================
# Clock gates
# ============================================================================

GATE_CELL = re.compile(r"^\s*sky130_fd_sc_hd__s?dlclkp_\d+\s+\\?(\S+)\s*\(")
GCLK_PIN = re.compile(r"\.GCLK\(\s*\\?([^\s)]+)\s*\)")
INSTANCE_LINE = re.compile(r"^(\s*)\(INSTANCE (\S+)")


def read_gates(netlist):
    gates = {}
    name = None
    with open(netlist) as source:
        for line in source:
            match = GATE_CELL.match(line)
            if match:
                name = match.group(1)
                continue
            if name is None:
                continue
            match = GCLK_PIN.search(line)
            if match:
                gates[name.removesuffix(".u_gate")] = match.group(1).replace("\\", "")
                name = None
            elif line.rstrip().endswith(");"):
                fail(f"{netlist}: clock gate {name} has no GCLK net")
    if not gates:
        fail(f"{netlist}: no clock gates")
    return gates


def read_toggles(path, nets):
    toggles = {}
    dut_indent = None
    with open(path) as activity:
        for line in activity:
            match = INSTANCE_LINE.match(line)
            if match:
                if match.group(2) == "dut" and dut_indent is None:
                    dut_indent = len(match.group(1))
                continue
            if dut_indent is None:
                continue
            if line.rstrip("\n") == " " * dut_indent + ")":
                break
            match = NET_LINE.match(line)
            if match and len(match.group(1)) - len(match.group(1).lstrip()) == dut_indent + 2:
                name = match.group(1).strip()[1:].replace("\\", "")
                if name in nets:
                    toggles[name] = int(match.group(4))
    missing = sorted(set(nets) - set(toggles))
    if missing:
        fail(f"{path}: no activity for {', '.join(missing[:5])}")
    return toggles


# The share of clk_core edges that each gate passes, in each mode's window.
def gates(arguments):
    gate_nets = read_gates(arguments.netlist)
    nets = set(gate_nets.values()) | {"clk_core"}
    shares = {}
    for mode in arguments.modes:
        toggles = read_toggles(f"{arguments.out}/{mode}/window.saif", nets)
        if toggles["clk_core"] == 0:
            fail(f"{arguments.out}/{mode}/window.saif: clk_core does not toggle")
        shares[mode] = {gate: toggles[net] / toggles["clk_core"] for gate, net in gate_nets.items()}
    with open(arguments.csv, "w", newline="") as csv_file:
        writer = csv.writer(csv_file)
        writer.writerow(["gate"] + arguments.modes)
        for gate in sorted(gate_nets):
            writer.writerow([gate] + [f"{shares[mode][gate]:.6f}" for mode in arguments.modes])
    print("Share of clk_core edges passed by each clock gate")
    print(f"{'gate':48s} " + " ".join(f"{mode:>8s}" for mode in arguments.modes))
    for gate in sorted(gate_nets):
        print(f"{gate:48s} " + " ".join(f"{100 * shares[mode][gate]:7.1f}%" for mode in arguments.modes))
    for mode in arguments.modes:
        opened = sum(1 for gate in gate_nets if shares[mode][gate] > 0.5)
        print(f"{mode}: {opened} of {len(gate_nets)} gates pass more than half of the edges")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    window_parser = commands.add_parser("window")
    window_parser.add_argument("saif_in")
    window_parser.add_argument("saif_out")
    window_parser.add_argument("start_ps", type=int)
    window_parser.add_argument("end_ps", type=int)
    table_parser = commands.add_parser("table")
    table_parser.add_argument("reports")
    table_parser.add_argument("limits")
    table_parser.add_argument("csv")
    table_parser.add_argument("--unannotated-pct", type=float, default=2.0)
    table_parser.add_argument("--target-mw", type=float, required=True)
    gates_parser = commands.add_parser("gates")
    gates_parser.add_argument("netlist")
    gates_parser.add_argument("out")
    gates_parser.add_argument("csv")
    gates_parser.add_argument("--modes", nargs="+", default=["func", "idle", "reset", "shift"])
    arguments = parser.parse_args()
    if arguments.command == "window":
        window(arguments)
    elif arguments.command == "gates":
        gates(arguments)
    else:
        table(arguments)


if __name__ == "__main__":
    main()
