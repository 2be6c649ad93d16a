#!/usr/bin/env python3
# ==============================================================================
# design_json.py : design description of the patched release 1.1 copy
# ==============================================================================
"""Print the design description of release 1.1 from the patched copy's
design.json. A file that the patch changed is named in the copy; every other
file keeps the project's own path, so that unchanged units, the partition
among them, are read from the same files as in release 1.0.

usage: design_json.py COPY > DESIGN.json
"""

import filecmp
import json
import sys
from pathlib import Path


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: design_json.py COPY > DESIGN.json")
    copy = Path(sys.argv[1])
    design = json.loads((copy / "design.json").read_text())

    def place(path):
        patched = copy / path
        if not patched.exists():
            return path
        if Path(path).exists() and filecmp.cmp(patched, path, shallow=False):
            return path
        return str(patched)

    design["files"] = [place(path) for path in design["files"]]
    design["bench"]["files"] = [place(path) for path in design["bench"]["files"]]
    design["model"] = place(design["model"])
    design["flow"]["config"] = "flow/nhe_top_eco/settings.tcl"
    print(json.dumps(design, indent=2))


if __name__ == "__main__":
    main()
