#!/usr/bin/env python3
# =============================================================================
# eco_derive.py: functional change as a gate-level edit
# =============================================================================

import argparse
import gzip
import itertools
import random
import re
import sys

MAX_INPUTS = 20
PATTERNS = 1024

# Edits in the functions of the spare mix: the new next state from the old
# one and one literal
EDITS = (
    ("and2", lambda old, literal: old & literal),
    ("or2", lambda old, literal: old | literal),
)


class DeriveError(Exception):
    pass


# -----------------------------------------------------------------------------
# Liberty
# -----------------------------------------------------------------------------

def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            end = text.find("\n  cell (", match.end())
            body = text[match.end():end if end > 0 else len(text)]
            pins = {}
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s{4}\}", body, re.S):
                direction = re.search(r"direction\s*:\s*(\w+)", pin.group(2))
                function = re.search(r"function\s*:\s*\"([^\"]*)\"", pin.group(2))
                pins[pin.group(1)] = (direction.group(1) if direction else "",
                                      function.group(1) if function else None)
            sequential = re.search(r"\n\s*(ff|latch)\s*\(", body) is not None
            cells[name] = {"pins": pins, "sequential": sequential}
    if not cells:
        raise DeriveError("no cells read from the Liberty files")
    return cells


# Liberty function to a Python expression over bit vectors of pin values
def compile_function(text):
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"pins['\1']", text)
    # Python's ~, &, ^ and | bind in Liberty's order of !, *, ^ and +, and the
    # caller masks the result
    if "'" in text:
        raise DeriveError("postfix negation in '%s'" % text)
    expression = expression.replace("!", "~").replace("*", " & ").replace("+", " | ").strip()
    return compile(expression, text, "eval")


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
KEYWORDS = {"module", "input", "output", "wire", "inout", "endmodule", "reg"}


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path, cells):
    instances = {}
    drivers = {}
    with open(path) as stream:
        text = re.sub(r"/\*.*?\*/", "", stream.read(), flags=re.S)
    body = text[text.find(");") + 2:text.rfind("endmodule")]
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.split()[0] in KEYWORDS:
            continue
        if statement.startswith("assign"):
            match = re.match(r"assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)$", statement)
            if not match:
                raise DeriveError("%s: unparsed assign '%s'" % (path, statement[:80]))
            drivers[plain(match.group(1))] = ("assign", plain(match.group(2)))
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise DeriveError("%s: unparsed statement '%s'" % (path, statement[:80]))
        cell, name = match.group(1), plain(match.group(2))
        if cell not in cells:
            raise DeriveError("%s: no Liberty view of %s" % (path, cell))
        pins = {pin: plain(net) for pin, net in PIN.findall(match.group(3))}
        instances[name] = (cell, pins)
        for pin, net in pins.items():
            if cells[cell]["pins"].get(pin, ("", None))[0] == "output":
                drivers[net] = ("cell", name, pin)
    return instances, drivers


def register_key(name):
    return name.split("$", 1)[0]


def registers(instances, cells):
    found = {}
    for name, (cell, pins) in instances.items():
        if cells[cell]["sequential"] and "D" in pins and not cell.startswith("ICG"):
            found[register_key(name)] = name
    return found


# -----------------------------------------------------------------------------
# Cones
# -----------------------------------------------------------------------------

class Cone:
    """The combinational fan-in of a net, down to registers, ports and ties."""

    def __init__(self, instances, drivers, cells):
        self.instances = instances
        self.drivers = drivers
        self.cells = cells
        self.compiled = {}

    # A leaf is a register's stored value, read at Q or at QN, or a port
    def leaf(self, net):
        if net in ("1'b0", "1'b1"):
            return ("constant", int(net[-1]))
        driver = self.drivers.get(net)
        if driver is None:
            return ("port", net)
        if driver[0] == "assign":
            return None
        cell, pins = self.instances[driver[1]]
        if self.cells[cell]["sequential"]:
            return ("register", register_key(driver[1]), driver[2] == "QN")
        function = self.cells[cell]["pins"][driver[2]][1]
        if not [pin for pin, (direction, _) in self.cells[cell]["pins"].items() if direction == "input"]:
            return ("constant", int(function.strip() == "1"))
        # A macro's output, such as an SRAM's read data, is an input of the cone
        if function is None:
            return ("port", "%s/%s" % (driver[1], driver[2]))
        return None

    def variables(self, net, found=None, seen=None):
        found = set() if found is None else found
        seen = set() if seen is None else seen
        if net in seen:
            return found
        seen.add(net)
        leaf = self.leaf(net)
        if leaf is not None:
            if leaf[0] == "register":
                found.add(("register", leaf[1]))
            elif leaf[0] == "port":
                found.add(leaf)
            return found
        driver = self.drivers[net]
        if driver[0] == "assign":
            return self.variables(driver[1], found, seen)
        cell, pins = self.instances[driver[1]]
        for pin, (direction, _) in self.cells[cell]["pins"].items():
            if direction == "input" and pin in pins:
                self.variables(pins[pin], found, seen)
        return found

    def value(self, net, assignment, memo, mask=1):
        if net in memo:
            return memo[net]
        leaf = self.leaf(net)
        if leaf is not None:
            if leaf[0] == "constant":
                result = mask if leaf[1] else 0
            elif leaf[0] == "port":
                result = assignment[leaf]
            else:
                result = assignment[("register", leaf[1])] ^ (mask if leaf[2] else 0)
        else:
            driver = self.drivers[net]
            if driver[0] == "assign":
                result = self.value(driver[1], assignment, memo, mask)
            else:
                cell, pins = self.instances[driver[1]]
                function = self.cells[cell]["pins"][driver[2]][1]
                if function is None:
                    raise DeriveError("%s pin %s has no function" % (cell, driver[2]))
                key = (cell, driver[2])
                if key not in self.compiled:
                    self.compiled[key] = compile_function(function)
                inputs = {pin: self.value(pins[pin], assignment, memo, mask) for pin, (direction, _)
                          in self.cells[cell]["pins"].items() if direction == "input" and pin in pins}
                result = eval(self.compiled[key], {}, {"pins": inputs}) & mask
        memo[net] = result
        return result

    def table(self, net, variables):
        rows = []
        for bits in itertools.product((0, 1), repeat=len(variables)):
            rows.append(self.value(net, dict(zip(variables, bits)), {}))
        return rows


# Random values of every cone input, the same for each netlist, as many
# patterns as the mask has bits
class Patterns(dict):
    def __init__(self, width):
        super().__init__()
        self.width = width

    def __missing__(self, variable):
        self[variable] = random.Random(repr(variable)).getrandbits(self.width)
        return self[variable]


# -----------------------------------------------------------------------------
# Literal nets of the database
# -----------------------------------------------------------------------------

# A net of the database that carries a variable or its complement: the
# register's own output of that polarity, an inverter's output from the other
# one, or a port
def literal_net(database, variable, inverted):
    instances, drivers, cells = database.instances, database.drivers, database.cells
    candidates = []
    for net, driver in drivers.items():
        if driver[0] != "cell":
            continue
        cell, pins = instances[driver[1]]
        if variable[0] == "register" and cells[cell]["sequential"] \
                and register_key(driver[1]) == variable[1]:
            if (driver[2] == "QN") == inverted:
                candidates.append((0, net))
            for load_name, (load_cell, load_pins) in instances.items():
                if load_cell.startswith("INV") and load_pins.get("A") == net \
                        and (driver[2] == "QN") != inverted:
                    candidates.append((1, load_pins["Y"]))
    if variable[0] == "port" and not inverted:
        candidates.append((0, variable[1]))
    return sorted(candidates)[0][1] if candidates else None


# A value as one Tcl word: dictionaries and lists as braced lists
def tcl_word(value):
    if isinstance(value, dict):
        return "{%s}" % " ".join("%s %s" % (tcl_word(key), tcl_word(item)) for key, item in value.items())
    if isinstance(value, (list, tuple)):
        return "{%s}" % " ".join(tcl_word(item) for item in value)
    text = str(value)
    if re.search(r"[{}\\\s]", text) or not text:
        raise DeriveError("name '%s' cannot be written as a Tcl word" % text)
    return "{%s}" % text if re.search(r"[$\[\]\";]", text) else text


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="synthesis of the frozen RTL")
    parser.add_argument("--patched", required=True, help="synthesis of the patched copy")
    parser.add_argument("--database", required=True, help="netlist of the database to edit")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--output", required=True, help="edit list, one Tcl dictionary a line")
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    base = Cone(*read_netlist(args.base, cells), cells)
    patched = Cone(*read_netlist(args.patched, cells), cells)
    database = Cone(*read_netlist(args.database, cells), cells)
    base_registers = registers(base.instances, cells)
    patched_registers = registers(patched.instances, cells)
    database_registers = registers(database.instances, cells)
    print("eco_derive: %d registers in the base synthesis, %d in the patched one, %d in the database"
          % (len(base_registers), len(patched_registers), len(database_registers)))

    only = sorted(set(base_registers) ^ set(patched_registers))
    if only:
        raise DeriveError("registers in one synthesis only: %s" % ", ".join(only[:10]))

    # Registers whose next state differs on random values of the cone inputs.
    # Synthesis of the patched copy restructures logic far from the change,
    # so the cones are compared by function and not by structure.
    patterns = Patterns(PATTERNS)
    mask = (1 << PATTERNS) - 1
    base_memo, patched_memo = {}, {}
    changed = []
    for key in sorted(base_registers):
        old_net = base.instances[base_registers[key]][1]["D"]
        new_net = patched.instances[patched_registers[key]][1]["D"]
        if base.value(old_net, patterns, base_memo, mask) != patched.value(new_net, patterns, patched_memo, mask):
            changed.append(key)
    print("eco_derive: %d registers whose next state differs on %d random patterns: %s"
          % (len(changed), PATTERNS, " ".join(changed)))
    if not changed:
        raise DeriveError("no register changed")

    edits = []
    for key in changed:
        old_net = base.instances[base_registers[key]][1]["D"]
        new_net = patched.instances[patched_registers[key]][1]["D"]
        variables = sorted(base.variables(old_net) | patched.variables(new_net))
        if len(variables) > MAX_INPUTS:
            raise DeriveError("%s: %d cone inputs, more than %d" % (key, len(variables), MAX_INPUTS))
        old = base.table(old_net, variables)
        new = patched.table(new_net, variables)

        # The database must hold the base's function at the register
        if key not in database_registers:
            raise DeriveError("%s is not in the database" % key)
        database_name = database_registers[key]
        database_net = database.instances[database_name][1]["D"]
        if sorted(database.variables(database_net)) != sorted(base.variables(old_net)):
            raise DeriveError("%s: the database's cone reads other inputs than the base's" % key)
        if database.table(database_net, variables) != old:
            raise DeriveError("%s: the database's next state differs from the base synthesis" % key)

        found = None
        for function, operation in EDITS:
            for index, variable in enumerate(variables):
                for inverted in (False, True):
                    column = [bits[index] ^ int(inverted)
                              for bits in itertools.product((0, 1), repeat=len(variables))]
                    if [operation(a, b) for a, b in zip(old, column)] == new:
                        found = (function, variable, inverted)
                        break
                if found:
                    break
            if found:
                break
        if not found:
            raise DeriveError("%s: the change is not one gate of the spare mix on the old next state" % key)

        function, variable, inverted = found
        literal = literal_net(database, variable, inverted)
        gates = []
        if literal is None:
            # The complement of an available polarity, through a spare inverter
            other = literal_net(database, variable, not inverted)
            if other is None:
                raise DeriveError("%s: no net of the database carries %s" % (key, variable[1]))
            gates.append({"function": "inv", "inputs": {"A": other}, "output": "%s_eco_literal" % key})
            literal = gates[-1]["output"]
        gates.append({"function": function, "inputs": {"A": database_net, "B": literal},
                      "output": "%s_eco_next" % key, "load": [database_name, "D"]})
        rows = sum(1 for a, b in zip(old, new) if a != b)
        edits.append({"register": key, "instance": database_name, "inputs": [list(v) for v in variables],
                      "rows_changed": rows, "literal": [variable[1], "not" if inverted else "true"],
                      "gates": gates})
        print("eco_derive: %s: new next state = %s(old next state, %s%s) on %d of %d input rows; "
              "database net %s, literal net %s"
              % (key, function.upper(), "not " if inverted else "", variable[1], rows, len(old),
                 database_net, literal))

    with open(args.output, "w") as stream:
        for edit in edits:
            stream.write(tcl_word(edit) + "\n")


if __name__ == "__main__":
    try:
        main()
    except DeriveError as error:
        sys.exit("eco_derive: FAIL %s" % error)
