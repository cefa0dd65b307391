#!/usr/bin/env python3
# =============================================================================
# eco_drc_windows.py: DRC windows that hold an ECO's changed wires
# =============================================================================

import argparse
import glob
import math
import os
import re
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_layers import DefError, read_routes  # noqa: E402


# Grid cells that one sign-off run's DRC judged. A window's file holds every
# shape near the window whole, so its centre is taken from the small shapes
# (vias, pins and short wires), which stand around the window evenly.
def judged_windows(run, grid):
    judged = {}
    for path in sorted(glob.glob(os.path.join(run, "drc", "window*.gds"))):
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        if top is None:
            raise DefError("%s has no top cell" % path)
        box = db.DBox()
        for layer in layout.layer_indexes():
            for shape in top.shapes(layer).each():
                small = shape.dbbox()
                if small.width() < 2.0 and small.height() < 2.0:
                    box += small
        if box.empty():
            raise DefError("%s holds no small shape" % path)
        judged[grid.cell(box.center().x, box.center().y)] = os.path.basename(path)[:-4]
    if not judged:
        raise DefError("%s judged no window (no drc/window*.gds)" % run)
    return judged


# The die in columns and lines of at most the window side, equal in size
class Grid:
    def __init__(self, width, height, side):
        self.columns = math.ceil(width / side)
        self.lines = math.ceil(height / side)
        self.width = width / self.columns
        self.height = height / self.lines

    def cell(self, x, y):
        return (min(self.columns - 1, int(x // self.width)), min(self.lines - 1, int(y // self.height)))

    def box(self, cell):
        column, line = cell
        return (column * self.width, line * self.height, (column + 1) * self.width, (line + 1) * self.height)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="DEF before the ECO")
    parser.add_argument("after", help="DEF after the ECO")
    parser.add_argument("runs", nargs="+", help="sign-off output folders whose DRC drew windows")
    parser.add_argument("--window", type=float, default=10.0, help="largest window side, um")
    args = parser.parse_args()

    before = read_routes(args.before)
    after = read_routes(args.after)
    units, die = 1000.0, None
    with open(args.after) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [int(word) for word in re.findall(r"-?\d+", line)]
                break
    if die is None or len(die) != 4 or die[0] != 0 or die[1] != 0:
        raise DefError("%s: no DIEAREA from the origin" % args.after)
    grid = Grid(die[2] / units, die[3] / units, args.window)

    # Grid cells that a changed wire or via touches
    touched = {}
    for name in sorted(set(before) | set(after)):
        for shape in before.get(name, set()) ^ after.get(name, set()):
            points = [point for point in shape[2:] if isinstance(point, tuple)]
            first = grid.cell(min(x for x, _ in points) / units, min(y for _, y in points) / units)
            last = grid.cell(max(x for x, _ in points) / units, max(y for _, y in points) / units)
            for column in range(first[0], last[0] + 1):
                for line in range(first[1], last[1] + 1):
                    touched.setdefault((column, line), set()).add(name)
    if not touched:
        raise DefError("no changed wire between the two DEFs")

    judged = {os.path.basename(run.rstrip("/")): judged_windows(run, grid) for run in args.runs}
    print("Windows of the die's %d x %d grid that hold changed wires, and the runs whose DRC judged each:"
          % (grid.columns, grid.lines))
    print()
    print("%-8s %-26s %-44s %s" % ("window", "box (um)", "nets", "judged by"))
    missing = 0
    for cell, names in sorted(touched.items()):
        by = ["%s (%s)" % (run, windows[cell]) for run, windows in judged.items() if cell in windows]
        if not by:
            missing += 1
        print("%-8s %-26s %-44s %s" % ("%d,%d" % cell, "%.1f %.1f %.1f %.1f" % grid.box(cell),
                                         " ".join(sorted(names))[:44], ", ".join(by) if by else "none"))
    print()
    print("eco_drc_windows: %d windows hold changed wires, %d judged, %d not judged"
          % (len(touched), len(touched) - missing, missing))
    return 1 if missing else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except DefError as error:
        sys.exit("eco_drc_windows: FAIL %s" % error)
