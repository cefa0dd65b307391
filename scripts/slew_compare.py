#!/usr/bin/env python3
# =============================================================================
# slew_compare.py: worst slews of two timing views side by side
# =============================================================================

import argparse
import sys

CLASSES = ("clock", "scan_enable", "signal")


class DumpError(Exception):
    pass


def read_dump(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise DumpError(f"{path}: {error.strerror}")
    if not lines or not lines[0].startswith("view\t"):
        raise DumpError(f"{path}: no view line at the top")
    header = lines[0].split("\t")
    if len(header) != 5:
        raise DumpError(f"{path}:1: view line has {len(header)} fields, not 5")

    pins = {}
    ended = None
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if fields[0] == "end" and len(fields) == 2 and ended is None:
            try:
                ended = int(fields[1])
            except ValueError:
                raise DumpError(f"{path}:{number}: bad pin count {fields[1]!r}")
            continue
        if ended is not None:
            raise DumpError(f"{path}:{number}: line after the end line")
        if fields[0] != "pin" or len(fields) != 6:
            raise DumpError(f"{path}:{number}: cannot parse {line[:80]!r}")
        _, pin, kind, net, slew, constant = fields
        if kind not in CLASSES or constant not in ("0", "1"):
            raise DumpError(f"{path}:{number}: cannot parse {line[:80]!r}")
        try:
            pins[pin] = (kind, net, float(slew), constant == "1")
        except ValueError:
            raise DumpError(f"{path}:{number}: bad slew {slew!r}")
    if ended is None:
        raise DumpError(f"{path}: no end line, the dump is cut short")
    if ended != len(pins):
        raise DumpError(f"{path}: end line counts {ended} pins, found {len(pins)}")
    for kind in CLASSES:
        if not any(entry[0] == kind for entry in pins.values()):
            raise DumpError(f"{path}: no pins of class {kind}")
    return {"label": header[1], "layout": header[2], "spef": header[3],
            "sdc": header[4], "pins": pins}


# The worst pin of each net of a class, worst nets first
def worst_nets(view, kind, count):
    worst = {}
    for pin, (pin_kind, net, slew, _) in view["pins"].items():
        if pin_kind != kind:
            continue
        if net not in worst or slew > worst[net][1]:
            worst[net] = (pin, slew)
    ranked = sorted(worst.items(), key=lambda item: -item[1][1])
    return [(net, pin) for net, (pin, _) in ranked[:count]]


def figure(view, pin):
    if pin not in view["pins"]:
        return "absent"
    _, _, slew, constant = view["pins"][pin]
    return f"{slew:.1f}{' c' if constant else ''}"


def table(first, second, kind, count, width):
    rows = []
    for net, pin in worst_nets(first, kind, count):
        rows.append((pin, net, figure(first, pin), figure(second, pin)))
    lines = [f"{kind} nets, worst {count} by {first['label']}",
             f"  {'pin':<{width}} {'net':<{width}} {first['label']:>14} {second['label']:>14}"]
    for pin, net, a, b in rows:
        lines.append(f"  {pin[:width]:<{width}} {net[:width]:<{width}} {a:>14} {b:>14}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Worst slews of two pin dumps side by side")
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--count", type=int, default=10)
    parser.add_argument("--width", type=int, default=44)
    parser.add_argument("--classes", default=",".join(CLASSES))
    args = parser.parse_args()

    kinds = args.classes.split(",")
    unknown = [kind for kind in kinds if kind not in CLASSES]
    if unknown:
        print(f"slew_compare: FAIL unknown class {unknown[0]}")
        return 1
    try:
        first = read_dump(args.first)
        second = read_dump(args.second)
    except DumpError as error:
        print(f"slew_compare: FAIL {error}")
        return 1

    print("Slews in ps, worst of rise and fall; c marks a pin held constant")
    for view in (first, second):
        print(f"{view['label']}: {view['layout']}, {view['spef']}, {view['sdc']}")
    for kind in kinds:
        print()
        print("\n".join(table(first, second, kind, args.count, args.width)))
        print()
        print("\n".join(table(second, first, kind, args.count, args.width)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
