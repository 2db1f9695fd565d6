#!/usr/bin/env python3
# ============================================================================
# design_files.py      RTL file list of dwp from design.json
# ============================================================================
"""Print 'ok' and the absolute RTL paths, or the reason they can't be used."""

import json
import os
import sys


def main():
    path = sys.argv[1]
    try:
        with open(path) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        print(f"unreadable ({error})")
        return 1
    if design.get("top") != "dwp":
        print(f"top is {design.get('top')!r}, not 'dwp'")
        return 1
    files = [os.path.abspath(name) for name in design.get("files") or []]
    missing = [name for name in files if not os.path.isfile(name)]
    if not files or missing:
        print("missing " + (" ".join(os.path.relpath(name) for name in missing) or "files"))
        return 1
    print("ok " + " ".join(files))
    return 0


if __name__ == "__main__":
    sys.exit(main())
