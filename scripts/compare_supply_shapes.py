#!/usr/bin/env python3
# ==========================================================================
# compare_supply_shapes.py
# Supply wires and vias of two DEFs compared exactly
# ==========================================================================

import argparse
import re
import sys
from collections import Counter

NETS   = ["VDD", "VSS"]
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SHOWN  = 10

# Exit codes: 1 for a difference, 2 for a DEF that cannot be read, so that
# a test of the check can tell a caught change from a crash.
DIFFERENT  = 1
UNREADABLE = 2


class ReadError(Exception):
    pass


# --------------------------------------------------------------------------
# DEF sections
# --------------------------------------------------------------------------

def section(text, name, path):
    found = re.findall(rf"^{name} (\d+) ;\n(.*?)^END {name}\s*$", text, re.M | re.S)
    if len(found) != 1:
        raise ReadError(f"{path}: {len(found)} {name} sections, where one is needed")
    return found[0]


def statements(body, path, name):
    """Statements of a section, each a list of tokens from '-' to ';'."""
    tokens = body.split()
    found, current = [], None
    for token in tokens:
        if current is None:
            if token != "-":
                raise ReadError(f"{path}: {name} holds '{token}' outside a statement")
            current = []
        elif token == ";":
            found.append(current)
            current = None
        else:
            current.append(token)
    if current is not None:
        raise ReadError(f"{path}: {name} ends inside a statement")
    return found


def read_vias(text, path):
    count, body = section(text, "VIAS", path)
    vias = {}
    for tokens in statements(body, path, "VIAS"):
        name, definition = tokens[0], " ".join(tokens[1:])
        if "LAYERS" in tokens:
            at = tokens.index("LAYERS")
            stack = tokens[at + 1:at + 4]
        else:
            stack = list(dict.fromkeys(tokens[at + 1] for at, token in enumerate(tokens[:-1]) if token in ("RECT", "POLYGON")))
        if len(stack) < 2:
            raise ReadError(f"{path}: via {name} names too few layers: {definition[:80]}")
        vias[name] = (definition, " ".join(stack))
    if len(vias) != int(count):
        raise ReadError(f"{path}: VIAS announces {count} vias and holds {len(vias)}")
    return vias


# --------------------------------------------------------------------------
# Special wiring
# --------------------------------------------------------------------------

NET_OPTIONS  = {"USE": 1, "SOURCE": 1, "VOLTAGE": 1, "WEIGHT": 1, "ESTCAP": 1, "ORIGINAL": 1, "FIXEDBUMP": 0}
ROUTE_KINDS  = {"ROUTED", "FIXED", "COVER", "SHIELD"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class Net:
    """Reads one statement of SPECIALNETS into shapes. Every token must be
    understood, or the statement is refused."""

    def __init__(self, tokens, vias, path):
        self.tokens, self.vias, self.path = tokens, vias, path
        self.name = tokens[0]
        self.at = 1
        self.header = []
        self.shapes = []

    def fail(self, message):
        context = " ".join(self.tokens[max(0, self.at - 6):self.at + 6])
        raise ReadError(f"{self.path}: net {self.name}: {message}, near '{context}'")

    def peek(self, ahead=0):
        return self.tokens[self.at + ahead] if self.at + ahead < len(self.tokens) else None

    def take(self, count=1):
        if self.at + count > len(self.tokens):
            self.fail("the statement ends too early")
        taken = self.tokens[self.at:self.at + count]
        self.at += count
        return taken

    def number(self):
        token = self.take()[0]
        if not re.fullmatch(r"-?\d+", token):
            self.fail(f"'{token}' is not a whole number")
        return int(token)

    def read(self):
        # Connections are no shapes, and a database may list them pin by pin
        # or by a wildcard, so they are read past.
        while self.peek() == "(":
            if ")" not in self.tokens[self.at:]:
                self.fail("a connection has no ')'")
            self.take(self.tokens.index(")", self.at) - self.at + 1)
        while self.peek() is not None:
            if self.take()[0] != "+":
                self.fail("an option must start with '+'")
            keyword = self.take()[0]
            if keyword in NET_OPTIONS:
                self.header.append(" ".join([keyword] + self.take(NET_OPTIONS[keyword])))
            elif keyword in ROUTE_KINDS:
                kind = keyword + (" " + self.take()[0] if keyword == "SHIELD" else "")
                self.route(kind)
            elif keyword == "RECT":
                layer, mask = self.take()[0], self.mask("+")
                self.shapes.append((layer, "rect", mask, self.point()[:2] + self.point()[:2]))
            elif keyword == "POLYGON":
                layer, mask, points = self.take()[0], self.mask("+"), []
                while self.peek() == "(":
                    points += self.point()[:2]
                if len(points) < 6:
                    self.fail("a polygon needs three points or more")
                self.shapes.append((layer, "polygon", mask, tuple(points)))
            elif keyword == "VIA":
                name, mask = self.take()[0], self.mask("+")
                orient = self.take()[0] if self.peek() in ORIENTATIONS else "N"
                if self.peek() != "(":
                    self.fail(f"via {name} has no point")
                while self.peek() == "(":
                    self.via(name, orient, mask, self.point()[:2], ())
            else:
                self.fail(f"unknown option '+ {keyword}'")
        return self

    def mask(self, lead):
        if lead == "+" and self.peek() == "+" and self.peek(1) == "MASK":
            return self.take(3)[2]
        if lead == "" and self.peek() == "MASK":
            return self.take(2)[1]
        return ""

    def point(self, last=None):
        if self.take()[0] != "(":
            self.fail("a point must start with '('")
        values = []
        while self.peek() != ")":
            token = self.take()[0]
            if token == "*":
                if last is None or len(values) > 1:
                    self.fail("'*' with no earlier point")
                values.append(last[len(values)])
            elif re.fullmatch(r"-?\d+", token):
                values.append(int(token))
            else:
                self.fail(f"'{token}' in a point")
        self.take()
        if len(values) not in (2, 3):
            self.fail("a point holds two coordinates and an optional extension")
        return values[0], values[1], values[2] if len(values) == 3 else None

    def via(self, name, orient, mask, point, array):
        if name not in self.vias:
            self.fail(f"via {name} is not defined in VIAS, so its layers are unknown")
        self.shapes.append((self.vias[name][1], "via " + name + " " + orient, mask, point + array))

    def route(self, kind):
        while True:
            layer, width = self.take()[0], self.number()
            options = []
            while self.peek() == "+" and self.peek(1) in ("SHAPE", "STYLE", "MASK"):
                options.append(" ".join(self.take(3)[1:]))
            what = " ".join([kind, "wire", str(width)] + options)
            last, mask = None, ""
            if self.peek() != "(":
                self.fail(f"a path on {layer} has no first point")
            while True:
                mask = self.mask("")
                if self.peek() == "(":
                    point = self.point(last)
                    if last is not None:
                        ends = tuple(sorted([last, point], key=lambda end: (end[0], end[1])))
                        self.shapes.append((layer, what, mask, ends[0] + ends[1]))
                    last = point
                elif self.peek() is not None and self.peek() not in ("NEW", "+"):
                    name = self.take()[0]
                    orient = self.take()[0] if self.peek() in ORIENTATIONS else "N"
                    array = ()
                    if self.peek() == "DO":
                        words = self.take(8)
                        if words[2] != "BY" or words[4] != "STEP":
                            self.fail("a via array must read DO n BY n STEP x y")
                        array = tuple(int(word) for word in (words[1], words[3], words[5], words[6]))
                    if last is None:
                        self.fail(f"via {name} has no point before it")
                    self.via(name, orient, mask, last[:2], array)
                else:
                    if mask:
                        self.fail("a mask with nothing after it")
                    break
            if self.peek() != "NEW":
                return
            self.take()


def read_supply(path, nets):
    try:
        text = open(path).read()
    except OSError as error:
        raise ReadError(str(error)) from None
    units = re.findall(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if len(units) != 1:
        raise ReadError(f"{path}: no single UNITS DISTANCE MICRONS line")
    vias = read_vias(text, path)
    count, body = section(text, "SPECIALNETS", path)
    found = {}
    for tokens in statements(body, path, "SPECIALNETS"):
        net = Net(tokens, vias, path).read()
        found[net.name] = net
    if len(found) != int(count):
        raise ReadError(f"{path}: SPECIALNETS announces {count} nets and holds {len(found)}")
    missing = [net for net in nets if net not in found]
    if missing:
        raise ReadError(f"{path}: no special net {', '.join(missing)}")
    shapes = Counter()
    for name in nets:
        shapes.update((name,) + shape for shape in found[name].shapes)
    used = {shape[2].split()[1] for shape in shapes if shape[2].startswith("via ")}
    return {
        "units": units[0],
        "headers": {name: found[name].header for name in nets},
        "vias": {name: vias[name][0] for name in used},
        "shapes": shapes,
    }


# --------------------------------------------------------------------------
# Comparison
# --------------------------------------------------------------------------

def describe(shape):
    net, layer, what, mask, numbers = shape
    if what.startswith("via "):
        place = f"at ({numbers[0]} {numbers[1]})" + (" array {} by {} step {} {}".format(*numbers[2:]) if numbers[2:] else "")
    elif what == "polygon":
        place = " ".join(f"({x} {y})" for x, y in zip(numbers[0::2], numbers[1::2]))
    elif what == "rect":
        place = "({} {}) ({} {})".format(*numbers)
    else:
        place = " ".join(f"({x} {y}{'' if extension is None else f' {extension}'})"
                         for x, y, extension in (numbers[:3], numbers[3:]))
    return f"{net} {layer} {what}{' mask ' + mask if mask else ''} {place}"


def compare(before, after, layers):
    differences = []
    if before["units"] != after["units"]:
        differences.append(f"units: {before['units']} against {after['units']}")
    for net in before["headers"]:
        if before["headers"][net] != after["headers"][net]:
            differences.append(f"{net}: options differ: {' '.join(before['headers'][net])} against {' '.join(after['headers'][net])}")
    for name in sorted(before["vias"].keys() & after["vias"].keys()):
        if before["vias"][name] != after["vias"][name]:
            differences.append(f"via {name} is defined otherwise: {before['vias'][name]} against {after['vias'][name]}")

    gone = before["shapes"] - after["shapes"]
    new = after["shapes"] - before["shapes"]
    counted = sorted({layer for shape in before["shapes"] | after["shapes"] for layer in shape[1].split()},
                     key=lambda layer: (layer not in layers, layers.index(layer) if layer in layers else 0, layer))

    print(f"{'Layer':<12} {'Before':>8} {'After':>8} {'Gone':>6} {'New':>6}")
    for layer in counted:
        tally = [sum(count for shape, count in shapes.items() if layer in shape[1].split())
                 for shapes in (before["shapes"], after["shapes"], gone, new)]
        print(f"{layer:<12} {tally[0]:>8} {tally[1]:>8} {tally[2]:>6} {tally[3]:>6}")

    for layer in layers:
        if not any(layer in shape[1].split() for shape in before["shapes"]):
            differences.append(f"{layer}: the first DEF has no supply shape there, so nothing was compared")
    differences += [f"only in the first DEF: {describe(shape)}" for shape in sorted(gone, key=str)]
    differences += [f"only in the second DEF: {describe(shape)}" for shape in sorted(new, key=str)]
    return differences


def main():
    parser = argparse.ArgumentParser(description="Compare the supply wires and vias of two DEFs exactly.")
    parser.add_argument("before", help="DEF of the start, e.g. the 1.0 final layout")
    parser.add_argument("after", help="DEF to compare with it")
    parser.add_argument("--nets", nargs="+", default=NETS)
    parser.add_argument("--layers", nargs="+", default=LAYERS, help="layers that must hold supply shapes")
    arguments = parser.parse_args()

    try:
        before = read_supply(arguments.before, arguments.nets)
        after = read_supply(arguments.after, arguments.nets)
    except (ReadError, ValueError, IndexError) as error:
        print(f"supply shapes: cannot read: {error}")
        print("supply shapes: FAIL")
        return UNREADABLE

    print(f"supply shapes of {', '.join(arguments.nets)}: {arguments.before} against {arguments.after}")
    differences = compare(before, after, arguments.layers)
    for line in differences[:SHOWN]:
        print(f"  {line}")
    if len(differences) > SHOWN:
        print(f"  and {len(differences) - SHOWN} more")
    if differences:
        print(f"supply shapes: FAIL, {len(differences)} differences")
        return DIFFERENT
    print(f"supply shapes: PASS, {sum(before['shapes'].values())} shapes equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
