#!/usr/bin/env python3
# ============================================================================
# toggle_tally.py : toggle counts of the RTL by module
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict

POINT = re.compile(r"^C '(.*)' (\d+)$")
BIT = re.compile(r"^(.*?)(?:\[(\d+)\])?:(0->1|1->0)$")


def read_points(paths):
    counts = defaultdict(int)
    for path in paths:
        with open(path) as file:
            for number, line in enumerate(file, 1):
                line = line.rstrip("\n")
                if not line or line.startswith("#"):
                    continue
                match = POINT.match(line)
                if not match:
                    sys.exit(f"TOGGLE FAIL {path}:{number}: unparsed line")
                fields = dict(item.split("\x02", 1) for item in match.group(1).split("\x01") if item)
                if fields.get("t") != "toggle":
                    continue
                if not fields.get("f", "").startswith("rtl/"):
                    continue
                page = fields.get("page", "")
                bit = BIT.match(fields.get("o", ""))
                if not page.startswith("v_toggle/") or not bit:
                    sys.exit(f"TOGGLE FAIL {path}:{number}: unread point {fields.get('o')!r}")
                # Parameterized copies of a module count as the module
                module = re.sub(r"__[A-Za-z0-9_]+$", "", page[len("v_toggle/"):])
                signal, index, direction = bit.groups()
                key = (module, signal, int(index) if index else -1, fields.get("h", ""))
                counts[key, direction] += int(match.group(2))
    return counts


def ranges(indexes):
    indexes = sorted(indexes)
    spans = []
    start = previous = indexes[0]
    for index in indexes[1:]:
        if index != previous + 1:
            spans.append((start, previous))
            start = index
        previous = index
    spans.append((start, previous))
    return ",".join(f"{a}" if a == b else f"{b}:{a}" for a, b in reversed(spans))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--runs", type=int, required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("data", nargs="+")
    arguments = parser.parse_args()
    if len(arguments.data) != arguments.runs:
        sys.exit(f"TOGGLE FAIL {len(arguments.data)} count files for {arguments.runs} runs")

    counts = read_points(arguments.data)
    if not counts:
        sys.exit("TOGGLE FAIL no toggle points of rtl/ in the count files")

    # A bit of a module counts as toggled when one of its instances saw it
    # rise and fall.
    bits = defaultdict(lambda: [False, False])
    for (key, direction), count in counts.items():
        module, signal, index, _ = key
        if count > 0:
            bits[module, signal, index][0 if direction == "0->1" else 1] = True
        else:
            bits[module, signal, index]
    by_module = defaultdict(lambda: [0, 0])
    untoggled = defaultdict(list)
    for (module, signal, index), (rise, fall) in bits.items():
        by_module[module][0] += 1
        if rise and fall:
            by_module[module][1] += 1
        else:
            untoggled[module, signal].append(index)

    total = [0, 0]
    print(f"{'module':24s} {'bits':>7s} {'toggled':>8s} {'percent':>8s}")
    for module in sorted(by_module):
        named, toggled = by_module[module]
        total[0] += named
        total[1] += toggled
        print(f"{module:24s} {named:7d} {toggled:8d} {100.0 * toggled / named:8.2f}")
    print(f"{'all':24s} {total[0]:7d} {total[1]:8d} {100.0 * total[1] / total[0]:8.2f}")

    with open(arguments.report, "w") as report:
        for (module, signal), indexes in sorted(untoggled.items()):
            span = "" if indexes == [-1] else f"[{ranges(indexes)}]"
            report.write(f"{module}\t{signal}{span}\t{len(indexes)}\n")
    print(f"TOGGLE DONE {total[1]} of {total[0]} bits over {arguments.runs} runs; "
          f"untoggled bits in {arguments.report}")


if __name__ == "__main__":
    main()
