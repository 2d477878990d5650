#!/usr/bin/env python3
"""Write the design file of a wrapped revision, which names its own sources."""

import json
import os
import sys


def moved(path, old_root, new_root):
    if old_root == ".":
        return f"{new_root}/{path}"
    if not path.startswith(old_root + "/"):
        raise SystemExit(f"wrap_design: {path} lies outside {old_root}")
    return f"{new_root}/{path[len(old_root) + 1:]}"


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: wrap_design.py OLD_DESIGN_JSON NEW_ROOT")
    old_file, new_root = sys.argv[1], sys.argv[2].rstrip("/")
    old_root = os.path.normpath(os.path.dirname(old_file))
    with open(old_file) as handle:
        design = json.load(handle)

    design["files"] = [moved(path, old_root, new_root) for path in design["files"]]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [moved(path, old_root, new_root) for path in bench[key]]
    for name, value in bench.get("defines", {}).items():
        if name == "CASE_DIR":
            bench["defines"][name] = moved(value, old_root, new_root)
    design["model"] = moved(design["model"], old_root, new_root)

    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
