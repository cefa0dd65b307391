#!/usr/bin/env python3
# =============================================================================
# check_spares.py: spare cell groups of a DEF against their rules
# =============================================================================

import argparse
import math
import re
import sys

from vt_mix_report import (CELL, COMPONENT_ATTRIBUTES, FLAVOURS, MACRO, PHYSICAL, DefError,
                           attributes, parse_groups, parse_regions, read_def, single)

MIX = {
    "inv_a": "INVx1",
    "inv_b": "INVx1",
    "nand2": "NAND2x1",
    "nor2":  "NOR2x1",
    "and2":  "AND2x2",
    "or2":   "OR2x2",
    "ao21":  "AO21x1",
    "oa21":  "OA21x2",
    "aoi22": "AOI22x1",
    "oai22": "OAI22x1",
    "xor2":  "XOR2x2",
    "buf":   "BUFx2",
    "sdff":  "SDFHx1",
}
TIE_FUNCTION = "tielo"
TIE_CELL = "TIELOx1"
CELLS = dict(MIX, **{TIE_FUNCTION: TIE_CELL})

# Either inverter of a group serves an edit, so distances take them as one
REACH_FUNCTIONS = ("inv", "nand2", "nor2", "and2", "or2", "ao21", "oa21", "aoi22", "oai22", "xor2",
                   "buf", "sdff")

SPARE = re.compile(r"^spare_g(\d+)_(\w+)$")
REGISTER = re.compile(r"^(ASYNC_DFF|DFF|SDF)\w*$")
ARRAYS = ("forward", "backward")
CHANNEL = "channel"
FREE = "free"
ZONES = ("regs", "input", "output", CHANNEL, FREE, "forward", "backward", "combine")
PLAN = {zone: "L" if zone in ARRAYS else "R" for zone in ZONES}
LABEL = dict(FLAVOURS)

SRAM_HALO = 2.16
SHARE_MIN, SHARE_MAX = 0.5, 2.0

# Zones on a 20 um pitch put a register within about 15 um of a group's
# point, and the arrays and the combine, on 40 um, within about 31 um. The
# bars allow for the cells standing around the point.
COARSE = ARRAYS + ("combine",)
BAR_FINE, BAR_COARSE = 16.0, 32.0

SUPPLY_PINS = {"VDD", "VSS"}
CHAIN = re.compile(r"^\s*(\d+)\s+(\S+)\s+(\d+)\s+(true|inverted)\s+(\S+)\s+(\S+)\s*$")


# -----------------------------------------------------------------------------
# LEF
# -----------------------------------------------------------------------------

# Size and pin directions of every macro in the LEF files
def read_lefs(paths):
    macros = {}
    for path in paths:
        try:
            with open(path) as stream:
                lines = list(enumerate(stream, 1))
        except OSError as error:
            raise DefError("cannot read %s: %s" % (path, error.strerror))
        macro = pin = None
        for number, line in lines:
            words = line.split()
            if words[:1] == ["MACRO"] and len(words) == 2:
                macro = macros.setdefault(words[1], {"size": None, "pins": {}})
                name, pin = words[1], None
            elif macro is None:
                continue
            elif words[:1] == ["SIZE"]:
                if len(words) != 5 or words[2] != "BY" or words[4] != ";":
                    raise DefError("%s line %d: unparsed SIZE" % (path, number))
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[:1] == ["PIN"] and len(words) == 2:
                pin = words[1]
            elif words[:1] == ["DIRECTION"] and pin is not None:
                macro["pins"][pin] = words[1]
            elif words == ["END", name]:
                macro = pin = None
    if not macros:
        raise DefError("no macros in the LEF files")
    return macros


# -----------------------------------------------------------------------------
# DEF
# -----------------------------------------------------------------------------

POINT = r"\( (?:-?\d+|\*) (?:-?\d+|\*)(?: -?\d+)? \)"
ITEM = (r"(?:%s|RECT \( -?\d+ -?\d+ -?\d+ -?\d+ \)|VIRTUAL %s|MASK \d+|(?!NEW |RECT |MASK |VIRTUAL )\w+)"
        % (POINT, POINT))
SEGMENT = r"\w+(?: TAPER| TAPERRULE \w+)?(?: STYLE \d+)? %s(?: %s)*" % (POINT, ITEM)
ROUTE = re.compile(r"%s(?: NEW %s)*" % (SEGMENT, SEGMENT))


# Wires are checked segment by segment, so that a fault names a short piece
def routing(values, number):
    route = " ".join(values)
    if ROUTE.fullmatch(route):
        return True
    for segment in route.split(" NEW "):
        if not re.fullmatch(SEGMENT, segment):
            raise DefError("line %d: unparsed wire '%s'" % (number, segment[:100]))
    raise DefError("line %d: unparsed wires '%s'" % (number, route[:100]))


NET_ATTRIBUTES = {
    "USE": lambda values, number: len(values) == 1 and values[0] in {"SIGNAL", "CLOCK", "RESET", "SCAN", "TIEOFF",
                                                                     "ANALOG", "GROUND", "POWER"},
    "SOURCE": lambda values, number: len(values) == 1 and values[0] in {"NETLIST", "DIST", "USER", "TIMING", "TEST"},
    "ROUTED": routing,
    "FIXED": routing,
    "COVER": routing,
    "NOSHIELD": routing,
    "NONDEFAULTRULE": single,
    "WEIGHT": lambda values, number: len(values) == 1 and values[0].isdigit(),
}


def parse_placed(statements, units):
    placed = {}
    for number, words in statements:
        if len(words) < 3 or words[0] != "-":
            raise DefError("line %d: unparsed component '%s'" % (number, " ".join(words[:4])))
        found = attributes(words, 3, number, COMPONENT_ATTRIBUTES)
        status = next((key for key in ("FIXED", "PLACED", "COVER") if key in found), None)
        if status is None:
            raise DefError("line %d: component %s is not placed" % (number, words[1]))
        if words[1] in placed:
            raise DefError("line %d: component %s given twice" % (number, words[1]))
        values = found[status]
        placed[words[1]] = {"master": words[2], "status": status, "x": int(values[1]) / units,
                            "y": int(values[2]) / units, "orient": values[4],
                            "region": found.get("REGION", [None])[0]}
    if not placed:
        raise DefError("the COMPONENTS section is empty")
    return placed


# Connections of every net as (instance, pin) pairs, ports as ("PIN", name)
def parse_nets(statements):
    nets = {}
    for number, words in statements:
        if len(words) < 2 or words[0] != "-":
            raise DefError("line %d: unparsed net '%s'" % (number, " ".join(words[:4])))
        at, pins = 2, []
        while at < len(words) and words[at] == "(":
            if words[at + 3:at + 4] == [")"]:
                pins.append((words[at + 1], words[at + 2]))
                at += 4
            elif words[at + 3:at + 6] == ["+", "SYNTHESIZED", ")"]:
                pins.append((words[at + 1], words[at + 2]))
                at += 6
            else:
                raise DefError("line %d: unparsed connection '%s'" % (number, " ".join(words[at:at + 4])))
        attributes(words, at, number, NET_ATTRIBUTES)
        if words[1] in nets:
            raise DefError("line %d: net %s given twice" % (number, words[1]))
        nets[words[1]] = pins
    if not nets:
        raise DefError("the NETS section is empty")
    return nets


def read_chains(path):
    names = set()
    try:
        with open(path) as stream:
            lines = list(enumerate(stream, 1))
    except OSError as error:
        raise DefError("cannot read %s: %s" % (path, error.strerror))
    for number, line in lines:
        if not line.strip() or line.startswith("#"):
            continue
        match = CHAIN.match(line)
        if not match:
            raise DefError("%s line %d: unparsed chain '%s'" % (path, number, line.strip()))
        names.update(match.group(5, 6))
    if not names:
        raise DefError("no chains in %s" % path)
    return names


# -----------------------------------------------------------------------------
# Geometry
# -----------------------------------------------------------------------------

def box(cell, macros):
    width, height = macros[cell["master"]]["size"]
    if cell["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return cell["x"], cell["y"], cell["x"] + width, cell["y"] + height


def centre(cell, macros):
    x0, y0, x1, y1 = box(cell, macros)
    return (x0 + x1) / 2.0, (y0 + y1) / 2.0


# Between the columns, each SRAM's halo off, over the columns' height
def channel_box(placed, macros):
    boxes = [box(cell, macros) for cell in placed.values() if MACRO.match(cell["master"])]
    if not boxes:
        raise DefError("no SRAMs")
    middle = sum((x0 + x1) / 2.0 for x0, _, x1, _ in boxes) / len(boxes)
    west = [x1 for x0, _, x1, _ in boxes if (x0 + x1) / 2.0 < middle]
    east = [x0 for x0, _, x1, _ in boxes if (x0 + x1) / 2.0 >= middle]
    if not west or not east:
        raise DefError("the SRAMs stand in one column")
    return (max(west) + SRAM_HALO, min(y0 for _, y0, _, _ in boxes),
            min(east) - SRAM_HALO, max(y1 for _, _, _, y1 in boxes))


def inside(point, area):
    return area[0] <= point[0] <= area[2] and area[1] <= point[1] <= area[3]


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

class Check:
    def __init__(self):
        self.faults = []
        self.lines = []
        self.summary = ""

    def fault(self, text):
        self.faults.append(text)

    def say(self, text=""):
        self.lines.append(text)


def check(args, macros, sections, chains):
    result = Check()
    units = sections.get("UNITS")
    if not units:
        raise DefError("no UNITS line")
    placed = parse_placed(sections["COMPONENTS"], units)
    regions = parse_regions(sections["REGIONS"])
    if not regions:
        raise DefError("the REGIONS section is empty")
    member_of = parse_groups(sections["GROUPS"], placed, regions)
    if not member_of:
        raise DefError("the GROUPS section is empty")
    for name, cell in placed.items():
        if cell["region"] and name not in member_of:
            member_of[name] = cell["region"]
    nets = parse_nets(sections["NETS"])
    missing = sorted({cell["master"] for cell in placed.values()
                      if cell["master"] not in macros or macros[cell["master"]]["size"] is None})
    if missing:
        raise DefError("%d masters without a LEF size: %s" % (len(missing), " ".join(missing[:5])))

    net_of = {}
    for net, pins in nets.items():
        for pin in pins:
            net_of[pin] = net

    # Cell classes
    spares, registers, cells = {}, [], 0
    for name, cell in placed.items():
        if MACRO.match(cell["master"]):
            continue
        match = CELL.match(cell["master"])
        if not match:
            raise DefError("component %s has the master %s of no known kind" % (name, cell["master"]))
        if any(match.group(1).startswith(prefix) for prefix, _ in PHYSICAL):
            continue
        cells += 1
        if name.startswith("spare_"):
            spares[name] = cell
        elif REGISTER.match(match.group(1)):
            registers.append(name)
    if not spares:
        result.fault("no spare cells in %s" % args.def_file)
        return result

    # Groups and their mix
    groups = {}
    for name, cell in spares.items():
        match = SPARE.match(name)
        if not match or match.group(2) not in CELLS:
            result.fault("%s is named as no spare function" % name)
            continue
        cell["function"] = match.group(2)
        groups.setdefault(match.group(1), {})[match.group(2)] = name
    for number, members in sorted(groups.items()):
        absent = sorted(set(CELLS) - set(members))
        if absent:
            result.fault("spare_g%s lacks %s" % (number, ", ".join(absent)))

    # Zone of each group: its region, else the SRAM channel or the free area
    # by the centre of its cells
    channel = channel_box(placed, macros)
    zone_of = {}
    for number, members in sorted(groups.items()):
        found = {member_of.get(name) for name in members.values()}
        if len(found) > 1:
            result.fault("spare_g%s spans %s" % (number, ", ".join(sorted(str(region) for region in found))))
        region = found.pop()
        if region is None:
            points = [centre(spares[name], macros) for name in members.values()]
            middle = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
            region = CHANNEL if inside(middle, channel) else FREE
        if region not in PLAN:
            result.fault("spare_g%s stands in region %s, which has no flavour plan" % (number, region))
            region = FREE
        zone_of[number] = region

    # Cells: placement, master and flavour
    for name, cell in sorted(spares.items()):
        if "function" not in cell:
            continue
        cell["group"] = SPARE.match(name).group(1)
        cell["zone"] = zone_of[cell["group"]]
        match = CELL.match(cell["master"])
        cell["base"], cell["flavour"] = match.group(1), match.group(2)
        if cell["status"] != "FIXED":
            result.fault("%s is %s, not FIXED" % (name, cell["status"]))
        if cell["base"] != CELLS[cell["function"]]:
            result.fault("%s is %s, not %s" % (name, cell["master"], CELLS[cell["function"]]))
        if cell["flavour"] != PLAN[cell["zone"]]:
            result.fault("%s is %s in %s, where the plan is %s"
                         % (name, LABEL[cell["flavour"]], cell["zone"], LABEL[PLAN[cell["zone"]]]))

    # Tie nets
    for number, members in sorted(groups.items()):
        tie_net = "spare_g%s_lo" % number
        if tie_net not in nets:
            result.fault("no tie net %s" % tie_net)
            continue
        drivers = []
        for instance, pin in nets[tie_net]:
            if instance == "PIN":
                drivers.append("port %s" % pin)
            elif instance not in placed:
                raise DefError("net %s reaches %s, which is no component" % (tie_net, instance))
            elif macros[placed[instance]["master"]]["pins"].get(pin) != "INPUT":
                drivers.append("%s %s" % (instance, pin))
            elif instance not in members.values():
                result.fault("%s reaches %s %s outside its group" % (tie_net, instance, pin))
        wanted = "spare_g%s_tielo L" % number
        if wanted not in drivers:
            result.fault("%s is driven by %s, not by %s" % (tie_net, ", ".join(drivers) or "nothing", wanted))
        elif len(drivers) > 1:
            result.fault("%s is driven by %s besides %s"
                         % (tie_net, ", ".join(driver for driver in drivers if driver != wanted), wanted))

    # A used spare drives a net and has inputs off its tie net. A spare that
    # did only one of the two is a half-made edit.
    used = []
    for name, cell in sorted(spares.items()):
        if cell.get("function") in (None, TIE_FUNCTION):
            continue
        pins = macros[cell["master"]]["pins"]
        tie_net = "spare_g%s_lo" % cell["group"]
        inputs = {pin: net_of.get((name, pin)) for pin, kind in pins.items()
                  if kind == "INPUT" and pin not in SUPPLY_PINS}
        outputs = {pin: net_of.get((name, pin)) for pin, kind in pins.items() if kind == "OUTPUT"}
        moved = sorted(pin for pin, net in inputs.items() if net != tie_net)
        driving = sorted(pin for pin, net in outputs.items() if net is not None)
        cell["free"] = not moved and not driving
        if cell["free"]:
            continue
        if not moved:
            result.fault("%s drives %s with every input on %s"
                         % (name, ", ".join(outputs[pin] for pin in driving), tie_net))
            continue
        if not driving:
            result.fault("%s has %s off %s and its output open"
                         % (name, ", ".join("%s on %s" % (pin, inputs[pin] or "no net") for pin in moved), tie_net))
            continue
        for pin in moved:
            if inputs[pin] is None:
                result.fault("%s, used, leaves %s on no net" % (name, pin))
        used.append((name, cell, inputs, outputs))

    # The chain report names only the ends of each chain. A spare inside a
    # chain has its SI off the tie net, which the rules above catch.
    chained = sorted(name for name in spares if name in chains)
    for name in chained:
        result.fault("%s is on a scan chain" % name)

    # Report
    count = sum(1 for cell in spares.values() if "zone" in cell)
    share = 100.0 * len(spares) / cells
    result.say("Spare cells of %s" % args.def_file)
    result.say()
    numbers = sorted(groups, key=int)
    result.say("Groups: %d, spare_g%s to spare_g%s, of %d cells each (the mix of %d and one %s)."
               % (len(groups), numbers[0], numbers[-1], len(CELLS), len(MIX), TIE_CELL))
    result.say("SRAM channel: %.2f %.2f %.2f %.2f um." % channel)
    result.say()
    result.say("Spare cells by zone, master and flavour:")
    result.say()
    title = "%-8s %-7s" % ("master", "flavour") + "".join(" %8s" % zone for zone in ZONES) + " %8s" % "total"
    result.say(title)
    result.say("-" * len(title))
    table = {}
    for cell in spares.values():
        if "zone" in cell:
            key = (cell["base"], cell["flavour"])
            table.setdefault(key, dict.fromkeys(ZONES, 0))[cell["zone"]] += 1
    order = list(dict.fromkeys(CELLS.values()))
    for base, flavour in sorted(table, key=lambda key: (order.index(key[0]) if key[0] in order else len(order),
                                                        key)):
        row = table[(base, flavour)]
        result.say("%-8s %-7s" % (base, LABEL[flavour]) + "".join(" %8d" % row[zone] for zone in ZONES)
                   + " %8d" % sum(row.values()))
    result.say("-" * len(title))
    totals = {zone: sum(row[zone] for row in table.values()) for zone in ZONES}
    result.say("%-16s" % "cells" + "".join(" %8d" % totals[zone] for zone in ZONES) + " %8d" % count)
    result.say("%-16s" % "groups" + "".join(" %8d" % list(zone_of.values()).count(zone) for zone in ZONES)
               + " %8d" % len(zone_of))
    result.say()
    result.say("Share: %d spare cells of %d standard cells, %.2f%% (%.1f%% to %.1f%%). Taps, fill, decap and "
               "SRAMs are left out." % (len(spares), cells, share, SHARE_MIN, SHARE_MAX))
    if not SHARE_MIN <= share <= SHARE_MAX:
        result.fault("spare share %.2f%% is outside %.1f%% to %.1f%%" % (share, SHARE_MIN, SHARE_MAX))

    result.say("Used spares: %d (expected %d)." % (len(used), args.used))
    for name, cell, inputs, outputs in used:
        x, y = centre(cell, macros)
        result.say("  %-18s %-20s (%.3f, %.3f) in %s: %s" % (
            name, cell["master"], x, y, cell["zone"],
            ", ".join("%s %s" % (pin, net or "open") for pin, net in sorted({**inputs, **outputs}.items()))))
    if len(used) != args.used:
        result.fault("%d used spare%s, %d expected" % (len(used), "" if len(used) == 1 else "s", args.used))

    # Reach from the registers
    inner = [name for name in registers if member_of.get(name) in COARSE]
    outer = [name for name in registers if member_of.get(name) not in COARSE]
    masters = sorted({CELL.match(placed[name]["master"]).group(1) for name in registers})
    result.say()
    result.say("Registers: %d flip-flops other than spares, %d in the 20 um zones and %d in the arrays and the "
               "combine. Masters "
               "DFF*, SDF* and ASYNC_DFF* of any flavour count, here %s." % (len(registers), len(outer), len(inner),
                                                                       ", ".join(masters)))
    if not inner or not outer:
        raise DefError("no registers in the %s" % ("arrays and the combine" if not inner else "20 um zones"))

    register_centre = {name: centre(placed[name], macros) for name in registers}
    # The bars judge the placement of the spares, used ones included, so
    # that an ECO's database is held to its base's rule; where spares are
    # used, the reach of the free ones follows without a bar
    placed_spares = {function: [] for function in REACH_FUNCTIONS}
    free = {function: [] for function in REACH_FUNCTIONS}
    for cell in spares.values():
        function = "inv" if cell["function"] in ("inv_a", "inv_b") else cell["function"]
        if function not in placed_spares:
            continue
        placed_spares[function].append(centre(cell, macros))
        if cell.get("free"):
            free[function].append(centre(cell, macros))

    result.say()
    result.say("Largest distance from a register to the nearest spare of each function, used or free, between "
               "cell centres (inv takes either inverter):")
    result.say()
    title = "%-8s %9s  %-48s %9s  %-48s" % ("function", "20 um", "worst register", "40 um", "worst register")
    result.say(title.rstrip())
    result.say("-" * len(title))
    worst = {"outside": 0.0, "inside": 0.0}
    for function in REACH_FUNCTIONS:
        points = placed_spares[function]
        if not points:
            result.fault("no spare %s" % function)
            continue
        row = "%-8s" % function
        for side, names, bar in (("outside", outer, BAR_FINE), ("inside", inner, BAR_COARSE)):
            far, far_name = -1.0, None
            for name in names:
                x, y = register_centre[name]
                near = min(math.hypot(x - px, y - py) for px, py in points)
                if near > far:
                    far, far_name = near, name
            row += " %9.1f  %-48s" % (far, far_name)
            worst[side] = max(worst[side], far)
            if far > bar:
                result.fault("%s %.1f um from the nearest %s, in the %s (bar %.0f um)"
                             % (far_name, far, function,
                                "arrays and the combine" if side == "inside" else "20 um zones", bar))
        result.say(row.rstrip())
    result.say("-" * len(title))
    result.say("%-8s %9.1f  %-48s %9.1f" % ("bar", BAR_FINE, "", BAR_COARSE))

    if used:
        result.say()
        result.say("Largest distance from a register to the nearest free spare of each function, with no bar:")
        result.say()
        result.say(title.rstrip())
        result.say("-" * len(title))
        for function in REACH_FUNCTIONS:
            row = "%-8s" % function
            for names in (outer, inner):
                far, far_name = -1.0, None
                for name in names:
                    x, y = register_centre[name]
                    near = min((math.hypot(x - px, y - py) for px, py in free[function]), default=float("inf"))
                    if near > far:
                        far, far_name = near, name
                row += " %9.1f  %-48s" % (far, far_name)
            result.say(row.rstrip())

    result.summary = ("%d groups, %d spare cells, %.2f%% of %d cells, %d used, largest distance %.1f um "
                      "in the 20 um zones and %.1f um in the arrays and the combine"
                      % (len(groups), len(spares), share, cells, len(used), worst["outside"], worst["inside"]))
    return result


def main():
    parser = argparse.ArgumentParser(description="Spare cell groups of a DEF against their rules")
    parser.add_argument("def_file")
    parser.add_argument("--chains", required=True, help="scan chain report of the build")
    parser.add_argument("--lef", action="append", required=True, help="cell and SRAM LEF, repeated")
    parser.add_argument("--used", type=int, default=0, help="number of spares that an ECO has used")
    args = parser.parse_args()
    try:
        macros = read_lefs(args.lef)
        chains = read_chains(args.chains)
        sections = read_def(args.def_file, ("COMPONENTS", "REGIONS", "GROUPS", "NETS"))
        result = check(args, macros, sections, chains)
    except DefError as error:
        sys.stderr.write("check_spares: %s\n" % error)
        sys.stdout.write("check_spares: FAIL the inputs could not be read (%s)\n" % error)
        return 1

    for line in result.lines:
        sys.stdout.write(line + "\n")
    if result.faults:
        sys.stdout.write("\n")
        for text in result.faults:
            sys.stdout.write("FAIL  %s\n" % text)
        sys.stdout.write("check_spares: FAIL %d fault%s, the first: %s\n"
                         % (len(result.faults), "" if len(result.faults) == 1 else "s", result.faults[0]))
        return 1
    sys.stdout.write("\ncheck_spares: PASS %s\n" % result.summary)
    return 0


if __name__ == "__main__":
    sys.exit(main())
