#!/usr/bin/env python3
# =============================================================================
# congestion_map.py: PNG of global-route usage with region outlines
# =============================================================================

import argparse
import csv
import re

from layout_picture import write_png

OUTLINE = (255, 255, 255)
MACRO   = (90, 90, 90)


def colour(ratio):
    """Dark blue at no use, through green and yellow, to red at capacity;
    white above it."""
    if ratio > 1.0:
        return (255, 255, 255)
    stops = [(0.0, (20, 20, 90)), (0.4, (0, 150, 120)), (0.7, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (low, first), (high, second) in zip(stops, stops[1:]):
        if ratio <= high:
            share = (ratio - low) / (high - low)
            return tuple(int(a + (b - a) * share) for a, b in zip(first, second))
    return stops[-1][1]


def read_def(path):
    with open(path) as def_file:
        text = def_file.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    regions = []
    if "\nREGIONS" in text:
        body = text[text.index("\nREGIONS"):text.index("END REGIONS")]
        for box in re.finditer(r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body):
            regions.append([int(value) for value in box.groups()])
    macros = []
    body = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"- (\S+) fakeram\S* [^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", body):
        macros.append((int(match.group(2)), int(match.group(3))))
    return units, die, regions, macros


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gcells", help="usage and capacity of each global-route cell (CSV)")
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=600)
    parser.add_argument("--macro", nargs=2, type=float, default=(33.25, 46.8),
                        help="SRAM width and height in um")
    args = parser.parse_args()

    units, (x0, y0, x1, y1), regions, macros = read_def(args.def_file)
    scale  = args.width / (x1 - x0)
    width  = args.width
    height = int(round((y1 - y0) * scale))
    pixels = bytearray(bytes((0, 0, 0)) * (width * height))

    def fill(left, bottom, right, top, rgb):
        columns = range(max(0, int((left - x0) * scale)), min(width, max(int((left - x0) * scale) + 1,
                                                                          int((right - x0) * scale))))
        for row in range(max(0, height - int((top - y0) * scale)), min(height, height - int((bottom - y0) * scale))):
            for column in columns:
                pixels[(row * width + column) * 3:(row * width + column) * 3 + 3] = bytes(rgb)

    # Each cell takes the fuller of its two directions
    worst = 0.0
    with open(args.gcells) as table:
        for row in csv.DictReader(table):
            ratios = [float(row[f"{d}_usage"]) / float(row[f"{d}_capacity"])
                      for d in ("h", "v") if float(row[f"{d}_capacity"]) > 0]
            ratio = max(ratios) if ratios else 0.0
            worst = max(worst, ratio)
            fill(int(row["x0"]), int(row["y0"]), int(row["x1"]), int(row["y1"]), colour(ratio))

    # One pixel wide outlines of the SRAMs (grey) and regions (white)
    line = 1.0 / scale

    def outline(left, bottom, right, top, rgb):
        fill(left, bottom, right, bottom + line, rgb)
        fill(left, top - line, right, top, rgb)
        fill(left, bottom, left + line, top, rgb)
        fill(right - line, bottom, right, top, rgb)

    for x, y in macros:
        outline(x, y, x + args.macro[0] * units, y + args.macro[1] * units, MACRO)
    for box in regions:
        outline(*box, OUTLINE)

    write_png(args.png, width, height, pixels)
    print(f"{args.png}: {width} x {height} px, fullest cell at {100 * worst:.1f}% of its capacity")


if __name__ == "__main__":
    main()
