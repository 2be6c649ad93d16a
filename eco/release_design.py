#!/usr/bin/env python3
# ==============================================================================
# release_design.py : design description of a patched release copy
# ==============================================================================
"""Print a level's design description for a patched copy of the sources.
A file that the patches changed is named in the copy; every other file
keeps the project's own path. With a fourth argument, the bench's runs
are taken from that description, so that both levels run the patched
bench's runs.

usage: release_design.py COPY DESIGN.json FLOW_SETTINGS [RUNS_FROM.json] > OUT.json
"""

import filecmp
import json
import sys
from pathlib import Path


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit("usage: release_design.py COPY DESIGN.json FLOW_SETTINGS [RUNS_FROM.json] > OUT.json")
    copy = Path(sys.argv[1])
    design = json.loads(Path(sys.argv[2]).read_text())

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
    design["flow"]["config"] = sys.argv[3]
    if len(sys.argv) == 5:
        runs = json.loads(Path(sys.argv[4]).read_text())
        design["bench"]["plusargs"] = runs["bench"]["plusargs"]
    print(json.dumps(design, indent=2))


if __name__ == "__main__":
    main()
