#!/usr/bin/env python3
"""Points the patched copy's design files at the copy.

Sign-off reads every path from the project's root, so the copy's design.json
(patched RTL and bench) gets the copy's folder in front of its paths, and its
runs read the copy's cases. design_released_bench.json pairs the patched RTL
with the released bench and cases of the project as they are.

Usage: design_copy.py COPY RELEASED_DESIGN
"""
import json
import sys


def main():
    copy, released = sys.argv[1:3]
    with open(copy + "/design.json") as handle:
        design = json.load(handle)
    with open(released) as handle:
        released_design = json.load(handle)

    def inside(path):
        return copy + "/" + path

    design["files"] = [inside(path) for path in design["files"]]
    design["model"] = inside(design["model"])
    bench = design["bench"]
    bench["files"] = [inside(path) for path in bench["files"]]
    bench["data"] = [inside(path) for path in bench["data"]]
    bench["plusargs"] = [run + " +cases=" + inside("tests/cases") for run in bench["plusargs"]]

    regression = dict(design)
    regression["bench"] = released_design["bench"]
    regression["model"] = released_design["model"]

    with open(copy + "/design.json", "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    with open(copy + "/design_released_bench.json", "w") as handle:
        json.dump(regression, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
