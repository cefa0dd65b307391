#!/usr/bin/env python3
# =============================================================================
# eco_layers.py: routing layers that an ECO changed
# =============================================================================

import argparse
import re
import sys

VIA = re.compile(r"^VIA(\d)(\d)")
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


class DefError(Exception):
    pass


# Wire segments and vias of every routed net, by layer
def read_routes(path):
    routes = {}
    with open(path) as stream:
        text = stream.read()
    start = re.search(r"^NETS \d+ ;$", text, re.M)
    end = text.find("\nEND NETS", start.end() if start else 0)
    if not start or end < 0:
        raise DefError("%s: no NETS section" % path)
    for statement in text[start.end():end].split(";"):
        statement = statement.strip()
        if not statement:
            continue
        if not statement.startswith("- "):
            raise DefError("%s: unparsed net statement '%s'" % (path, statement[:60]))
        name = statement.split()[1]
        shapes = set()
        for part in re.split(r"\+ ROUTED|\bNEW\b", statement)[1:]:
            words = part.split("+")[0].split()
            if not words:
                continue
            layer = words[0]
            last = None
            points = []
            for x, y in POINT.findall(part.split("+")[0]):
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                last = (x, y)
                points.append(last)
            for index in range(len(points) - 1):
                shapes.add((layer, "wire", points[index], points[index + 1]))
            # A via takes its cut and a pad on the metal below and above it
            via = [word for word in words[1:] if VIA.match(word)]
            if via and points:
                lower, upper = sorted(VIA.match(via[0]).groups())
                for via_layer in ("V%s" % lower, "M%s" % lower, "M%s" % upper):
                    shapes.add((via_layer, via[0], points[-1]))
            if not points:
                raise DefError("%s: net %s has a route part without a point" % (path, name))
        routes[name] = shapes
    return routes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="DEF before the ECO")
    parser.add_argument("after", help="DEF after the ECO")
    args = parser.parse_args()

    before = read_routes(args.before)
    after = read_routes(args.after)
    changed = {}
    for name in sorted(set(before) | set(after)):
        old, new = before.get(name, set()), after.get(name, set())
        if old != new:
            changed[name] = sorted({shape[0] for shape in old ^ new})

    layers = sorted({layer for names in changed.values() for layer in names},
                    key=lambda layer: (layer[0] == "V", int(layer[1:])))
    for name, names in changed.items():
        state = "added" if name not in before else "removed" if name not in after else "changed"
        print("ECO net %-40s %-8s layers %s" % (name, state, " ".join(names)))
    print("ECO routing: %d nets changed, layers with changed wires or vias: %s"
          % (len(changed), " ".join(layers) if layers else "none"))


if __name__ == "__main__":
    try:
        main()
    except DefError as error:
        sys.exit("eco_layers: FAIL %s" % error)
