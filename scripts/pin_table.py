#!/usr/bin/env python3
# ==========================================================================
# pin_table.py
# Pin tables by side from a placed DEF
# ==========================================================================

import argparse
import hashlib
import re
import sys
import textwrap

from rst_tables import table

BEGIN_MARK = ".. pin tables begin"
END_MARK   = ".. pin tables end"

SIDES = [
    ("west",  "west edge",                "from south to north", "the resampler"),
    ("notch", "inner edge of the notch",  "from south to north", "the demapper in the notch"),
    ("south", "south edge",               "from west to east",   "the modem top's AXI4-Lite master, clocks, resets and test control"),
]


class TableError(Exception):
    pass


# --------------------------------------------------------------------------
# DEF
# --------------------------------------------------------------------------

def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise TableError(f"cannot read {path}: {error}")

    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die   = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    pins  = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not pins:
        raise TableError(f"{path} lacks UNITS, a rectangular DIEAREA or PINS")
    scale = float(units.group(1))
    die   = [int(value) / scale for value in die.groups()]

    entries = re.split(r"^\s*- ", pins.group(2), flags=re.M)[1:]
    if len(entries) != int(pins.group(1)):
        raise TableError(f"PINS declares {pins.group(1)} pins, {len(entries)} found")

    return {
        "die":    die,
        "notch":  find_notch(text, scale, die),
        "pins":   [read_pin(entry, scale) for entry in entries],
        "sha256": hashlib.sha256(text.encode()).hexdigest(),
    }


# The notch is the placement blockage that reaches the die's north-east corner.
def find_notch(text, scale, die):
    pattern = r"- PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)"
    for match in re.finditer(pattern, text):
        box = [int(value) / scale for value in match.groups()]
        if box[2] == die[2] and box[3] == die[3]:
            return box
    return None


def read_pin(entry, scale):
    name      = entry.split()[0]
    use       = re.search(r"\+ USE (\w+)", entry)
    direction = re.search(r"\+ DIRECTION (\w+)", entry)
    ports = re.split(r"\+ PORT\b", entry)[1:] or [entry]

    shapes = []
    for port in ports:
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", port)
        if not place:
            raise TableError(f"pin {name} has a port without a placement")
        origin_x, origin_y, orient = place.groups()
        if orient != "N":
            raise TableError(f"pin {name} is placed {orient}, only N is read")
        for layer, *box in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
            x0, y0, x1, y1 = (int(value) for value in box)
            shapes.append((layer,
                           (int(origin_x) + x0) / scale, (int(origin_y) + y0) / scale,
                           (int(origin_x) + x1) / scale, (int(origin_y) + y1) / scale))
    if not shapes:
        raise TableError(f"pin {name} has no shape")
    return {
        "name":      name,
        "use":       use.group(1) if use else "SIGNAL",
        "direction": direction.group(1) if direction else "-",
        "shapes":    shapes,
    }


# --------------------------------------------------------------------------
# Sides
# --------------------------------------------------------------------------

def side_of(pin, die, notch):
    layer, x0, y0, x1, y1 = pin["shapes"][0]
    if x0 == die[0]:
        return "west", (y0 + y1) / 2
    if y0 == die[1]:
        return "south", (x0 + x1) / 2
    if x1 == die[2]:
        return "east", (y0 + y1) / 2
    if y1 == die[3]:
        return "north", (x0 + x1) / 2
    if notch and x1 == notch[0] and y0 >= notch[1]:
        return "notch", (y0 + y1) / 2
    if notch and y1 == notch[1] and x0 >= notch[0]:
        return "notch floor", (x0 + x1) / 2
    raise TableError(f"pin {pin['name']} at ({x0}, {y0}) lies on no edge of the outline")


def split_bit(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


# Consecutive bits of one bus at one pitch make one row.
def group_rows(pins):
    rows = []
    for pin in pins:
        base, bit = split_bit(pin["name"])
        if rows and extends(rows[-1], base, bit, pin):
            row = rows[-1]
            row["direction"] = bit - row["last_bit"]
            row["pitch"]     = round(pin["along"] - row["last"]["along"], 3)
            row["last"]      = pin
            row["last_bit"]  = bit
            continue
        rows.append({"base": base, "layer": pin["layer"], "first": pin, "last": pin,
                     "first_bit": bit, "last_bit": bit, "direction": None, "pitch": None})
    return rows


def extends(row, base, bit, pin):
    if bit is None or row["last_bit"] is None or base != row["base"] or pin["layer"] != row["layer"]:
        return False
    direction = bit - row["last_bit"]
    pitch     = round(pin["along"] - row["last"]["along"], 3)
    if abs(direction) != 1 or row["direction"] not in (None, direction):
        return False
    return row["pitch"] is None or abs(pitch - row["pitch"]) < 0.001


def format_um(value):
    return f"{value:.2f}"


def coordinate(row, axis):
    first = row["first"][axis]
    last  = row["last"][axis]
    if abs(first - last) < 0.001:
        return format_um(first)
    return f"{format_um(first)} to {format_um(last)}"


def row_name(row):
    if row["first_bit"] is None:
        return row["base"]
    if row["first_bit"] == row["last_bit"]:
        return f"{row['base']}[{row['first_bit']}]"
    return f"{row['base']}[{row['first_bit']}:{row['last_bit']}]"


# --------------------------------------------------------------------------
# Tables
# --------------------------------------------------------------------------



def signal_tables(design):
    sides = {}
    for pin in design["pins"]:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        side, along = side_of(pin, design["die"], design["notch"])
        layer, x0, y0, x1, y1 = pin["shapes"][0]
        sides.setdefault(side, []).append({
            "name": pin["name"], "layer": layer, "along": along,
            "x": (x0 + x1) / 2, "y": (y0 + y1) / 2,
            "size": (round(x1 - x0, 3), round(y1 - y0, 3)),
        })

    unknown = set(sides) - {side for side, _, _, _ in SIDES}
    if unknown:
        raise TableError(f"pins on sides without a table: {sorted(unknown)}")

    out = []
    for side, title, order, neighbour in SIDES:
        pins = sorted(sides.get(side, []), key=lambda pin: pin["along"])
        if not pins:
            continue
        sizes = sorted({pin["size"] for pin in pins})
        size_text = " or ".join(f"{format_um(width)} by {format_um(height)} um" for width, height in sizes)
        rows = group_rows(pins)
        lines = []
        for row in rows:
            pitch = "" if row["pitch"] is None else format_um(abs(row["pitch"]))
            lines.append([row_name(row), row["layer"], coordinate(row, "x"), coordinate(row, "y"), pitch])
        out += textwrap.wrap(f"The {len(pins)} pins of the {title}, which face {neighbour}, are listed "
                             f"below {order}, at the centres of their shapes ({size_text}). In a bus "
                             f"row the first bit named sits at the first coordinate.", 76)
        out.append("")
        out += table(["Port", "Layer", "x (um)", "y (um)", "Pitch (um)"], lines)
        out.append("")
    return out


def supply_table(design):
    lines = []
    for pin in design["pins"]:
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        if any(shape[3] - shape[1] > shape[4] - shape[2] for shape in pin["shapes"]):
            raise TableError(f"supply pin {pin['name']} has a shape that is not an upright stripe")
        layers = sorted({shape[0] for shape in pin["shapes"]})
        widths = sorted({round(shape[3] - shape[1], 3) for shape in pin["shapes"]})
        centres = sorted((shape[1] + shape[3]) / 2 for shape in pin["shapes"])
        pitches = sorted({round(second - first, 3) for first, second in zip(centres, centres[1:])})
        spans = {}
        for shape in pin["shapes"]:
            span = (shape[2], shape[4])
            spans[span] = spans.get(span, 0) + 1
        span_text = ", ".join(f"{format_um(low)} to {format_um(high)} ({count})"
                              for (low, high), count in sorted(spans.items(), key=lambda item: -item[1]))
        lines.append([pin["name"], " ".join(layers), str(len(pin["shapes"])),
                      " ".join(format_um(width) for width in widths),
                      f"{format_um(centres[0])} to {format_um(centres[-1])}",
                      " ".join(format_um(pitch) for pitch in pitches), span_text])
    if not lines:
        raise TableError("no supply pins")
    out = []
    out += textwrap.wrap("The supply pins are listed below. Each shape is an upright stripe, given "
                         "by its centre line, and each y span is followed by its number of stripes.", 76)
    out.append("")
    out += table(["Net", "Layer", "Stripes", "Width (um)", "x (um)", "Pitch (um)", "y (um)"], lines)
    out.append("")
    return out


def render(design, path):
    out = [BEGIN_MARK,
           f".. Generated by scripts/pin_table.py from {path}",
           f".. (sha256 {design['sha256'][:16]}). Do not edit by hand.",
           ""]
    out += signal_tables(design)
    out += supply_table(design)
    out.append(END_MARK)
    return "\n".join(out) + "\n"


# Every pin in the order of the DEF, with its shapes, for a comparison of
# two layouts line by line
def pin_list(design):
    out = []
    for pin in design["pins"]:
        out.append(f"PIN {pin['name']} {pin['direction']} {pin['use']}")
        out += [f"  {layer} {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f}" for layer, x0, y0, x1, y1 in pin["shapes"]]
    return "\n".join(out) + "\n"


def update(path, block):
    text = open(path).read()
    start = text.find(BEGIN_MARK)
    end   = text.find(END_MARK)
    if start < 0 or end < start:
        raise TableError(f"{path} has no block between '{BEGIN_MARK}' and '{END_MARK}'")
    end += len(END_MARK) + 1
    open(path, "w").write(text[:start] + block + text[end:])


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Pin tables by side from a placed DEF")
    parser.add_argument("def_file")
    parser.add_argument("--update", metavar="RST", help="replace the pin table block of this file")
    parser.add_argument("--list", metavar="PATH", help="write every pin and shape in the order of the DEF instead")
    arguments = parser.parse_args()

    try:
        design = read_def(arguments.def_file)
        if arguments.list:
            with open(arguments.list, "w") as stream:
                stream.write(pin_list(design))
            print(f"pin_table: {len(design['pins'])} pins of {arguments.def_file} listed in {arguments.list}")
            return 0
        block = render(design, arguments.def_file)
        if arguments.update:
            update(arguments.update, block)
        else:
            sys.stdout.write(block)
    except TableError as error:
        print(f"pin_table: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
