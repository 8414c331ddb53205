#!/usr/bin/env python3
# ==========================================================================
# compare_floorplan.py
# Outline or macro places of two DEFs compared
# ==========================================================================

import argparse
import fnmatch
import re
import sys

# Exit codes: 1 for a difference, 2 for a DEF that cannot be read, so that
# a test of the check can tell a caught change from a crash.
DIFFERENT  = 1
UNREADABLE = 2


class ReadError(Exception):
    pass


# --------------------------------------------------------------------------
# DEF
# --------------------------------------------------------------------------

def section(text, name, path):
    found = re.findall(rf"^{name} (\d+) ;\n(.*?)^END {name}\s*$", text, re.M | re.S)
    if len(found) != 1:
        raise ReadError(f"{path}: {len(found)} {name} sections, where one is needed")
    return found[0]


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise ReadError(str(error)) from None
    units = re.findall(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if len(units) != 1:
        raise ReadError(f"{path}: no single UNITS DISTANCE MICRONS line")
    die = re.findall(r"^DIEAREA ((?:\( -?\d+ -?\d+ \) ?)+);", text, re.M)
    if len(die) != 1:
        raise ReadError(f"{path}: no single DIEAREA line")
    return {"path": path, "text": text, "scale": int(units[0]),
            "die": tuple(int(value) for value in re.findall(r"-?\d+", die[0]))}


def read_rows(design):
    rows = []
    for line in re.findall(r"^ROW .*$", design["text"], re.M):
        match = re.fullmatch(r"ROW (\S+) (\S+) (-?\d+) (-?\d+) (\w+) DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", line)
        if not match:
            raise ReadError(f"{design['path']}: unparsed row '{line}'")
        site, x, y, orient, columns, lines, step_x, step_y = match.groups()[1:]
        rows.append((site, int(x), int(y), orient, int(columns), int(lines), int(step_x), int(step_y)))
    if not rows:
        raise ReadError(f"{design['path']}: no ROW")
    return sorted(rows, key=lambda row: (row[2], row[1]))


# Rows abut, so the height of a row is the pitch of their origins.
def core_box(rows):
    heights = sorted({upper[2] - lower[2] for lower, upper in zip(rows, rows[1:]) if upper[2] > lower[2]})
    if not heights:
        raise ReadError("a single row line, so the row height is unknown")
    return (min(row[1] for row in rows), min(row[2] for row in rows),
            max(row[1] + row[4] * row[6] for row in rows), max(row[2] for row in rows) + heights[0])


# The notch is the placement blockage that reaches the die's north-east corner.
def notch_box(design):
    count, body = section(design["text"], "BLOCKAGES", design["path"])
    die = design["die"]
    for match in re.finditer(r"- PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body):
        box = tuple(int(value) for value in match.groups())
        if box[2:] == (max(die[0::2]), max(die[1::2])):
            return box
    return None


def read_macros(design, pattern):
    count, body = section(design["text"], "COMPONENTS", design["path"])
    macros = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)([^;]*);", body, re.M):
        name, master, options = match.groups()
        if not fnmatch.fnmatchcase(master, pattern):
            continue
        place = re.search(r"\+ (FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", options)
        if not place:
            raise ReadError(f"{design['path']}: macro {name} is not placed")
        status, x, y, orient = place.groups()
        macros[name] = (master, status, int(x), int(y), orient)
    return macros


# --------------------------------------------------------------------------
# Comparison
# --------------------------------------------------------------------------

def microns(values, scale):
    return " ".join(f"{value / scale:.3f}" for value in values)


def compare_outline(before, after, labels):
    rows = [read_rows(design) for design in (before, after)]
    items = [
        ("die", [microns(design["die"], design["scale"]) for design in (before, after)]),
        ("core", [microns(core_box(found), design["scale"]) for found, design in zip(rows, (before, after))]),
        ("rows", [str(len(found)) for found in rows]),
        ("notch", [microns(notch_box(design), design["scale"]) if notch_box(design) else "none"
                   for design in (before, after)]),
    ]
    differences = [f"{name}: {old} against {new}" for name, (old, new) in items if old != new]
    if rows[0] != rows[1]:
        changed = [row for row in rows[1] if row not in rows[0]]
        differences.append(f"rows: {len(changed)} rows of {labels[1]} differ from {labels[0]}'s, "
                           f"the first {changed[0] if changed else 'missing'}")
    if before["scale"] != after["scale"]:
        differences.append(f"units: {before['scale']} against {after['scale']}")
    if items[3][1][0] == "none":
        differences.append(f"{labels[0]} has no notch blockage at the north-east corner")

    width = max(len(value) for _, values in items for value in values)
    print(f"  {'item':6} {labels[0] + ' (um)':{width}} {labels[1] + ' (um)'}")
    for name, (old, new) in items:
        print(f"  {name:6} {old:{width}} {new}{'' if old == new else '  differs'}")
    return differences


def compare_macros(before, after, labels, pattern, count):
    found = [read_macros(design, pattern) for design in (before, after)]
    differences = []
    for label, macros in zip(labels, found):
        if len(macros) != count:
            differences.append(f"{label} has {len(macros)} macros {pattern}, where {count} are expected")
    print(f"  {'instance':36} {'status':6} {labels[0] + ' (um)':22} {labels[1] + ' (um)'}")
    for name in sorted(found[0].keys() | found[1].keys()):
        old, new = (macros.get(name) for macros in found)
        if old is None or new is None:
            differences.append(f"{name} is only in {labels[0] if new is None else labels[1]}")
            continue
        places = [f"{x / before['scale']:.3f} {y / before['scale']:.3f} {orient}" for _, _, x, y, orient in (old, new)]
        print(f"  {name:36} {new[1]:6} {places[0]:22} {places[1]}{'' if old == new else '  differs'}")
        if old != new:
            differences.append(f"{name}: {' '.join(map(str, old))} against {' '.join(map(str, new))}")
    return differences


def main():
    parser = argparse.ArgumentParser(description="Compare the outline or the macro places of two DEFs.")
    parser.add_argument("what", choices=["outline", "macros"])
    parser.add_argument("before", help="DEF of the release in use")
    parser.add_argument("after", help="DEF of the new release")
    parser.add_argument("--labels", default="before,after")
    parser.add_argument("--pattern", default="RM_IHPSG13_2P_*", help="macro masters")
    parser.add_argument("--count", type=int, default=4, help="macros expected in each DEF")
    arguments = parser.parse_args()

    labels = arguments.labels.split(",")
    try:
        before, after = read_def(arguments.before), read_def(arguments.after)
        print(f"{arguments.what} of {labels[1]} ({arguments.after}) against {labels[0]} ({arguments.before})")
        if arguments.what == "outline":
            differences = compare_outline(before, after, labels)
        else:
            differences = compare_macros(before, after, labels, arguments.pattern, arguments.count)
    except (ReadError, ValueError, IndexError) as error:
        print(f"{arguments.what}: cannot read: {error}")
        print(f"{arguments.what}: FAIL")
        return UNREADABLE

    for line in differences:
        print(f"  {line}")
    if differences:
        print(f"{arguments.what}: FAIL, {len(differences)} differences")
        return DIFFERENT
    print(f"{arguments.what}: PASS, equal to {labels[0]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
