#!/usr/bin/env python3
# ============================================================================
# eco_cells.py : cells added and moved by the ECO, against the limit
# ============================================================================
#
# Usage: tests/eco_cells.py [--limit N] FILE...
#   FILE is the ECO stage log or the report.json of its sign-off run.

import argparse
import json
import re
import sys

STAGE_LINE = re.compile(r"^eco: cells added (\d+), removed (\d+), resized (\d+), moved (\d+)")


def stage_figures(path):
    with open(path) as file:
        lines = [match for match in map(STAGE_LINE.match, file) if match]
    if len(lines) != 1:
        raise ValueError(f"{len(lines)} summary lines of the ECO stage, not one")
    added, _, _, moved = (int(group) for group in lines[0].groups())
    return added, moved


def report_figures(path):
    with open(path) as file:
        report = json.load(file)
    figures = report.get("figures", {})
    missing = [name for name in ("cells_added", "cells_moved") if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise ValueError(f"the report has no figure {', '.join(missing)}")
    return int(figures["cells_added"]), int(figures["cells_moved"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limit", type=int, default=300)
    parser.add_argument("files", nargs="+")
    arguments = parser.parse_args()

    status = 0
    for path in arguments.files:
        try:
            if path.endswith(".json"):
                added, moved = report_figures(path)
            else:
                added, moved = stage_figures(path)
        except (OSError, ValueError) as error:
            print(f"ECO CELLS FAIL {path}: {error}")
            status = 1
            continue
        total = added + moved
        verdict = "within" if total <= arguments.limit else "over"
        print(f"{path}: {added} added and {moved} moved, {total} in all, {verdict} the limit of {arguments.limit}")
        if total > arguments.limit:
            status = 1
    print("ECO CELLS PASS" if status == 0 else "ECO CELLS FAIL")
    return status


if __name__ == "__main__":
    sys.exit(main())
