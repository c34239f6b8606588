#!/usr/bin/env python3
# =====================================================================
# source_design.py   design description of the patched copy
# =====================================================================

import json
import os
import sys

COPIED = ("rtl/", "tb/", "tests/", "model/")


def moved(value, source, missing):
    if isinstance(value, dict):
        return {key: moved(item, source, missing) for key, item in value.items()}
    if isinstance(value, list):
        return [moved(item, source, missing) for item in value]
    if isinstance(value, str) and value.startswith(COPIED):
        path = os.path.join(source, value)
        if not os.path.exists(path):
            missing.append(path)
        return path
    return value


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: source_design.py DESIGN SOURCE OUTPUT")
    design_file, source, output = sys.argv[1:]
    with open(design_file) as handle:
        design = json.load(handle)

    missing = []
    design = moved(design, source, missing)
    if missing:
        sys.exit("source_design: not in the copy: " + " ".join(missing))

    # The bench reads its cases from tests/cases/ unless it is told otherwise.
    runs = design["bench"]["plusargs"]
    if not runs or any("+cases=" in run for run in runs):
        sys.exit("source_design: the runs of %s are not the release's" % design_file)
    cases = os.path.join(source, "tests", "cases") + "/"
    design["bench"]["plusargs"] = ["%s +cases=%s" % (run, cases) for run in runs]

    with open(output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
