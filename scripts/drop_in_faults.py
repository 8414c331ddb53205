#!/usr/bin/env python3
# ==========================================================================
# drop_in_faults.py
# Copies of layout files and reports with one fault
# ==========================================================================

import argparse
import re
import sys


class FaultError(Exception):
    pass


def read_lines(path):
    with open(path) as stream:
        return stream.read().split("\n")


def write_lines(path, lines):
    with open(path, "w") as stream:
        stream.write("\n".join(lines))


def replace_number(text, index, change, digits=None):
    """The index-th number of a line, changed, the rest of the line kept."""
    numbers = list(re.finditer(r"(?<![\w.])-?\d+(?:\.\d+)?", text))
    if index >= len(numbers):
        raise FaultError(f"no number {index + 1} in '{text.strip()}'")
    match = numbers[index]
    value = float(match.group(0)) + change
    if digits is None:
        digits = len(match.group(0).split(".")[1]) if "." in match.group(0) else 0
    return text[:match.start()] + f"{value:.{digits}f}" + text[match.end():]


def first(lines, condition, what):
    for number, line in enumerate(lines):
        if condition(line):
            return number
    raise FaultError(f"no {what}")


# --------------------------------------------------------------------------
# LEF
# --------------------------------------------------------------------------

# The first RECT of the pin moves along y, as along the west or notch edge.
def lef_move_pin(lines, arguments):
    start = first(lines, lambda line: line == f"  PIN {arguments.pin}", f"pin {arguments.pin}")
    rect = first(lines[start:], lambda line: line.split()[:1] == ["RECT"], f"shape of {arguments.pin}") + start
    lines[rect] = replace_number(replace_number(lines[rect], 1, arguments.by), 3, arguments.by)
    return f"{arguments.pin} moved by {arguments.by} um"


def pin_blocks(lines, start_pattern, end_test):
    blocks, inside = [], None
    for number, line in enumerate(lines):
        if inside is None and re.match(start_pattern, line):
            inside = number
        if inside is not None and end_test(line, lines[inside]):
            blocks.append((inside, number + 1))
            inside = None
    return blocks


def swap_first_two(lines, blocks, what):
    if len(blocks) < 2:
        raise FaultError(f"fewer than two {what}")
    (first_start, first_end), (second_start, second_end) = blocks[:2]
    if first_end != second_start:
        raise FaultError(f"the first two {what} do not follow each other")
    name = lambda block: lines[block[0]].split()[1]
    swapped = [name(blocks[1]), name(blocks[0])]
    lines[first_start:second_end] = lines[second_start:second_end] + lines[first_start:first_end]
    return f"the first two {what} swapped, {swapped[0]} now ahead of {swapped[1]}"


def lef_swap_pins(lines, arguments):
    blocks = pin_blocks(lines, r"^  PIN ", lambda line, opening: line == "  END " + opening.split()[1])
    return swap_first_two(lines, blocks, "pins")


# --------------------------------------------------------------------------
# DEF
# --------------------------------------------------------------------------

def def_section(lines, name):
    start = first(lines, lambda line: line.startswith(f"{name} "), f"{name} section")
    end = first(lines[start:], lambda line: line.startswith(f"END {name}"), f"end of {name}") + start
    return start, end


def def_pin_blocks(lines):
    start, end = def_section(lines, "PINS")
    blocks = pin_blocks(lines[start + 1:end], r"^\s*- ", lambda line, opening: line.rstrip().endswith(";"))
    return [(begin + start + 1, finish + start + 1) for begin, finish in blocks]


def def_move_pin(lines, arguments):
    for begin, end in def_pin_blocks(lines):
        if lines[begin].split()[1] == arguments.pin:
            place = first(lines[begin:end], lambda line: re.search(r"\+ (FIXED|PLACED) \(", line) is not None,
                          f"placement of {arguments.pin}") + begin
            lines[place] = re.sub(r"(\+ (?:FIXED|PLACED) \( -?\d+ )(-?\d+)",
                                  lambda match: match.group(1) + str(int(match.group(2)) + int(arguments.by)),
                                  lines[place], count=1)
            return f"{arguments.pin} moved by {arguments.by} database units along y"
    raise FaultError(f"no pin {arguments.pin} in PINS")


def def_swap_pins(lines, arguments):
    return swap_first_two(lines, def_pin_blocks(lines), "pins")


def def_component(lines, instance):
    start, end = def_section(lines, "COMPONENTS")
    for number in range(start + 1, end):
        if lines[number].split()[:2] == ["-", instance]:
            return number
    raise FaultError(f"no component {instance}")


def def_move_macro(lines, arguments):
    number = def_component(lines, arguments.instance)
    changed = re.sub(r"(\+ (?:FIXED|PLACED) \( )(-?\d+)",
                     lambda match: match.group(1) + str(int(match.group(2)) + int(arguments.by)), lines[number], count=1)
    if changed == lines[number]:
        raise FaultError(f"{arguments.instance} has no placement on its first line")
    lines[number] = changed
    return f"{arguments.instance} moved by {arguments.by} database units along x"


def def_turn_macro(lines, arguments):
    number = def_component(lines, arguments.instance)
    changed = re.sub(r"(\+ (?:FIXED|PLACED) \( -?\d+ -?\d+ \) )(\w+)", lambda match: match.group(1) + arguments.orient,
                     lines[number], count=1)
    if changed == lines[number]:
        raise FaultError(f"{arguments.instance} is already {arguments.orient} or has no placement")
    lines[number] = changed
    return f"{arguments.instance} turned to {arguments.orient}"


def def_grow_die(lines, arguments):
    number = first(lines, lambda line: line.startswith("DIEAREA "), "DIEAREA")
    lines[number] = replace_number(lines[number], 2, int(arguments.by))
    return f"die {arguments.by} database units wider"


def def_shorten_row(lines, arguments):
    number = first(lines, lambda line: line.startswith("ROW "), "ROW")
    lines[number] = re.sub(r" DO (\d+) ", lambda match: f" DO {int(match.group(1)) - 1} ", lines[number], count=1)
    return f"row {lines[number].split()[1]} one site shorter"


# The first straight stripe of the layer moves by the given distance across
# its length, as a moved strap would.
def def_move_stripe(lines, arguments):
    start, end = def_section(lines, "SPECIALNETS")
    pattern = re.compile(rf"^(\s*(?:NEW|\+ ROUTED|\+ FIXED) {arguments.layer} \d+ \+ SHAPE STRIPE )"
                         r"\( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)(.*)$")
    for number in range(start + 1, end):
        match = pattern.match(lines[number])
        if not match:
            continue
        lead, x1, y1, x2, y2, rest = match.groups()
        by = int(arguments.by)
        if y2 == "*" or y2 == y1:
            y1 = str(int(y1) + by)
            y2 = y2 if y2 == "*" else str(int(y2) + by)
        else:
            x1 = str(int(x1) + by)
            x2 = x2 if x2 == "*" else str(int(x2) + by)
        lines[number] = f"{lead}( {x1} {y1} ) ( {x2} {y2} ){rest}"
        return f"the first {arguments.layer} stripe moved by {by} database units"
    raise FaultError(f"no straight {arguments.layer} stripe")


# --------------------------------------------------------------------------
# Feed points, clock reports, tables and logs
# --------------------------------------------------------------------------

def toml_move_point(lines, arguments):
    number = first(lines, lambda line: re.match(r'^\s*\["\w+", -?[\d.]+, -?[\d.]+\],', line) is not None, "feed point")
    lines[number] = replace_number(lines[number], 0, arguments.by)
    return f"the first feed point moved by {arguments.by} um along x"


# The mean arrival of the clock's registers moves by the given time, from
# its own value or from that of a reference report.
def clock_late(lines, arguments):
    row = re.compile(rf"^({re.escape(arguments.clock)}\s+registers\s+\d+\s+\S+\s+)(\S+)")
    number = first(lines, lambda line: row.match(line) is not None, f"register row of {arguments.clock}")
    base = float(row.match(lines[number]).group(2))
    if arguments.reference:
        reference = read_lines(arguments.reference)
        base = float(row.match(reference[first(reference, lambda line: row.match(line) is not None,
                                                f"register row of {arguments.clock} in {arguments.reference}")]).group(2))
    lines[number] = row.sub(lambda match: match.group(1) + f"{base + arguments.by:.3f}", lines[number])
    return f"mean arrival of {arguments.clock} {1000 * arguments.by:+.0f} ps from {arguments.reference or 'its own'}"


def table_count(lines, arguments):
    number = first(lines, lambda line: line.startswith(arguments.row), f"row {arguments.row}")
    changed = re.sub(r"  (\d+)  ", lambda match: "  " + str(int(match.group(1)) + 1) + "  ", lines[number], count=1)
    if changed == lines[number]:
        raise FaultError(f"no count in row {arguments.row}")
    lines[number] = changed
    return f"first count of row '{arguments.row}' raised by one"


# The Liberty reads of a session of the other corner join those of the log,
# as if both corners were loaded.
def log_both_corners(lines, arguments):
    other = [line for line in read_lines(arguments.other) if re.match(r"^read \S+\.lib\b", line)]
    last = max((number for number, line in enumerate(lines) if re.match(r"^read \S+\.lib\b", line)), default=None)
    if last is None or not other:
        raise FaultError("a log without Liberty reads")
    lines[last + 1:last + 1] = other
    return f"{len(other)} Liberty reads of {arguments.other} added"


# A model with the header and library name of the other corner
def model_as_corner(lines, arguments):
    corners = {"slow": "fast", "fast": "slow"}
    header = first(lines, lambda line: line.startswith("/* Generated by"), "header")
    library = first(lines, lambda line: line.startswith("library ("), "library group")
    before = list(lines)
    for number in (header, library):
        lines[number] = re.sub(rf"\b{corners[arguments.corner]}\b|_{corners[arguments.corner]}\)",
                               lambda match: match.group(0).replace(corners[arguments.corner], arguments.corner),
                               lines[number])
    if lines == before:
        raise FaultError(f"the model already names the {arguments.corner} corner")
    return f"model retitled to the {arguments.corner} corner"


FAULTS = {
    "lef-move-pin":      lef_move_pin,
    "lef-swap-pins":     lef_swap_pins,
    "def-move-pin":      def_move_pin,
    "def-swap-pins":     def_swap_pins,
    "def-move-macro":    def_move_macro,
    "def-turn-macro":    def_turn_macro,
    "def-grow-die":      def_grow_die,
    "def-shorten-row":   def_shorten_row,
    "def-move-stripe":   def_move_stripe,
    "toml-move-point":   toml_move_point,
    "clock-late":        clock_late,
    "table-count":       table_count,
    "log-both-corners":  log_both_corners,
    "model-as-corner":   model_as_corner,
}


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a file with one fault, for the -bad targets")
    parser.add_argument("fault", choices=FAULTS)
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("--pin", default="eq_i[5]")
    parser.add_argument("--instance", default="u_delay_main.u_bank_low.u_macro")
    parser.add_argument("--orient", default="FN")
    parser.add_argument("--layer", default="Metal5")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--row", default="functional, slow")
    parser.add_argument("--corner", default="fast")
    parser.add_argument("--other", help="log of the other corner")
    parser.add_argument("--reference", help="clock report whose mean the moved arrival counts from")
    parser.add_argument("--by", type=float, default=1.0, help="um, ns or database units, as the fault takes")
    arguments = parser.parse_args()

    try:
        lines = read_lines(arguments.source)
        original = list(lines)
        change = FAULTS[arguments.fault](lines, arguments)
        if lines == original:
            raise FaultError("the copy is unchanged")
        write_lines(arguments.output, lines)
    except (FaultError, OSError, ValueError) as error:
        print(f"drop-in faults: {arguments.fault}: {error}", file=sys.stderr)
        return 2
    print(f"drop-in faults: {arguments.output}: {change}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
