#!/usr/bin/env python3
# ============================================================================
# mutant_copy.py : copy of the RTL with one mutant applied
# ============================================================================

import pathlib
import shutil
import sys


def read_edits(path):
    edits = []
    for number, text in enumerate(path.read_text().splitlines(), 1):
        if not text.strip() or text.startswith("#"):
            continue
        key, _, value = text.partition(" ")
        value = value.strip().replace("\\n", "\n")
        if key == "file":
            edits.append({"file": value})
        elif key in ("line", "from", "to") and edits:
            edits[-1][key] = int(value) if key == "line" else value
        else:
            sys.exit(f"MUTANT FAIL {path}:{number}: unknown key {key}")
    for edit in edits:
        if set(edit) != {"file", "line", "from", "to"}:
            sys.exit(f"MUTANT FAIL {path}: edit of {edit['file']} lacks a key")
    return edits


def main():
    if len(sys.argv) != 3:
        sys.exit("MUTANT FAIL usage: mutant_copy.py CASE OUTPUT_FOLDER")
    case = pathlib.Path(sys.argv[1])
    output = pathlib.Path(sys.argv[2])
    edits = read_edits(case)
    if not edits:
        sys.exit(f"MUTANT FAIL {case} holds no edit")

    # Fresh copy of rtl/
    if output.exists():
        shutil.rmtree(output)
    shutil.copytree("rtl", output)

    # Each edit must match its line exactly once. Later lines go first, so
    # that an edit that adds a line moves no other.
    for edit in sorted(edits, key=lambda edit: (edit["file"], -edit["line"])):
        target = output / pathlib.Path(edit["file"]).relative_to("rtl")
        lines = target.read_text().split("\n")
        index = edit["line"] - 1
        if index >= len(lines) or lines[index].count(edit["from"]) != 1:
            sys.exit(f"MUTANT FAIL {edit['file']}:{edit['line']} does not hold '{edit['from']}' once")
        lines[index] = lines[index].replace(edit["from"], edit["to"])
        target.write_text("\n".join(lines))
    print(f"MUTANT {case.stem}: {len(edits)} edits in {output}")


main()
