#!/usr/bin/env python3
# =============================================================================
# check_lef.py: hand-off LEF against the layout and lane tracks
# =============================================================================

import argparse
import math
import re
import sys


def read_tech_layer(path, layer):
    text = open(path).read()
    match = re.search(r"^LAYER\s+%s\s*$(.*?)^END\s+%s\s*$" % (layer, layer), text, re.M | re.S)
    if not match:
        sys.exit("check_lef: layer %s is not in %s" % (layer, path))
    body = match.group(1)
    return {
        "direction": re.search(r"DIRECTION\s+(\w+)", body).group(1),
        "width": float(re.search(r"^\s*WIDTH\s+([\d.]+)", body, re.M).group(1)),
        "spacing": float(re.search(r"^\s*SPACING\s+([\d.]+)\s*;", body, re.M).group(1)),
    }


# Die, tracks and ports from the DEF header and pin section
def read_def(path, layer, axis):
    design = {"pins": {}, "tracks": None}
    in_pins = False
    statement = ""
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN":
                design["name"] = words[1]
            elif words[0] == "UNITS":
                design["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                design["die"] = numbers[:4]
            elif words[0] == "TRACKS" and words[1] == axis and words[-2] == layer:
                design["tracks"] = (int(words[2]), int(words[4]), int(words[6]))
            elif words[0] == "PINS":
                in_pins = True
            elif in_pins and words[:2] == ["END", "PINS"]:
                break
            elif in_pins:
                statement += " " + line.strip()
                if statement.rstrip().endswith(";"):
                    fields = statement.split()
                    if fields[0] == "-":
                        direction = fields[fields.index("DIRECTION") + 1] if "DIRECTION" in fields else "INOUT"
                        design["pins"][fields[1]] = direction
                    statement = ""
    return design


# Size, pins and the shapes of one layer from the abstract
def read_lef(path, layer):
    macro = {"pins": {}, "obs": [], "pin_shapes": []}
    section = None
    current_layer = None
    pin = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "MACRO":
            macro["name"] = words[1]
        elif keyword == "SIZE" and section is None:
            macro["size"] = (float(words[1]), float(words[3]))
        elif keyword == "PIN":
            section, pin = "pin", words[1]
            macro["pins"][pin] = "INOUT"
        elif keyword == "DIRECTION" and section == "pin":
            macro["pins"][pin] = words[1]
        elif keyword == "OBS":
            section = "obs"
        elif keyword == "END" and (len(words) == 1 and section == "obs" or section == "pin" and words[1:] == [pin]):
            section = None
        elif keyword == "LAYER":
            current_layer = words[1]
        elif keyword == "RECT" and current_layer == layer:
            box = tuple(float(word) for word in words[-4:])
            macro["obs" if section == "obs" else "pin_shapes"].append(box)
    return macro


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--layer", default="M7")
    parser.add_argument("--every", type=int, default=3)
    args = parser.parse_args()

    tech = read_tech_layer(args.tech_lef, args.layer)
    axis = "X" if tech["direction"] == "VERTICAL" else "Y"
    design = read_def(args.def_file, args.layer, axis)
    macro = read_lef(args.lef, args.layer)
    units = design["units"]
    faults = []

    def to_units(value):
        return int(round(value * units))

    # Name, size and pins
    x0, y0, x1, y1 = design["die"]
    if macro.get("name") != design["name"]:
        faults.append("macro %s, design %s" % (macro.get("name"), design["name"]))
    size = tuple(to_units(value) for value in macro.get("size", (0, 0)))
    if size != (x1 - x0, y1 - y0):
        faults.append("size %s by %s, die %s by %s" % (*macro.get("size", ("?", "?")),
                                                      (x1 - x0) / units, (y1 - y0) / units))
    for name in sorted(set(design["pins"]) - set(macro["pins"])):
        faults.append("port %s has no pin" % name)
    for name in sorted(set(macro["pins"]) - set(design["pins"])):
        faults.append("pin %s is no port of the design" % name)
    for name in sorted(set(design["pins"]) & set(macro["pins"])):
        if design["pins"][name] != macro["pins"][name]:
            faults.append("pin %s is %s, port is %s" % (name, macro["pins"][name], design["pins"][name]))

    # Tracks in block coordinates, the block's length along them
    if design["tracks"] is None:
        sys.exit("check_lef: the DEF has no %s tracks on %s" % (axis, args.layer))
    start, count, pitch = design["tracks"]
    low, high, length = (x0, x1, y1 - y0) if axis == "X" else (y0, y1, x1 - x0)
    start -= low
    span = high - low
    half = to_units(tech["width"]) // 2
    clear = half + to_units(tech["spacing"])
    tracks = [index for index in range(count) if 0 <= start + index * pitch - half
              and start + index * pitch + half <= span]

    def across(box):
        box = [to_units(value) for value in box]
        return (box[0], box[2], box[1], box[3]) if axis == "X" else (box[1], box[3], box[0], box[2])

    # Reserved tracks must stay clear of every shape by the layer spacing
    blocked = {}
    for box in macro["obs"] + macro["pin_shapes"]:
        near, far, along_low, along_high = across(box)
        if along_high <= 0 or along_low >= length:
            continue
        first = math.floor((near - clear - start) / pitch)
        last = math.ceil((far + clear - start) / pitch)
        for index in range(max(first, 0), min(last, count - 1) + 1):
            centre = start + index * pitch
            if index % args.every == 0 and far > centre - clear and near < centre + clear:
                blocked.setdefault(index, box)
    for index in sorted(blocked)[:10]:
        faults.append("reserved track %d at %.3f um is obstructed by %s"
                      % (index, (start + index * pitch) / units, " ".join("%g" % v for v in blocked[index])))
    if len(blocked) > 10:
        faults.append("... %d reserved tracks obstructed in all" % len(blocked))

    # Every other track must be obstructed along the whole block
    cover = {}
    for box in macro["obs"]:
        near, far, along_low, along_high = across(box)
        first = math.ceil((near + half - start) / pitch)
        last = math.floor((far - half - start) / pitch)
        for index in range(max(first, 0), min(last, count - 1) + 1):
            cover.setdefault(index, []).append((along_low, along_high))
    open_tracks = []
    for index in tracks:
        if index % args.every == 0:
            continue
        reach = 0
        for along_low, along_high in sorted(cover.get(index, [])):
            if along_low > reach:
                break
            reach = max(reach, along_high)
        if reach < length:
            open_tracks.append(index)
    for index in open_tracks[:10]:
        faults.append("used track %d at %.3f um is not obstructed over the block"
                      % (index, (start + index * pitch) / units))
    if len(open_tracks) > 10:
        faults.append("... %d used tracks open in all" % len(open_tracks))

    reserved = sum(1 for index in tracks if index % args.every == 0)
    print("check_lef: %s, %d pins, %d %s tracks (%d reserved), %d obstructions on %s"
          % (args.lef, len(macro["pins"]), len(tracks), args.layer, reserved, len(macro["obs"]), args.layer))
    for fault in faults:
        print("check_lef: FAIL %s" % fault)
    if faults:
        print("check_lef: FAIL, %d faults" % len(faults))
        return 1
    print("check_lef: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
