#!/usr/bin/env python3
# =============================================================================
# vt_mix_report.py: threshold flavour shares of a DEF by region
# =============================================================================

import argparse
import re
import sys

SLVT_MAX = 28.0
RVT_MIN = 30.0

FLAVOURS = (("SL", "SLVT"), ("L", "LVT"), ("R", "RVT"))
CELL = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL)$")
PHYSICAL = (("TAPCELL", "tap"), ("FILLER", "fill"), ("DECAP", "decap"))
MACRO = re.compile(r"^fakeram\w+$")
OUTSIDE = "outside"
SPARE = "spare"
SPARE_PREFIX = "spare_"

HEADER = re.compile(r"^([A-Z]+)\s+(\d+)\s*;\s*$")
UNITS = re.compile(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;\s*$")
NUMBER = re.compile(r"^-?\d+$")
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class DefError(Exception):
    pass


# -----------------------------------------------------------------------------
# DEF sections
# -----------------------------------------------------------------------------

# Statements of a section as (line number, words), up to its END line
def section_statements(lines, name):
    words, first = [], None
    for number, line in lines:
        if line.strip() == "END " + name:
            if words:
                raise DefError("line %d: statement without ';' before END %s" % (first, name))
            return
        for word in line.split():
            if first is None:
                first = number
            if word == ";":
                yield first, words
                words, first = [], None
            elif word.endswith(";"):
                raise DefError("line %d: ';' joined to '%s'" % (number, word))
            else:
                words.append(word)
    raise DefError("no END %s" % name)


def point(words, at, number):
    if words[at:at + 1] != ["("] or words[at + 3:at + 4] != [")"] \
            or not all(NUMBER.match(word) for word in words[at + 1:at + 3]):
        raise DefError("line %d: expected a point at '%s'" % (number, " ".join(words[at:at + 4])))
    return at + 4


# Attribute words from 'at' on, each group opened by '+'
def attributes(words, at, number, known):
    found = {}
    while at < len(words):
        if words[at] != "+" or at + 1 == len(words):
            raise DefError("line %d: unparsed '%s'" % (number, " ".join(words[at:at + 3])))
        keyword = words[at + 1]
        end = at + 2
        while end < len(words) and words[end] != "+":
            end += 1
        if keyword not in known or not known[keyword](words[at + 2:end], number):
            raise DefError("line %d: unparsed '+ %s'" % (number, " ".join(words[at + 1:end])))
        found[keyword] = words[at + 2:end]
        at = end
    return found


def placement(values, number):
    return len(values) == 5 and point(values, 0, number) == 4 and values[4] in ORIENTS


def single(values, number):
    return len(values) == 1


COMPONENT_ATTRIBUTES = {
    "SOURCE": lambda values, number: len(values) == 1 and values[0] in {"NETLIST", "DIST", "USER", "TIMING"},
    "PLACED": placement,
    "FIXED": placement,
    "COVER": placement,
    "UNPLACED": lambda values, number: not values,
    "WEIGHT": lambda values, number: len(values) == 1 and values[0].isdigit(),
    "REGION": single,
}
REGION_ATTRIBUTES = {
    "TYPE": lambda values, number: values in (["FENCE"], ["GUIDE"]),
}
GROUP_ATTRIBUTES = {
    "REGION": single,
}


# The named sections as statements, and the database units per micron
def read_def(path, names=("COMPONENTS", "REGIONS", "GROUPS")):
    sections = {}
    try:
        with open(path) as stream:
            lines = enumerate(stream, 1)
            for number, line in lines:
                match = HEADER.match(line)
                if not match:
                    units = UNITS.match(line)
                    if units:
                        sections["UNITS"] = int(units.group(1))
                    continue
                name, declared = match.group(1), int(match.group(2))
                if name in names:
                    statements = list(section_statements(lines, name))
                    if len(statements) != declared:
                        raise DefError("%s: %d statements read, %d declared" % (name, len(statements), declared))
                    sections[name] = statements
                else:
                    for number, line in lines:
                        if line.strip() == "END " + name:
                            break
                    else:
                        raise DefError("no END %s" % name)
    except OSError as error:
        raise DefError("cannot read %s: %s" % (path, error.strerror))
    missing = [name for name in names if name not in sections]
    if missing:
        raise DefError("no %s section in %s" % (" or ".join(missing), path))
    return sections


# -----------------------------------------------------------------------------
# Components, regions and groups
# -----------------------------------------------------------------------------

def parse_components(statements):
    components = {}
    for number, words in statements:
        if len(words) < 3 or words[0] != "-":
            raise DefError("line %d: unparsed component '%s'" % (number, " ".join(words[:4])))
        found = attributes(words, 3, number, COMPONENT_ATTRIBUTES)
        if words[1] in components:
            raise DefError("line %d: component %s given twice" % (number, words[1]))
        components[words[1]] = (words[2], found.get("REGION", [None])[0])
    return components


def parse_regions(statements):
    regions = []
    for number, words in statements:
        if len(words) < 10 or words[0] != "-":
            raise DefError("line %d: unparsed region '%s'" % (number, " ".join(words[:4])))
        at = 2
        while at < len(words) and words[at] == "(":
            at = point(words, point(words, at, number), number)
        attributes(words, at, number, REGION_ATTRIBUTES)
        regions.append(words[1])
    return regions


def parse_groups(statements, components, regions):
    member_of = {}
    for number, words in statements:
        if len(words) < 2 or words[0] != "-":
            raise DefError("line %d: unparsed group '%s'" % (number, " ".join(words[:4])))
        end = 2
        while end < len(words) and words[end] != "+":
            end += 1
        found = attributes(words, end, number, GROUP_ATTRIBUTES)
        if "REGION" not in found:
            raise DefError("line %d: group %s names no region" % (number, words[1]))
        region = found["REGION"][0]
        if region not in regions:
            raise DefError("line %d: group %s names unknown region %s" % (number, words[1], region))
        for member in words[2:end]:
            if "*" in member:
                pattern = re.compile(".*".join(re.escape(part) for part in member.split("*")) + "$")
                names = [name for name in components if pattern.match(name)]
            else:
                names = [member] if member in components else []
            if not names:
                raise DefError("line %d: group %s member %s is no component" % (number, words[1], member))
            for name in names:
                if member_of.get(name, region) != region:
                    raise DefError("component %s is in regions %s and %s" % (name, member_of[name], region))
                member_of[name] = region
    return member_of


# -----------------------------------------------------------------------------
# Counts
# -----------------------------------------------------------------------------

# Spare cells count in a row of their own and not in their region's. The
# row is left out when a DEF has none, so that such a report stays as it was.
def count(components, member_of, regions):
    rows = {region: {flavour: 0 for flavour, _ in FLAVOURS} for region in regions + [OUTSIDE, SPARE]}
    left_out = {kind: 0 for _, kind in PHYSICAL}
    macros = []
    unknown = set()
    for name, (master, own_region) in components.items():
        if MACRO.match(master):
            macros.append(name)
            continue
        match = CELL.match(master)
        if not match:
            unknown.add(master)
            continue
        kind = next((kind for prefix, kind in PHYSICAL if match.group(1).startswith(prefix)), None)
        if kind:
            left_out[kind] += 1
            continue
        if name.startswith(SPARE_PREFIX):
            rows[SPARE][match.group(2)] += 1
            continue
        region = member_of.get(name, own_region) or OUTSIDE
        if region not in rows:
            raise DefError("component %s is placed in unknown region %s" % (name, region))
        rows[region][match.group(2)] += 1
    if unknown:
        raise DefError("%d masters of no known kind: %s" % (len(unknown), " ".join(sorted(unknown)[:5])))
    if not any(rows[SPARE].values()):
        del rows[SPARE]
    return rows, left_out, sorted(macros)


def share(part, whole):
    return 100.0 * part / whole if whole else 0.0


def report(path, rows, left_out, macros):
    lines = ["Threshold flavour mix of %s" % path, ""]
    title = "%-10s %8s" % ("region", "cells")
    for _, label in FLAVOURS:
        title += " %8s %6s" % (label, "%")
    lines.append(title)

    total = {flavour: 0 for flavour, _ in FLAVOURS}
    for region, row in list(rows.items()) + [("total", total)]:
        cells = sum(row.values())
        line = "%-10s %8d" % (region, cells)
        for flavour, _ in FLAVOURS:
            line += " %8d %6.1f" % (row[flavour], share(row[flavour], cells))
            if region != "total":
                total[flavour] += row[flavour]
        lines.append(line)

    cells = sum(total.values())
    if cells == 0:
        raise DefError("no standard cells in %s" % path)
    lines += ["", "Left out: %d tap, %d fill and %d decap cells, and %d SRAM macros (%s)."
              % (left_out["tap"], left_out["fill"], left_out["decap"], len(macros), ", ".join(macros))]
    if SPARE in rows:
        spares = rows[SPARE]
        lines.append("Spare cells: %d, of which %s." % (sum(spares.values()), ", ".join(
            "%d %s" % (spares[flavour], label) for flavour, label in FLAVOURS if spares[flavour])))

    slvt, rvt = share(total["SL"], cells), share(total["R"], cells)
    passed = slvt <= SLVT_MAX and rvt >= RVT_MIN
    lines += ["", "Vt mix %s: SLVT %.1f%% (at most %.0f%%), RVT %.1f%% (at least %.0f%%)"
              % ("PASS" if passed else "FAIL", slvt, SLVT_MAX, rvt, RVT_MIN)]
    return "\n".join(lines) + "\n", passed


def main():
    parser = argparse.ArgumentParser(description="Threshold flavour shares of a DEF by region")
    parser.add_argument("def_file")
    args = parser.parse_args()
    try:
        sections = read_def(args.def_file)
        components = parse_components(sections["COMPONENTS"])
        regions = parse_regions(sections["REGIONS"])
        member_of = parse_groups(sections["GROUPS"], components, regions)
        text, passed = report(args.def_file, *count(components, member_of, regions))
    except DefError as error:
        sys.stderr.write("vt_mix_report: %s\n" % error)
        sys.stdout.write("Vt mix FAIL: the DEF could not be read\n")
        return 2
    sys.stdout.write(text)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
