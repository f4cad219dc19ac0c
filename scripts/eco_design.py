"""Points a patched copy's design.json at the copy.

Usage: eco_design.py DESIGN_JSON COPY_DIR

Every RTL, include and bench path of the copy's design.json (rtl/... and tb/...) is rewritten to COPY_DIR/...,
and the model to COPY_DIR/model/..., so that the sign-off command, run from the project's root, reads the patched
files. Data folders (tests/...) and the specification stay where they are. Fails on a listed file that the copy
does not hold.
"""
import json
import os
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    path, copy = sys.argv[1], sys.argv[2].rstrip("/")
    with open(path) as handle:
        design = json.load(handle)

    def move(name):
        if name.split("/")[0] in ("rtl", "tb", "model"):
            moved = f"{copy}/{name}"
            if not os.path.exists(moved):
                sys.exit(f"eco_design: {moved} is missing from the copy")
            return moved
        return name

    design["files"] = [move(name) for name in design["files"]]
    design["inc"] = [move(name) for name in design["inc"]]
    design["bench"]["files"] = [move(name) for name in design["bench"]["files"]]
    design["bench"]["inc"] = [move(name) for name in design["bench"]["inc"]]
    design["model"] = move(design["model"])
    with open(path, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"eco_design: {path} points at {copy}")


if __name__ == "__main__":
    main()
