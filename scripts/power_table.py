#!/usr/bin/env python3
# ==========================================================================
# power_table.py
# Power by group and unit from a sign-off power report
# ==========================================================================

import argparse
import collections
import math
import os
import re
import sys

from rst_tables import table

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
GROUPS = ["Clock tree", "Registers", "Logic", "SRAMs", "Other"]
SHARED = "clock tree, shared"
TOP_LEVEL = "top level"
SPARES = "spare cells"

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "A_DOUT", "B_DOUT"}
CLOCK_PINS = {"CLK", "A_CLK", "B_CLK"}
CLOCK_INPUTS = {"A", "CLK", "A0", "A1"}

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\((.*?)\)\s*(?=,|$)", re.S)


class Failure(Exception):
    pass


# --------------------------------------------------------------------------
# Inputs
# --------------------------------------------------------------------------

def read_instances(folder):
    path = os.path.join(folder, "instances.tsv")
    if not os.path.isfile(path):
        raise Failure(f"{path}: missing")
    rows = []
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != HEADER:
            raise Failure(f"{path}:1: header {header}, expected {HEADER}")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(HEADER) or not fields[0] or not fields[1]:
                    raise ValueError
                values = [float(field) for field in fields[2:]]
                if not all(math.isfinite(value) for value in values):
                    raise ValueError
            except ValueError:
                raise Failure(f"{path}:{number}: cannot parse {line.rstrip()!r}")
            rows.append((fields[0], fields[1], values[3]))
    if not rows:
        raise Failure(f"{path}: no instances")
    return rows


def unescape(name):
    return name.strip().lstrip("\\").strip()


def read_netlist(folder):
    path = os.path.join(folder, os.pardir, "layout", "final.v")
    if not os.path.isfile(path):
        raise Failure(f"{os.path.normpath(path)}: missing")
    with open(path) as stream:
        text = stream.read()
    cells = {}
    for master, name, pins in INSTANCE.findall(text):
        if master != "module":
            cells[unescape(name)] = (master, {pin: unescape(net) for pin, net in PIN.findall(pins)})
    if not cells:
        raise Failure(f"{os.path.normpath(path)}: no cells")
    return cells


# --------------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------------

# Buffers, inverters, gates and muxes met walking back from every clock pin,
# each with the clock gate above it, if any
def clock_tree(cells):
    drivers = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = name
    tree = {}
    nets = [net for master, pins in cells.values() for pin, net in pins.items() if pin in CLOCK_PINS]
    seen = set()
    while nets:
        net = nets.pop()
        if net in seen or net not in drivers:
            continue
        seen.add(net)
        name = drivers[net]
        master, pins = cells[name]
        if not re.search(r"_(buf|inv|slgcp|mux2)_", master):
            continue
        inputs = [pins[pin] for pin in CLOCK_INPUTS if pin in pins]
        tree[name] = [drivers.get(input_net) for input_net in inputs]
        nets += inputs

    gates = {}

    def gate_above(name):
        if name not in gates:
            gates[name] = None
            for upstream in tree[name]:
                if upstream in tree:
                    if "slgcp" in cells[upstream][0]:
                        gates[name] = upstream
                    else:
                        gates[name] = gate_above(upstream)
        return gates[name]

    return {name: gate_above(name) for name in tree}


# --------------------------------------------------------------------------
# Groups and units
# --------------------------------------------------------------------------

def named_unit(name):
    match = re.match(r"(?:eco_)?(u_\w+)\.", name)
    return match.group(1) if match else None


def group_of(name, cell, tree):
    if cell.startswith("RM_"):
        return "SRAMs"
    if name in tree:
        return "Clock tree"
    if name.startswith("spare_") or re.search(r"_(fill|decap|tie|antenna)", cell):
        return "Other"
    if re.match(r"sg13g2_(s?df|dl[hl])", cell):
        return "Registers"
    return "Logic"


# A cell without hierarchy in its name goes to the unit it drives, else to
# the unit that drives it.
def connected_unit(name, cells, loads, drivers):
    for neighbours in (lambda pins: [load for pin, net in pins.items() if pin in OUTPUT_PINS for load in loads[net]],
                       lambda pins: [drivers[net] for pin, net in pins.items() if pin not in OUTPUT_PINS and net in drivers]):
        seen = {name}
        front = [name]
        for depth in range(8):
            found = collections.Counter()
            after = []
            for cell in front:
                for other in neighbours(cells[cell][1]):
                    if other in seen:
                        continue
                    seen.add(other)
                    unit = named_unit(other)
                    if unit:
                        found[unit] += 1
                    else:
                        after.append(other)
            if found:
                return found.most_common(1)[0][0]
            front = after
    return TOP_LEVEL


def summarize(folder):
    rows = read_instances(folder)
    cells = read_netlist(folder)
    tree = clock_tree(cells)
    loads = collections.defaultdict(list)
    drivers = {}
    for cell, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = cell
            else:
                loads[net].append(cell)

    groups = collections.defaultdict(lambda: [0, 0.0])
    units = collections.defaultdict(lambda: collections.defaultdict(float))
    registers = collections.Counter()
    for name, cell, power in rows:
        if name not in cells and not re.search(r"_(fill|decap)_", cell):
            raise Failure(f"{name}: not in the layout's netlist")
        group = group_of(name, cell, tree)
        unit = SPARES if name.startswith("spare_") else named_unit(name)
        if not unit and name in tree:
            unit = named_unit(tree[name]) if tree[name] else SHARED
        if not unit:
            unit = connected_unit(name, cells, loads, drivers) if name in cells else TOP_LEVEL
        groups[group][0] += 1
        groups[group][1] += power
        units[unit][group] += power
        if group == "Registers":
            registers[unit] += 1
    if not tree or not groups["Registers"][0]:
        raise Failure(f"{folder}: no clock tree or no registers found")
    return groups, units, registers


# --------------------------------------------------------------------------
# Tables
# --------------------------------------------------------------------------

def milliwatts(value):
    return f"{value * 1e3:.2f}"


def signed_milliwatts(value):
    return f"{value * 1e3:+.2f}".replace("-0.00", "+0.00")


def single_tables(summary):
    groups, units, registers = summary
    total = sum(power for count, power in groups.values())
    rows = [[group, str(groups[group][0]), milliwatts(groups[group][1]), f"{100 * groups[group][1] / total:.1f}"]
            for group in GROUPS]
    rows.append(["Total", str(sum(count for count, power in groups.values())), milliwatts(total), "100.0"])
    lines = table(["Group", "Cells", "mW", "%"], rows) + [""]

    rows = []
    for unit in sorted(units, key=lambda unit: -sum(units[unit].values())):
        rows.append([unit, str(registers[unit])] + [milliwatts(units[unit][group]) for group in GROUPS]
                    + [milliwatts(sum(units[unit].values()))])
    rows.append(["Total", str(sum(registers.values()))]
                + [milliwatts(groups[group][1]) for group in GROUPS] + [milliwatts(total)])
    header = ["Unit", "Registers"] + [f"{group} mW" for group in GROUPS] + ["Total mW"]
    return lines + table(header, rows)


def compare_tables(before, after, labels):
    rows = []
    for group in GROUPS + ["Total"]:
        first, second = (sum(power for count, power in summary[0].values()) if group == "Total"
                         else summary[0][group][1] for summary in (before, after))
        rows.append([group, milliwatts(first), milliwatts(second), signed_milliwatts(second - first)])
    lines = table(["Group", f"{labels[0]} mW", f"{labels[1]} mW", "Difference mW"], rows) + [""]

    names = set(before[1]) | set(after[1])
    totals = [{unit: sum(summary[1][unit].values()) for unit in names} for summary in (before, after)]
    rows = []
    for unit in sorted(names, key=lambda unit: -max(totals[0][unit], totals[1][unit])):
        rows.append([unit, str(before[2][unit]), str(after[2][unit]), milliwatts(totals[0][unit]),
                     milliwatts(totals[1][unit]), signed_milliwatts(totals[1][unit] - totals[0][unit])])
    rows.append(["Total", str(sum(before[2].values())), str(sum(after[2].values())),
                 milliwatts(sum(totals[0].values())), milliwatts(sum(totals[1].values())),
                 signed_milliwatts(sum(totals[1].values()) - sum(totals[0].values()))])
    header = ["Unit", f"{labels[0]} registers", f"{labels[1]} registers",
              f"{labels[0]} mW", f"{labels[1]} mW", "Difference mW"]
    return lines + table(header, rows)


def label(folder):
    return os.path.basename(os.path.dirname(os.path.abspath(folder)))


def main():
    parser = argparse.ArgumentParser(description="Power tables of a sign-off power folder")
    parser.add_argument("folder", help="power folder of a sign-off run")
    parser.add_argument("--compare", metavar="OTHER_FOLDER", help="power folder of a later run")
    parser.add_argument("--labels", nargs=2, metavar=("FIRST", "SECOND"), help="column names of the two runs")
    arguments = parser.parse_args()
    try:
        summary = summarize(arguments.folder)
        if arguments.compare:
            labels = arguments.labels or [label(arguments.folder), label(arguments.compare)]
            lines = compare_tables(summary, summarize(arguments.compare), labels)
        else:
            lines = single_tables(summary)
    except Failure as failure:
        print(f"power_table: {failure}", file=sys.stderr)
        return 1
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
