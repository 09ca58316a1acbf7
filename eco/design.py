# ============================================================================
# design.py : design description of the ECO revision
# ============================================================================

import argparse
import json


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--revision", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    with open(arguments.design) as file:
        design = json.load(file)

    # Sources from the patched copy
    rtl = arguments.rtl.rstrip("/") + "/"
    files = []
    for path in design["files"]:
        if not path.startswith("rtl/"):
            raise SystemExit(f"design: {path} is not under rtl/")
        files.append(rtl + path[len("rtl/"):])
    design["files"] = files

    # Every bench run checks the revision's expected words
    revision = f"+revision={arguments.revision}"
    plusargs = []
    for plusarg in design["bench"]["plusargs"]:
        if "+revision=" in plusarg:
            raise SystemExit(f"design: bench run '{plusarg}' already names a revision")
        plusargs.append(f"{plusarg} {revision}")
    design["bench"]["plusargs"] = plusargs

    with open(arguments.output, "w") as file:
        json.dump(design, file, indent=2)
        file.write("\n")


if __name__ == "__main__":
    main()
