#!/usr/bin/env python3
# ============================================================================
# eco_design.py  Design file of the patched source copy
# ============================================================================
"""Rewrite a copied design file so that its RTL, testbench and model paths
name the copies under the given folder. A speed grade also gives the pipe
clocks their period, and a derivative its macro set."""

import argparse
import json
import os


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("path")
    parser.add_argument("folder")
    parser.add_argument("--pipe-period-ns", type=float)
    parser.add_argument("--pipe-clocks", nargs="+", default=["iclk", "eclk"])
    parser.add_argument("--macros", nargs="+")
    arguments = parser.parse_args()
    path, folder = arguments.path, arguments.folder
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

    # Speed grade
    if arguments.pipe_period_ns is not None:
        for clock in design["clocks"]:
            if clock["port"] in arguments.pipe_clocks:
                clock["period_ns"] = arguments.pipe_period_ns
                clock["target_ns"] = arguments.pipe_period_ns

    # Macro set of a derivative
    if arguments.macros:
        design["macros"] = arguments.macros

    with open(path, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
