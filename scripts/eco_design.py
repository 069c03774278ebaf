#!/usr/bin/env python3
# ============================================================================
# eco_design.py  Design file of the patched source copy
# ============================================================================
"""Rewrite a copied design file so that its RTL, testbench and model paths
name the copies under the given folder."""

import json
import os
import sys


def main():
    path, folder = sys.argv[1], sys.argv[2]
    design = json.load(open(path))

    def moved(name):
        copy = os.path.join(folder, name)
        if not os.path.exists(copy):
            raise SystemExit(f"{copy} is not in the patched copy")
        return copy

    design["files"] = [moved(name) for name in design["files"]]
    design["inc"] = [moved(name) for name in design["inc"]]
    design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
    design["bench"]["inc"] = [moved(name) for name in design["bench"]["inc"]]
    if design.get("model"):
        design["model"] = moved(design["model"])
    with open(path, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
