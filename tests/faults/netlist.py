# =============================================================================
# netlist.py: reader and pin editor for the flat netlist
# =============================================================================

import re
import sys

STATEMENT = re.compile(r"^ *(\w+) +(\\\S+|\w+) *\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")
OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L", "rd_out"}


def fail(message):
    sys.exit("%s: %s" % (sys.argv[0].rsplit("/", 1)[-1], message))


# Function of a master without drive and flavour (AO32x1_ASAP7_75t_R is AO32)
def function(master):
    return re.sub(r"xp?\d.*$", "", master)


class Netlist:
    def __init__(self, path):
        self.path = path
        try:
            with open(path) as stream:
                self.text = stream.read()
        except OSError as error:
            fail("cannot read %s (%s)" % (path, error.strerror))
        self.masters = {}
        self.pins = {}
        self.spans = {}
        self.drivers = {}
        self.edits = {}
        for match in STATEMENT.finditer(self.text):
            master, name, body = match.groups()
            if master == "module":
                continue
            name = name.lstrip("\\")
            self.masters[name] = master
            self.pins[name] = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
            self.spans[name] = match.span()
            for pin, net in self.pins[name].items():
                if pin in OUTPUTS:
                    self.drivers[net] = (name, pin)
        if not self.masters:
            fail("no instances in %s" % path)

    # A register keeps its RTL name, with the suffix that synthesis appends
    def register(self, name):
        found = [instance for instance in self.masters
                 if instance == name or instance.startswith(name + "$")]
        if len(found) != 1:
            fail("%d registers named %s in %s" % (len(found), name, self.path))
        return found[0]

    def net(self, instance, pin):
        if pin not in self.pins[instance]:
            fail("%s (%s) has no pin %s" % (instance, self.masters[instance], pin))
        return self.pins[instance][pin]

    def driver(self, net):
        if net not in self.drivers:
            fail("net %s has no driver" % net)
        return self.drivers[net]

    def connect(self, instance, pin, net):
        old = self.net(instance, pin)
        start, end = self.spans[instance]
        statement = self.edits.get(instance, self.text[start:end])
        pattern = re.compile(r"\.%s\(\s*%s\s*\)" % (pin, re.escape(old)))
        if len(pattern.findall(statement)) != 1:
            fail("cannot find .%s(%s) on %s" % (pin, old, instance))
        self.edits[instance] = pattern.sub(lambda match: ".%s(%s)" % (pin, net), statement)
        self.pins[instance][pin] = net

    def write(self):
        text = self.text
        for instance in sorted(self.edits, key=lambda name: self.spans[name][0], reverse=True):
            start, end = self.spans[instance]
            text = text[:start] + self.edits[instance] + text[end:]
        with open(self.path, "w") as stream:
            stream.write(text)
