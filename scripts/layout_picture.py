#!/usr/bin/env python3
# =============================================================================
# layout_picture.py: PNG of a placed DEF, cells coloured by region
# =============================================================================

import argparse
import re
import struct
import zlib

COLOURS = {
    "input":    (230, 159, 0),
    "forward":  (86, 180, 233),
    "backward": (0, 158, 115),
    "combine":  (240, 228, 66),
    "output":   (213, 94, 0),
    "regs":     (204, 121, 167),
    None:       (110, 110, 110),
}
MACRO  = (60, 60, 160)
EMPTY  = (18, 18, 18)
SPARE  = (255, 255, 255)
SKIP   = re.compile(r"^(FILLER|TAPCELL|DECAP)")
GROUP  = re.compile(r"^spare_g(\d+)_\w+$")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    units, die, cells, groups = 1000, None, [], {}
    section = None
    with open(path) as def_file:
        text = def_file.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    corners = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    die = [int(value) / units for value in corners.groups()]

    # Placed components
    body = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    pattern = re.compile(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
    for match in pattern.finditer(body):
        name, master, x, y, orient = match.groups()
        cells.append((name, master, int(x) / units, int(y) / units, orient))

    # Region groups
    if "\nGROUPS" in text:
        body = text[text.index("\nGROUPS"):text.index("END GROUPS")]
        for entry in body.split(";")[1:]:
            words = entry.split()
            if len(words) >= 2 and words[0] == "-":
                for member in words[2:]:
                    if member.startswith("+"):
                        break
                    groups[member] = words[1]
    return die, cells, groups


# Outline of a box in pixels, clipped to the picture
def outline(pixels, width, height, left, top, right, bottom, colour):
    for row in range(max(0, top), min(height, bottom + 1)):
        for column in range(max(0, left), min(width, right + 1)):
            if row in (top, bottom) or column in (left, right):
                pixels[(row * width + column) * 3:(row * width + column + 1) * 3] = bytes(colour)


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3])
                    for y in range(height))

    def chunk(kind, data):
        return (struct.pack(">I", len(data)) + kind + data
                + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        png.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--width", type=int, default=600)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    (x0, y0, x1, y1), cells, groups = read_def(args.def_file)
    scale  = args.width / (x1 - x0)
    width  = args.width
    height = int(round((y1 - y0) * scale))
    pixels = bytearray(EMPTY * (width * height))

    # Macros first, cells over them
    ordered = sorted(cells, key=lambda cell: cell[1] in sizes and sizes[cell[1]][0] < 20)
    for name, master, x, y, orient in ordered:
        if SKIP.match(master) or master not in sizes:
            continue
        cell_width, cell_height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        colour = MACRO if cell_width > 20 else COLOURS.get(groups.get(name), COLOURS[None])
        left   = int((x - x0) * scale)
        right  = max(left + 1, int((x + cell_width - x0) * scale))
        top    = height - max(1, int((y + cell_height - y0) * scale))
        bottom = height - int((y - y0) * scale)
        for row in range(max(0, top), min(height, bottom)):
            start = (row * width + max(0, left)) * 3
            end   = (row * width + min(width, right)) * 3
            pixels[start:end] = bytes(colour) * ((end - start) // 3)

    # Spare groups, each outlined in white with a dark inner ring, which keeps
    # the mark visible on the light region colours
    spans = {}
    for name, master, x, y, orient in cells:
        match = GROUP.match(name)
        if match and master in sizes:
            cell_width, cell_height = sizes[master]
            box = spans.setdefault(match.group(1), [x, y, x + cell_width, y + cell_height])
            box[:] = [min(box[0], x), min(box[1], y), max(box[2], x + cell_width), max(box[3], y + cell_height)]
    for left, bottom, right, top in spans.values():
        for margin, colour in ((2, EMPTY), (3, SPARE)):
            outline(pixels, width, height, int((left - x0) * scale) - margin,
                    height - int((top - y0) * scale) - margin, int((right - x0) * scale) + margin,
                    height - int((bottom - y0) * scale) + margin, colour)

    write_png(args.png, width, height, pixels)
    groups_drawn = f", {len(spans)} spare groups" if spans else ""
    print(f"{args.png}: {width} x {height} px, {len(cells)} components{groups_drawn}")


if __name__ == "__main__":
    main()
