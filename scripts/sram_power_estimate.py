#!/usr/bin/env python3
# ==========================================================================
# sram_power_estimate.py
# SRAM power from counted accesses and Liberty energies
# ==========================================================================

import argparse
import collections
import glob
import json
import os
import re
import sys

from power_table import Failure, read_instances, summarize
from rst_tables import table

CLOCK_PINS = ["A_CLK", "B_CLK", "A_BIST_CLK", "B_BIST_CLK"]
CHECKED_PINS = CLOCK_PINS + ["A_MEN", "A_WEN", "A_REN", "B_MEN", "B_WEN", "B_REN"]
MACRO_PREFIX = "RM_"

# March C- of release 1.3, each background
MBIST_BACKGROUND = 2560
MBIST_OPERATIONS = 2 * MBIST_BACKGROUND
MBIST_CYCLES = 5124


# --------------------------------------------------------------------------
# Liberty
# --------------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\[ \t]*\r?\n|"(?:[^"\\\n]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


class Group:
    def __init__(self, kind, names, line):
        self.kind = kind
        self.names = names
        self.line = line
        self.simple = {}
        self.complex = collections.defaultdict(list)
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(text):
    return text[1:-1] if len(text) >= 2 and text[0] == text[-1] == '"' else text


def liberty_tokens(path, text):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            raise Failure(f"{path}:{line}: cannot read {text[position:position + 20]!r}")
        token = match.group(0)
        if not (token.isspace() or token.startswith("/*") or token.startswith("\\")):
            tokens.append((token, line))
        line += token.count("\n")
        position = match.end()
    return tokens


def parse_body(path, tokens, index, group):
    while index < len(tokens):
        token, line = tokens[index]
        if token == "}":
            return index + 1
        if token == ";":
            index += 1
            continue
        if index + 1 >= len(tokens):
            break
        following = tokens[index + 1][0]
        if following == ":" and index + 2 < len(tokens):
            group.simple[token] = unquote(tokens[index + 2][0])
            index += 3
        elif following == "(":
            # a bus range such as A_ADDR[7:0] comes as three tokens
            names = [""]
            index += 2
            while index < len(tokens) and tokens[index][0] != ")":
                if tokens[index][0] == ",":
                    names.append("")
                else:
                    names[-1] += unquote(tokens[index][0])
                index += 1
            names = [name for name in names if name]
            index += 1
            if index < len(tokens) and tokens[index][0] == "{":
                child = Group(token, names, line)
                index = parse_body(path, tokens, index + 1, child)
                group.groups.append(child)
            else:
                group.complex[token].append(names)
        else:
            raise Failure(f"{path}:{line}: cannot parse the statement at {token!r}")
    raise Failure(f"{path}: ends inside group {group.kind}({', '.join(group.names)})")


def read_liberty(path):
    if not os.path.isfile(path):
        raise Failure(f"{path}: missing")
    with open(path) as stream:
        tokens = liberty_tokens(path, stream.read())
    if len(tokens) < 4 or tokens[0][0] != "library" or tokens[1][0] != "(":
        raise Failure(f"{path}: no library group")
    root = Group("file", [], 1)
    index = parse_body(path, tokens + [("}", tokens[-1][1])], 0, root)
    if index != len(tokens) + 1 or len(root.children("library")) != 1:
        raise Failure(f"{path}: text after the library group")
    return root.children("library")[0]


UNIT = re.compile(r"^(\d+(?:\.\d*)?)\s*([munpf]?)(V|W)$")
PREFIXES = {"": 1.0, "m": 1e-3, "u": 1e-6, "n": 1e-9, "p": 1e-12, "f": 1e-15}


def unit_value(path, library, name, kind):
    text = library.simple.get(name)
    match = UNIT.match(text or "")
    if not match or match.group(3) != kind:
        raise Failure(f"{path}: {name} is {text!r}, not a unit of {kind}")
    return float(match.group(1)) * PREFIXES[match.group(2)]


def energy_unit(path, library):
    capacitance = library.complex.get("capacitive_load_unit")
    if not capacitance or len(capacitance[0]) != 2 or capacitance[0][1].lower() not in ("ff", "pf", "nf"):
        raise Failure(f"{path}: no capacitive_load_unit")
    farads = float(capacitance[0][0]) * {"ff": 1e-15, "pf": 1e-12, "nf": 1e-9}[capacitance[0][1].lower()]
    volts = unit_value(path, library, "voltage_unit", "V")
    return farads * volts * volts


# --------------------------------------------------------------------------
# Liberty when-conditions
# --------------------------------------------------------------------------

WHEN_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!&*|+^'()])")


def parse_when(text, where):
    tokens = []
    position = 0
    while position < len(text.rstrip()):
        match = WHEN_TOKEN.match(text, position)
        if not match:
            raise Failure(f"{where}: cannot parse when {text!r}")
        tokens.append(match.group(1))
        position = match.end()

    def expression(index):
        node, index = term(index)
        while index < len(tokens) and tokens[index] in ("|", "+", "^"):
            operator = "^" if tokens[index] == "^" else "|"
            right, index = term(index + 1)
            node = (operator, node, right)
        return node, index

    def term(index):
        node, index = factor(index)
        while index < len(tokens) and tokens[index] not in ("|", "+", "^", ")"):
            if tokens[index] in ("&", "*"):
                index += 1
            right, index = factor(index)
            node = ("&", node, right)
        return node, index

    def factor(index):
        if index >= len(tokens):
            raise Failure(f"{where}: when {text!r} ends early")
        token = tokens[index]
        if token == "!":
            node, index = factor(index + 1)
            node = ("!", node)
        elif token == "(":
            node, index = expression(index + 1)
            if index >= len(tokens) or tokens[index] != ")":
                raise Failure(f"{where}: when {text!r} has an open parenthesis")
            index += 1
        elif token in ("0", "1"):
            node, index = ("const", token == "1"), index + 1
        elif re.match(r"[A-Za-z_]", token):
            node, index = ("pin", token), index + 1
        else:
            raise Failure(f"{where}: when {text!r} has {token!r} out of place")
        while index < len(tokens) and tokens[index] == "'":
            node, index = ("!", node), index + 1
        return node, index

    node, index = expression(0)
    if index != len(tokens):
        raise Failure(f"{where}: when {text!r} has text after its end")
    return node


def evaluate(node, values, where):
    kind = node[0]
    if kind == "const":
        return node[1]
    if kind == "pin":
        if node[1] not in values:
            raise Failure(f"{where}: the condition names {node[1]}, which the counts do not hold")
        return values[node[1]]
    if kind == "!":
        return not evaluate(node[1], values, where)
    left, right = evaluate(node[1], values, where), evaluate(node[2], values, where)
    return {"&": left and right, "|": left or right, "^": left != right}[kind]


# --------------------------------------------------------------------------
# Macro energies
# --------------------------------------------------------------------------

class Energies:
    def __init__(self, path, cell_name):
        library = read_liberty(path)
        self.path = path
        self.library = library.names[0] if library.names else ""
        self.unit = energy_unit(path, library)
        cells = [cell for cell in library.children("cell") if cell.names == [cell_name]]
        if len(cells) != 1:
            raise Failure(f"{path}: no cell {cell_name}")
        self.cell = cells[0]
        self.cell_name = cell_name
        leakage = self.cell.simple.get("cell_leakage_power")
        if leakage is None:
            raise Failure(f"{path}: cell {cell_name} has no cell_leakage_power")
        self.leakage_w = float(leakage) * unit_value(path, library, "leakage_power_unit", "W")

        # pin or bit name, with the lowest and highest bit for a range
        self.pins = []
        for group in self.cell.groups:
            if group.kind == "pin":
                self.pins.append((group, group))
            elif group.kind == "bus":
                self.pins += [(pin, group) for pin in group.children("pin")]
        self.cache = {}

    def covers(self, pin_group, pin):
        name = pin_group.names[0] if pin_group.names else ""
        if name == pin:
            return True
        match = re.match(r"^(\w+)\[(\d+)(?::(\d+))?\]$", name)
        bit = re.match(r"^(\w+)\[(\d+)\]$", pin)
        if not match or not bit or match.group(1) != bit.group(1):
            return False
        ends = sorted((int(match.group(2)), int(match.group(3) or match.group(2))))
        return ends[0] <= int(bit.group(2)) <= ends[1]

    def scalar(self, group, kind, where):
        tables = group.children(kind)
        if not tables:
            return 0.0
        values = tables[0].complex.get("values")
        if len(tables) != 1 or tables[0].names != ["scalar"] or not values or len(values[0]) != 1:
            raise Failure(f"{where}: {kind} is not one scalar value")
        try:
            return float(values[0][0]) * self.unit
        except ValueError:
            raise Failure(f"{where}: {kind} value {values[0][0]!r} is not a number")

    # (when text, parsed when, rise J, fall J, line) of each internal_power
    # group of a pin
    def internal(self, pin):
        if pin in self.cache:
            return self.cache[pin]
        where = f"{self.path}: {self.cell_name} pin {pin}"
        covering = [(pin_group, bus) for pin_group, bus in self.pins if self.covers(pin_group, pin)]
        if not covering:
            raise Failure(f"{where}: not in the Liberty")
        groups = []
        for pin_group, bus in covering:
            groups += pin_group.children("internal_power")
        bus_group = covering[0][1]
        if bus_group is not covering[0][0]:
            groups += bus_group.children("internal_power")
        models = []
        for group in groups:
            line_where = f"{where}, line {group.line}"
            rise, fall = self.scalar(group, "rise_power", line_where), self.scalar(group, "fall_power", line_where)
            if "related_pin" in group.simple:
                if rise or fall:
                    raise Failure(f"{line_where}: internal power with a related pin is not modelled")
                continue
            when = group.simple.get("when")
            models.append((when, parse_when(when, line_where) if when else None, rise, fall, group.line))
        self.cache[pin] = models
        return models

    # energy in J of one transition of a pin, with the values of the pins
    # that its conditions name
    def transition(self, pin, direction, values):
        where = f"{self.path}: {self.cell_name} pin {pin}"
        models = self.internal(pin)
        matching = [model for model in models if model[1] is not None and evaluate(model[1], values, where)]
        if len(matching) > 1:
            raise Failure(f"{where}: conditions {[model[0] for model in matching]} all hold for {values}")
        if not matching:
            matching = [model for model in models if model[1] is None]
            if len(matching) > 1:
                raise Failure(f"{where}: more than one unconditional internal power")
        if not matching:
            if any(model[1] is not None for model in models):
                raise Failure(f"{where}: no when-condition holds for {values}")
            return 0.0, None
        when, rise, fall = matching[0][0], matching[0][2], matching[0][3]
        return (rise if direction == "rise" else fall), when


# --------------------------------------------------------------------------
# Counts from the simulator
# --------------------------------------------------------------------------

WINDOW_LINE = re.compile(r"^window (\S+) (-?\d+(?:\.\d+)?) (\d+(?:\.\d+)?)$")
EDGE_LINE = re.compile(r"^edges (\S+) (A_CLK|B_CLK|A_BIST_CLK|B_BIST_CLK) (rise|fall) ([01]{4}|xxxx) (\d+)$")
TOGGLE_LINE = re.compile(r"^toggles (\S+) ([AB]_[A-Z_]+(?:\[\d+\])?) (rise|fall) ([01]{2}|xx) (\d+)$")


def read_counts(path):
    if not os.path.isfile(path):
        raise Failure(f"{path}: missing")
    windows = {}
    edges = collections.defaultdict(collections.Counter)
    toggles = collections.defaultdict(collections.Counter)
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            for pattern, store in ((EDGE_LINE, edges), (TOGGLE_LINE, toggles)):
                match = pattern.match(line)
                if match:
                    macro, pin, direction, state, count = match.groups()
                    if state.startswith("x"):
                        raise Failure(f"{path}:{number}: {count} transitions of {pin} with an unknown pin state")
                    store[macro][(pin, direction, state)] += int(count)
                    break
            else:
                match = WINDOW_LINE.match(line)
                if not match:
                    raise Failure(f"{path}:{number}: cannot parse {line!r}")
                macro, start, end = match.group(1), float(match.group(2)), float(match.group(3))
                if macro in windows or end <= start:
                    raise Failure(f"{path}:{number}: second or empty window of {macro}")
                windows[macro] = (start, end)
    if not windows:
        raise Failure(f"{path}: no macro counted")
    if len(set(windows.values())) != 1:
        raise Failure(f"{path}: the macros were counted over different windows {sorted(set(windows.values()))}")
    for macro in set(edges) | set(toggles):
        if macro not in windows:
            raise Failure(f"{path}: counts of {macro} without its window")
    for macro in windows:
        if not edges[macro]:
            raise Failure(f"{path}: {macro} saw no clock edge")
    return next(iter(windows.values())), {macro: (edges[macro], toggles[macro]) for macro in windows}


# --------------------------------------------------------------------------
# Sign-off run
# --------------------------------------------------------------------------

ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path, names):
    if not os.path.isfile(path):
        raise Failure(f"{path}: missing")
    found = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            match = ACTIVITY_LINE.match(line.rstrip("\n"))
            if not match:
                continue
            name = match.group(1).replace("\\[", "[").replace("\\]", "]")
            if name in names:
                try:
                    found[name] = (float(match.group(2)), float(match.group(3)))
                except ValueError:
                    raise Failure(f"{path}:{number}: cannot parse {line.rstrip()!r}")
    missing = sorted(set(names) - set(found))
    if missing:
        raise Failure(f"{path}: no activity of {', '.join(missing[:4])}")
    return found


def signoff_libraries(folder):
    names = set()
    for path in glob.glob(os.path.join(folder, "*.lib")):
        with open(path) as stream:
            match = re.search(r"library\s*\(\s*\"?([^\s\")]+)", stream.read(1 << 16))
        if match:
            names.add(match.group(1))
    return names


def signoff_workload_ns(folder):
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        raise Failure(f"{path}: missing")
    with open(path) as stream:
        try:
            value = json.load(stream)["figures"]["workload_ns"]
            return float(value)
        except (ValueError, KeyError, TypeError):
            raise Failure(f"{path}: no figure workload_ns")


def design_period(path):
    if not os.path.isfile(path):
        raise Failure(f"{path}: missing")
    with open(path) as stream:
        design = json.load(stream)
    try:
        clock = design["clocks"][0]
        return clock["port"], float(clock["period_ns"])
    except (KeyError, IndexError, TypeError, ValueError):
        raise Failure(f"{path}: no first clock with a period")


# --------------------------------------------------------------------------
# Estimate of one release
# --------------------------------------------------------------------------

def pin_state(pin, state):
    port = pin[0]
    bist = "_BIST_" in pin
    prefix = f"{port}_BIST_" if bist else f"{port}_"
    enable, memory, write, read = (bit == "1" for bit in state)
    values = {f"{port}_BIST_EN": enable, f"{prefix}MEN": memory, f"{prefix}WEN": write, f"{prefix}REN": read}
    selected = enable == bist
    operation = "idle"
    if selected and memory and write:
        operation = "write"
    elif selected and memory and read:
        operation = "read"
    return values, operation


def toggle_state(pin, state):
    port = pin[0]
    enable, memory = (bit == "1" for bit in state)
    bist = pin.startswith(f"{port}_BIST_") and pin != f"{port}_BIST_EN"
    return {f"{port}_BIST_EN": enable, f"{port}_BIST_MEN" if bist else f"{port}_MEN": memory}


# Energy in J of a macro's counts, by port and kind
def macro_energy(energies, edges, toggles):
    ports = {port: collections.Counter() for port in "AB"}
    used = set()
    for (pin, direction, state), count in edges.items():
        values, operation = pin_state(pin, state)
        energy, when = energies.transition(pin, direction, values)
        used.add((pin, direction, when, energy))
        port = ports[pin[0]]
        if direction == "rise":
            port["edges"] += count if (values[f"{pin[0]}_BIST_EN"] == ("_BIST_" in pin)) else 0
            port[operation + "s"] += count if operation != "idle" else 0
        kind = operation if direction == "rise" and operation != "idle" else "idle"
        port[kind + "_j"] += count * energy
    pins_j = 0.0
    for (pin, direction, state), count in toggles.items():
        energy, when = energies.transition(pin, direction, toggle_state(pin, state))
        pins_j += count * energy
    for port in ports.values():
        port["idles"] = port["edges"] - port["writes"] - port["reads"]
    return ports, pins_j, used


def short_bank(name):
    return name[:-len(".u_macro")] if name.endswith(".u_macro") else name


def milliwatts(watts):
    return f"{watts * 1e3:.2f}"


def picojoules(joules, count):
    return f"{joules / count * 1e12:.2f}" if count else "-"


def estimate_release(label, design_path, counts_path, signoff_folder, energies):
    power_folder = os.path.join(signoff_folder, "power")
    groups = summarize(power_folder)[0]
    signed_total = sum(power for count, power in groups.values())
    signed_sram = groups["SRAMs"][1]
    signed_macros = {name: (cell, power) for name, cell, power in read_instances(power_folder)
                     if cell.startswith(MACRO_PREFIX)}
    if not signed_macros:
        raise Failure(f"{power_folder}: no SRAM macro in the report")
    cells = {cell for cell, power in signed_macros.values()}
    if cells != {energies.cell_name}:
        raise Failure(f"{power_folder}: macros {sorted(cells)}, the Liberty gives {energies.cell_name}")
    libraries = signoff_libraries(power_folder)
    if energies.library not in libraries:
        raise Failure(f"{power_folder}: the sign-off's power read {sorted(libraries) or 'no Liberty'}, "
                      f"not {energies.library}")

    (start_ns, end_ns), counted = read_counts(counts_path)
    window_s = (end_ns - start_ns) * 1e-9
    clock_port, period_ns = design_period(design_path)
    workload_ns = signoff_workload_ns(signoff_folder)
    if abs(workload_ns - (end_ns - start_ns)) > period_ns / 2:
        raise Failure(f"{counts_path}: counted over {end_ns - start_ns:.1f} ns, the sign-off's workload "
                      f"lasts {workload_ns:.1f} ns")
    names = {}
    for macro in counted:
        matches = [name for name in signed_macros if macro == name or macro.endswith("." + name)]
        if len(matches) != 1:
            raise Failure(f"{counts_path}: {macro} matches {len(matches)} macros of the report")
        names[macro] = matches[0]
    if sorted(names.values()) != sorted(signed_macros):
        raise Failure(f"{counts_path}: counts {len(names)} of the {len(signed_macros)} macros of the report")

    # Every clock pin and access pin must toggle as often as in the
    # sign-off's own run, which shows the same case, window and period.
    wanted = [clock_port] + [f"{name}.{pin}" for name in signed_macros for pin in CHECKED_PINS]
    activity = read_activity(os.path.join(signoff_folder, "activity", "activity.tcl"), wanted)
    density = activity[clock_port][0]
    if not density or abs(2e9 / density - period_ns) > 0.01 * period_ns:
        raise Failure(f"{signoff_folder}: the sign-off ran {clock_port} at "
                      f"{2e9 / density if density else 0:.3f} ns, the design gives {period_ns} ns")
    for macro, (edges, toggles) in counted.items():
        for pin in CHECKED_PINS:
            store = edges if pin in CLOCK_PINS else toggles
            mine = sum(count for (name, direction, state), count in store.items() if name == pin)
            theirs = activity[f"{names[macro]}.{pin}"][0] * window_s
            if abs(mine - theirs) > 2:
                raise Failure(f"{counts_path}: {names[macro]}.{pin} makes {mine} transitions in "
                              f"{end_ns - start_ns:.1f} ns, the sign-off's run {theirs:.1f}")

    banks = []
    used = set()
    for macro in sorted(counted, key=lambda macro: names[macro]):
        edges, toggles = counted[macro]
        ports, pins_j, macro_used = macro_energy(energies, edges, toggles)
        used |= macro_used
        access_w = sum(port["write_j"] + port["read_j"] for port in ports.values()) / window_s
        idle_w = sum(port["idle_j"] for port in ports.values()) / window_s
        estimate_w = access_w + idle_w + pins_j / window_s + energies.leakage_w
        banks.append({"name": names[macro], "ports": ports, "access_w": access_w, "idle_w": idle_w,
                      "pins_w": pins_j / window_s, "estimate_w": estimate_w,
                      "signed_w": signed_macros[names[macro]][1]})
    estimate_sram = sum(bank["estimate_w"] for bank in banks)
    return {"label": label, "start_ns": start_ns, "end_ns": end_ns, "period_ns": period_ns, "banks": banks,
            "window_s": window_s, "signed_total": signed_total, "signed_sram": signed_sram,
            "estimate_sram": estimate_sram, "corrected": signed_total - signed_sram + estimate_sram,
            "used": used}


def release_tables(result):
    lines = [result["label"], "-" * len(result["label"]), "",
             f"Counted from {result['start_ns']:.1f} to {result['end_ns']:.1f} ns, the window of the "
             f"sign-off's workload, with the core clock at {result['period_ns']} ns.", ""]
    rows = []
    for bank in result["banks"]:
        for port_name, port in bank["ports"].items():
            accesses = port["writes"] + port["reads"]
            kind = "write" if port["writes"] >= port["reads"] else "read"
            energy = port[kind + "_j"]
            rows.append([short_bank(bank["name"]), port_name, str(port["edges"]), str(port["writes"]),
                         str(port["reads"]), str(port["idles"]),
                         f"{100 * accesses / port['edges']:.1f}" if port["edges"] else "-",
                         f"{accesses / result['window_s'] / 1e6:.2f}",
                         picojoules(energy, port[kind + "s"]),
                         milliwatts((port["write_j"] + port["read_j"]) / result["window_s"]),
                         milliwatts(port["idle_j"] / result["window_s"])])
    lines += table(["Bank", "Port", "Edges", "Writes", "Reads", "Idle", "Access %", "Access M/s",
                    "pJ an access", "Access mW", "Other edges mW"], rows) + [""]

    rows = []
    for bank in result["banks"]:
        rows.append([short_bank(bank["name"]), milliwatts(bank["access_w"] + bank["idle_w"]),
                     milliwatts(bank["pins_w"]), f"{bank['estimate_w'] * 1e3:.3f}",
                     f"{bank['signed_w'] * 1e3:.3f}", f"{(bank['estimate_w'] - bank['signed_w']) * 1e3:+.3f}"])
    rows.append(["Total", milliwatts(sum(bank["access_w"] + bank["idle_w"] for bank in result["banks"])),
                 milliwatts(sum(bank["pins_w"] for bank in result["banks"])), f"{result['estimate_sram'] * 1e3:.3f}",
                 f"{result['signed_sram'] * 1e3:.3f}", f"{(result['estimate_sram'] - result['signed_sram']) * 1e3:+.3f}"])
    lines += table(["Bank", "Clock pins mW", "Other pins mW", "Estimate mW", "Signed mW", "Signed below by mW"], rows)
    return lines + [""]


def energy_table(energies, used):
    rows = []
    order = {pin: index for index, pin in enumerate(CLOCK_PINS)}
    for pin, direction, when, energy in sorted(used, key=lambda item: (order[item[0]], item[1] != "rise", -item[3])):
        if direction == "rise" or energy:
            rows.append([energies.cell_name, pin, direction, " ".join((when or "(none)").split()),
                         f"{energy * 1e12:.4f}"])
    lines = [f"Clock-pin energies of {energies.library} at the edges counted, falling edges only where "
             f"not zero. Leakage is {energies.leakage_w * 1e9:.2f} nW a macro.", ""]
    return lines + table(["Cell", "Pin", "Edge", "When", "pJ"], rows) + [""]


def summary_table(results):
    rows = []
    for result in results:
        rows.append([result["label"], milliwatts(result["signed_total"]), milliwatts(result["signed_sram"]),
                     milliwatts(result["estimate_sram"]), milliwatts(result["estimate_sram"] - result["signed_sram"]),
                     milliwatts(result["corrected"])])
    lines = table(["Release", "Signed total mW", "Signed SRAMs mW", "Estimated SRAMs mW",
                   "Signed SRAMs below by mW", "Corrected total mW"], rows) + [""]
    for result in results:
        difference = result["estimate_sram"] - result["signed_sram"]
        relation = "below" if difference > 0 else "above"
        lines.append(f"{result['label']}: the signed SRAM group ({milliwatts(result['signed_sram'])} mW) is "
                     f"{relation} the estimate ({milliwatts(result['estimate_sram'])} mW) by "
                     f"{milliwatts(abs(difference))} mW, so the total is {milliwatts(result['corrected'])} mW "
                     f"instead of {milliwatts(result['signed_total'])} mW.")
    return lines + [""]


# --------------------------------------------------------------------------
# One MBIST run
# --------------------------------------------------------------------------

# Pin states of one macro at each edge of one test, from the release 1.3
# definition: (BIST_EN, write, read, address, data) per macro clock edge.
# The edge at A+1 is gated off, A+2 and A+5123 are idle with BIST_EN high,
# and A+5124 is idle with BIST_EN low.
def mbist_sequence():
    sequence = [(1, 0, 0, None, None)]
    for operation in range(MBIST_OPERATIONS):
        background, step = divmod(operation, MBIST_BACKGROUND)
        if step < 256:
            address, write, inverted = step, True, False
        elif step < 2304:
            element, offset = divmod(step - 256, 512)
            address = offset // 2 if element < 2 else 255 - offset // 2
            write = offset % 2 == 1
            inverted = (element % 2 == 0) == write
        else:
            address, write, inverted = step - 2304, False, False
        word = 0 if background == 0 else (0xAAAAAAAA if address & 1 else 0x55555555)
        if inverted:
            word ^= 0xFFFFFFFF
        sequence.append((1, int(write), int(not write), address, word))
    return sequence + [(1, 0, 0, None, None), (0, 0, 0, None, None)]


def flips(before, after, bits):
    rises = [bit for bit in range(bits) if not before >> bit & 1 and after >> bit & 1]
    falls = [bit for bit in range(bits) if before >> bit & 1 and not after >> bit & 1]
    return rises, falls


# Energy in J of one test on one macro, with the data pins changed on
# every operation or on writes alone
def mbist_energy(energies, data_on_reads):
    edges = collections.Counter()
    toggles = collections.Counter()
    address, data, write, read, enable = 0, 0, 0, 0, 0
    for step_enable, step_write, step_read, step_address, step_word in mbist_sequence():
        state_enable = str(step_enable)

        # pins before the edge
        for pin, before, after in (("A_BIST_EN", enable, step_enable), ("B_BIST_EN", enable, step_enable),
                                   ("A_BIST_MEN", write, step_write), ("B_BIST_MEN", read, step_read)):
            if before != after:
                memory = 0 if pin.endswith("_EN") else after
                toggles[(pin, "rise" if after else "fall", state_enable + str(memory))] += 1
        if step_address is not None:
            for bit_list, direction in zip(flips(address, step_address, 8), ("rise", "fall")):
                for bit in bit_list:
                    toggles[(f"A_BIST_ADDR[{bit}]", direction, state_enable + str(step_write))] += 1
                    toggles[(f"B_BIST_ADDR[{bit}]", direction, state_enable + str(step_read))] += 1
            address = step_address
            if step_write or data_on_reads:
                for bit_list, direction in zip(flips(data, step_word, 32), ("rise", "fall")):
                    for bit in bit_list:
                        toggles[(f"A_BIST_DIN[{bit}]", direction, state_enable + str(step_write))] += 1
                data = step_word
        enable, write, read = step_enable, step_write, step_read

        # the edge on all four clock pins, which share the wrapper's clock
        states = {"A_CLK": "010", "B_CLK": "001", "A_BIST_CLK": f"{step_write}10", "B_BIST_CLK": f"{step_read}01"}
        for pin, state in states.items():
            edges[(pin, "rise", state_enable + state)] += 1
            edges[(pin, "fall", state_enable + state)] += 1
    return macro_energy(energies, edges, toggles)


def mbist_tables(energies, period_ns, banks):
    duration_s = MBIST_CYCLES * period_ns * 1e-9
    rows = []
    for data_on_reads in (False, True):
        ports, pins_j = mbist_energy(energies, data_on_reads)[:2]
        clock_j = sum(port["write_j"] + port["read_j"] + port["idle_j"] for port in ports.values())
        leakage_j = energies.leakage_w * duration_s
        bank_j = clock_j + pins_j + leakage_j
        rows.append(["every operation" if data_on_reads else "writes only",
                     str(ports["A"]["writes"]), str(ports["B"]["reads"]),
                     picojoules(ports["A"]["write_j"], ports["A"]["writes"]),
                     picojoules(ports["B"]["read_j"], ports["B"]["reads"]),
                     f"{clock_j * 1e9:.1f}", f"{pins_j * 1e9:.1f}", f"{bank_j * 1e9:.1f}",
                     f"{banks * bank_j * 1e9:.1f}", milliwatts(banks * bank_j / duration_s)])
    lines = [f"One test: {MBIST_CYCLES} core cycles of {period_ns} ns ({duration_s * 1e6:.2f} us), "
             f"{banks} banks side by side, the SRAM macros alone.", ""]
    return lines + table(["BIST data changes on", "Writes", "Reads", "pJ a write", "pJ a read",
                          "Clock pins nJ", "Other pins nJ", "Bank nJ", "All banks nJ", "Mean mW"], rows) + [""]


def mbist_counted(energies, counts_path):
    counted = read_counts(counts_path)[1]
    rows = []
    for macro in sorted(counted):
        edges, toggles = counted[macro]
        test_edges = collections.Counter({key: count for key, count in edges.items() if key[2][0] == "1"})
        test_toggles = collections.Counter({key: count for key, count in toggles.items() if key[2][0] == "1"})
        ports, pins_j = macro_energy(energies, test_edges, test_toggles)[:2]
        writes, reads = ports["A"]["writes"], ports["B"]["reads"]
        if not writes or not reads:
            raise Failure(f"{counts_path}: {macro} made no BIST write or read")
        test_j = (ports["A"]["write_j"] / writes * MBIST_BACKGROUND + ports["B"]["read_j"] / reads * MBIST_BACKGROUND
                  + (ports["A"]["idle_j"] + ports["B"]["idle_j"] + pins_j) / (writes + reads) * MBIST_OPERATIONS)
        rows.append([short_bank(".".join(macro.split(".")[2:])), str(writes), str(reads),
                     picojoules(ports["A"]["write_j"], writes), picojoules(ports["B"]["read_j"], reads),
                     f"{pins_j / (writes + reads) * 1e12:.2f}", f"{test_j * 1e9:.1f}"])
    lines = [f"Counted in {os.path.basename(os.path.dirname(counts_path))}: edges and toggles with BIST_EN "
             "high, scaled to one whole test.", ""]
    return lines + table(["Bank", "BIST writes", "BIST reads", "pJ a write", "pJ a read",
                          "Other pins pJ an operation", "One test nJ"], rows) + [""]


# --------------------------------------------------------------------------
# Bench run of a case
# --------------------------------------------------------------------------

# The case and the other plusargs of the design's run of a case, for the
# project's bench target. That target looks for its case under tests/cases,
# so a root below that folder goes into the case name instead.
def bench_run(design_path, name):
    if not os.path.isfile(design_path):
        raise Failure(f"{design_path}: missing")
    with open(design_path) as stream:
        runs = json.load(stream).get("bench", {}).get("plusargs", [])
    found = []
    for run in runs:
        words = run.split()
        cases = [word.split("=", 1)[1] for word in words if word.startswith("+case=")]
        if len(cases) == 1 and (cases[0] == name or cases[0].endswith("/" + name)):
            found.append(words)
    if len(found) != 1:
        raise Failure(f"{design_path}: {len(found)} bench runs of case {name}")
    words = found[0]
    case = next(word.split("=", 1)[1] for word in words if word.startswith("+case="))
    roots = [word.split("=", 1)[1] for word in words if word.startswith("+cases=")]
    others = [word for word in words if not word.startswith(("+case=", "+cases="))]
    root = os.path.normpath(roots[0]) if roots else "tests/cases"
    if root == "tests/cases" or root.startswith("tests/cases/"):
        case = os.path.relpath(os.path.join(root, case), "tests/cases")
    else:
        others.append(f"+cases={roots[0]}")
    return [case] + others


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="SRAM power from counted accesses and Liberty energies")
    parser.add_argument("--liberty", help="Liberty of the SRAM macro at the sign-off's power corner")
    parser.add_argument("--cell", default="RM_IHPSG13_2P_256x32_c2_bm_bist", help="macro cell")
    parser.add_argument("--release", nargs=4, action="append", default=[],
                        metavar=("LABEL", "DESIGN", "COUNTS", "SIGNOFF_FOLDER"),
                        help="a release: its label, design file, counts file and sign-off folder")
    parser.add_argument("--mbist", action="store_true", help="one MBIST run of release 1.3, from its definition")
    parser.add_argument("--mbist-counts", help="counts of the MBIST case, for the same estimate from simulation")
    parser.add_argument("--period-ns", type=float, default=7.5, help="core clock period of the MBIST run")
    parser.add_argument("--banks", type=int, default=4, help="SRAM banks tested side by side")
    parser.add_argument("--output", help="file for the tables, also printed")
    parser.add_argument("--bench-run", nargs=2, metavar=("DESIGN", "CASE"),
                        help="print the case and other plusargs of the design's run of CASE, and stop")
    arguments = parser.parse_args()
    if arguments.bench_run:
        try:
            print(" ".join(bench_run(*arguments.bench_run)))
        except Failure as failure:
            print(f"sram_power_estimate: {failure}", file=sys.stderr)
            return 1
        return 0
    if not arguments.liberty or not (arguments.release or arguments.mbist):
        parser.error("give --liberty with --release or --mbist")
    try:
        energies = Energies(arguments.liberty, arguments.cell)
        lines = []
        results = [estimate_release(*release, energies) for release in arguments.release]
        for result in results:
            lines += release_tables(result)
        if results:
            lines += energy_table(energies, set().union(*(result["used"] for result in results)))
            lines += summary_table(results)
        if arguments.mbist:
            lines += ["MBIST", "-----", ""] + mbist_tables(energies, arguments.period_ns, arguments.banks)
            if arguments.mbist_counts:
                lines += mbist_counted(energies, arguments.mbist_counts)
    except Failure as failure:
        print(f"sram_power_estimate: {failure}", file=sys.stderr)
        return 1
    text = "\n".join(lines)
    if arguments.output:
        os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
        with open(arguments.output, "w") as stream:
            stream.write(text + "\n")
    print(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
