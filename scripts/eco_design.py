#!/usr/bin/env python3
# =============================================================================
# eco_design.py: design description of the patched copy of the sources
# =============================================================================

# Writes design.json for the patched copy that make builds from eco/*.patch:
# every RTL, bench and model file that the copy holds is named there in place
# of the frozen one; data files and the specification stay as they are.

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="the frozen design.json")
    parser.add_argument("copy", help="root of the patched copy, relative to the project's root")
    args = parser.parse_args()

    with open(args.design) as stream:
        design = json.load(stream)

    def moved(path):
        copied = os.path.join(args.copy, path)
        if not os.path.isfile(copied):
            sys.exit("eco_design: %s is not in the patched copy" % path)
        return copied

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    if design.get("model"):
        design["model"] = moved(design["model"])
    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
