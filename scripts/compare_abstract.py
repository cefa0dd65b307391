#!/usr/bin/env python3
# =============================================================================
# compare_abstract.py: two block abstracts compared shape by shape
# =============================================================================

import argparse
import collections
import decimal
import sys

# Statements outside the MACRO, the UNITS block's among them
OUTSIDE = ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID", "DATABASE",
           "TIME", "CAPACITANCE", "RESISTANCE", "POWER", "CURRENT", "VOLTAGE", "FREQUENCY")


def number(word):
    try:
        value = decimal.Decimal(word)
    except decimal.InvalidOperation:
        return None
    return value if value.is_finite() else None


# Units, cell names, MACRO statements, pins and shapes by owner, and the
# statements that could not be read
def read(path):
    lef = {"units": 1000, "cells": [], "header": {}, "pins": {}, "shapes": collections.defaultdict(list),
           "errors": []}

    def fault(line, text):
        lef["errors"].append("%s:%d: %s" % (path, line, text))

    try:
        with open(path) as stream:
            words = [(row, word) for row, line in enumerate(stream, 1)
                     for word in line.split("#", 1)[0].split()] + [(0, None)]
    except OSError as error:
        lef["errors"].append("%s: cannot read the file (%s)" % (path, error.strerror))
        return lef
    scope, layer, index = [], None, 0
    while words[index][1] is not None:
        line, key = words[index]
        after = words[index + 1][1]
        top, name = scope[-1] if scope else (None, None)
        if key == "END" and top in ("PORT", "OBS"):
            scope.pop()
            index += 1
        elif key == "END" and top in ("MACRO", "PIN") or key == "END" and top is None and after in ("UNITS", "LIBRARY"):
            if after != name and top is not None:
                fault(line, "END %s closes %s %s" % (after, top, name))
            scope = scope[:-1]
            index += 2
        elif key == "UNITS" and top is None:
            index += 1
        elif (key, top) in (("MACRO", None), ("PIN", "MACRO")) and after not in (None, ";"):
            if key == "MACRO":
                lef["cells"].append(after)
            elif after in lef["pins"]:
                fault(line, "pin %s appears twice" % after)
            else:
                lef["pins"][after] = {"DIRECTION": "INOUT", "USE": "SIGNAL", "SHAPE": "none", "PORTs": 0}
            scope.append((key, after))
            index += 2
        elif (key, top) in (("PORT", "PIN"), ("OBS", "MACRO")):
            if key == "PORT":
                lef["pins"][name]["PORTs"] += 1
            scope.append((key, "pin " + name if key == "PORT" else "OBS"))
            layer = None
            index += 1
        else:
            end = next(place for place in range(index, len(words)) if words[place][1] in (";", None))
            statement = [word for _, word in words[index:end]]
            index = end + (words[end][1] is not None)
            if words[end][1] is None:
                fault(line, "no ';' after %s" % " ".join(statement))
            if top is None and key in OUTSIDE:
                if statement[:2] == ["DATABASE", "MICRONS"] and statement[2:] and statement[2].isdigit():
                    lef["units"] = int(statement[2])
            elif top == "MACRO" and key in ("CLASS", "ORIGIN", "SIZE", "SITE", "SYMMETRY", "FOREIGN"):
                values = ["<cell>" if word == name and key == "FOREIGN" else word for word in statement[1:]]
                lef["header"][key] = tuple(sorted(values) if key == "SYMMETRY" else values)
            elif top == "PIN" and key in ("DIRECTION", "USE", "SHAPE") and statement[1:]:
                lef["pins"][name][key] = " ".join(statement[1:])
            elif top in ("PORT", "OBS") and key == "LAYER" and statement[1:]:
                layer = " ".join(statement[1:])
            elif top in ("PORT", "OBS") and layer and key in ("RECT", "POLYGON"):
                kind, values = (" ".join(statement[:3]), statement[3:]) if statement[1:2] == ["MASK"] \
                    else (key, statement[1:])
                numbers = [number(value) for value in values]
                if None not in numbers and (len(numbers) == 4 if key == "RECT" else
                                            len(numbers) >= 6 and len(numbers) % 2 == 0):
                    lef["shapes"][name].append((layer, kind, numbers))
                else:
                    fault(line, "unparsed %s in %s: %s" % (key, name, " ".join(statement)))
            else:
                where = "the library" if top is None else name if top in ("PORT", "OBS") else top + " " + name
                fault(line, "unparsed statement in %s: %s" % (where, " ".join(statement)))
    if scope:
        fault(words[-2][0], "%s %s has no END" % scope[-1])
    if len(lef["cells"]) != 1 or not lef["pins"]:
        lef["errors"].insert(0, "%s: %d MACROs and %d pins, one MACRO with pins expected"
                             % (path, len(lef["cells"]), len(lef["pins"])))
    return lef


# Differences in the MACRO statements, pins and shapes, coordinates on the
# finer database grid of the two
def compare(reference, candidate):
    units = max(reference["units"], candidate["units"])

    def grid(values):
        return tuple(value if number(value) is None else int((number(value) * units).to_integral_value())
                     for value in values)

    def shapes(lef, owner):
        keys = collections.Counter()
        for layer, kind, numbers in lef["shapes"].get(owner, []):
            numbers = grid(numbers)
            if kind.startswith("RECT"):
                numbers = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            keys[layer, kind, numbers] += 1
        return keys

    differences = []
    for key in sorted(set(reference["header"]) | set(candidate["header"])):
        ours, theirs = (lef["header"].get(key, ("none",)) for lef in (reference, candidate))
        if grid(ours) != grid(theirs):
            differences.append("MACRO %s changed from %s to %s" % (key, " ".join(ours), " ".join(theirs)))
    for name in sorted(set(reference["pins"]) ^ set(candidate["pins"])):
        differences.append("pin %s %s in candidate" % (name, "missing" if name in reference["pins"] else "extra"))
    common = set(reference["pins"]) & set(candidate["pins"])
    for name in sorted(common):
        for key, value in reference["pins"][name].items():
            if candidate["pins"][name][key] != value:
                differences.append("pin %s %s changed from %s to %s" % (name, key, value, candidate["pins"][name][key]))
    for owner in ["pin " + name for name in sorted(common)] + ["OBS"]:
        ours, theirs = shapes(reference, owner), shapes(candidate, owner)
        for where, keys in (("missing in", ours - theirs), ("extra in", theirs - ours)):
            for (layer, kind, numbers), count in sorted(keys.items()):
                differences.append("%s %s %s %s %s candidate%s" % (
                    owner, layer, kind, " ".join(str(decimal.Decimal(value) / units) for value in numbers),
                    where, " (%d times)" % count if count > 1 else ""))
    return differences


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("candidate")
    args = parser.parse_args()
    reference, candidate = read(args.reference), read(args.candidate)
    problems, kind = reference["errors"] + candidate["errors"], "input error"
    if not problems:
        problems, kind = compare(reference, candidate), "difference"
    for problem in problems[:20]:
        print("compare_abstract: %s" % problem)
    if len(problems) > 20:
        print("compare_abstract: ... and %d more" % (len(problems) - 20))
    if problems:
        print("compare_abstract: FAIL, %d %s%s" % (len(problems), kind, "s" * (len(problems) != 1)))
        return 1
    print("compare_abstract: PASS, %d pins and %d shapes equal, cell names %s and %s aside"
          % (len(reference["pins"]), sum(map(len, reference["shapes"].values())),
             reference["cells"][0], candidate["cells"][0]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
