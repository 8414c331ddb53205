#!/usr/bin/env python3
# ==========================================================================
# check_floorplan.py
# Placed layout against the floorplan and scan targets
# ==========================================================================

import argparse
import fnmatch
import os
import re
import sys

DEF_ORIENT = {"R0": "N", "MX": "FS", "MY": "FN", "R180": "S"}


class CheckError(Exception):
    pass


# --------------------------------------------------------------------------
# Settings
# --------------------------------------------------------------------------

def read_settings(path):
    text = open(path).read()
    values = {}
    lines = text.split("\n")
    index = 0
    while index < len(lines):
        line = lines[index].strip()
        index += 1
        match = re.match(r"set\s+(\w+)\s+(.*)$", line)
        if not match:
            continue
        name, value = match.groups()
        if value.startswith("{"):
            while value.count("{") > value.count("}"):
                value += " " + lines[index].strip()
                index += 1
            value = value[1:-1].split()
        else:
            value = substitute(value, values)
        values[name] = value
    return values


def substitute(value, values):
    def env(match):
        return os.environ.get(match.group(1), match.group(0))

    def variable(match):
        return str(values.get(match.group(1), match.group(0)))

    value = re.sub(r"\$::env\((\w+)\)", env, value)
    return re.sub(r"\$(\w+)", variable, value)


def setting(settings, name, kind=str):
    if name not in settings:
        raise CheckError(f"setting {name} missing")
    try:
        return kind(settings[name])
    except ValueError:
        raise CheckError(f"setting {name} is not a {kind.__name__}: {settings[name]}")


# --------------------------------------------------------------------------
# LEF and DEF
# --------------------------------------------------------------------------

def read_lef(paths):
    macros = {}
    layers = []
    site_height = None
    for path in paths:
        if not os.path.exists(path):
            raise CheckError(f"LEF {path} not found")
        macro = None
        pin = None
        layer = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and macro is None and len(words) == 2:
                layer = words[1]
            elif words[0] == "TYPE" and layer and "ROUTING" in words:
                layers.append(layer)
            elif words[0] == "SITE" and len(words) == 2 and macro is None:
                layer = None
            elif words[0] == "SIZE" and macro is None and "BY" in words:
                site_height = float(words[3])
            elif words[0] == "MACRO" and len(words) == 2:
                macro = words[1]
                macros[macro] = {"size": None, "pins": {}}
            elif macro and words[0] == "SIZE":
                macros[macro]["size"] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION":
                macros[macro]["pins"][pin] = words[1]
            elif macro and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    if site_height is None:
        raise CheckError("no SITE in the LEF files")
    return macros, layers, site_height


def section(text, name):
    match = re.search(rf"^{name} (\d+) ;(.*?)^END {name}", text, re.M | re.S)
    if not match:
        raise CheckError(f"DEF has no {name} section")
    return match.group(2)


def points(text):
    result = []
    for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text):
        result.append((x, y))
    return result


def read_def(path):
    if not os.path.exists(path):
        raise CheckError(f"DEF {path} not found")
    text = open(path).read()
    layout = {}

    match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    layout["dbu"] = int(match.group(1))
    match = re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \) ;", text, re.M)
    if not match:
        raise CheckError("DEF has no rectangular DIEAREA")
    layout["die"] = tuple(int(value) for value in match.groups())

    rows = []
    for row in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in row.groups())
        rows.append((x, y, count_x * step_x, count_y))
    if not rows:
        raise CheckError("DEF has no rows")
    layout["rows"] = rows

    components = {}
    for block in section(text, "COMPONENTS").split(";"):
        match = re.match(r"\s*- (\S+) (\S+)(.*)$", block, re.S)
        if not match:
            if block.strip():
                raise CheckError(f"unparsed component: {block.strip()[:80]}")
            continue
        name, master, rest = match.groups()
        placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        source = re.search(r"\+ SOURCE (\S+)", rest)
        components[name] = {
            "master": master,
            "placed": (int(placed.group(2)), int(placed.group(3)), placed.group(4)) if placed else None,
            "source": source.group(1) if source else None,
        }
    layout["components"] = components

    pins = {}
    for block in section(text, "PINS").split(";"):
        match = re.match(r"\s*- (\S+) \+ NET (\S+)(.*)$", block, re.S)
        if not match:
            if block.strip():
                raise CheckError(f"unparsed pin: {block.strip()[:80]}")
            continue
        name, net, rest = match.groups()
        shapes = []
        for port in re.split(r"\+ PORT", rest):
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            where = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", port)
            if layer and where:
                x, y = int(where.group(1)), int(where.group(2))
                x1, y1, x2, y2 = (int(layer.group(index)) for index in range(2, 6))
                shapes.append((layer.group(1), x + x1, y + y1, x + x2, y + y2))
        direction = re.search(r"\+ DIRECTION (\S+)", rest)
        pins[name] = {"special": "+ SPECIAL" in rest, "shapes": shapes,
                      "direction": direction.group(1) if direction else None}
    layout["pins"] = pins

    blockages = []
    for line in section(text, "BLOCKAGES").split(";"):
        match = re.search(r"- (LAYER (\S+)|PLACEMENT)(.*?)RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
        if match:
            kind = match.group(2) or ("SOFT" if "SOFT" in match.group(3) else "PLACEMENT")
            blockages.append((kind, *(int(match.group(index)) for index in range(4, 8))))
    layout["blockages"] = blockages

    special = []
    for layer, width, coordinates in re.findall(r"(?:ROUTED|NEW) (\S+) (\d+) [^(;]*((?:\( [^)]+ \)\s*)+)", section(text, "SPECIALNETS")):
        special.append((layer, int(width), points(coordinates)))
    layout["special"] = special

    nets = {}
    wires = []
    for block in section(text, "NETS").split(";"):
        match = re.match(r"\s*- (\S+)(.*)$", block, re.S)
        if not match:
            continue
        name, rest = match.groups()
        head = rest.split("+", 1)[0]
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        for layer in re.findall(r"(?:ROUTED|NEW) (\S+)", rest):
            wires.append((name, layer))
    layout["nets"] = nets
    layout["wires"] = wires
    return layout


# --------------------------------------------------------------------------
# Geometry
# --------------------------------------------------------------------------

def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def component_box(component, macros, dbu):
    x, y, _ = component["placed"]
    width, height = macros[component["master"]]["size"]
    return (x, y, x + round(width * dbu), y + round(height * dbu))


def find_notch(layout):
    _, _, width, height = layout["die"]
    for kind, x1, y1, x2, y2 in layout["blockages"]:
        if kind == "PLACEMENT" and x2 == width and y2 == height:
            return (x1, y1, x2, y2)
    raise CheckError("no hard placement blockage in the north-east corner")


# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------

def row_box(row, site_height, dbu):
    x, y, length, count = row
    return (x, y, x + length, y + round(site_height * dbu) * count)


def check_notch(layout, settings, macros, layers, site_height, report):
    dbu = layout["dbu"]
    _, _, width, height = layout["die"]
    notch = find_notch(layout)
    share_x = (notch[2] - notch[0]) / width
    share_y = (notch[3] - notch[1]) / height
    margin = 2 * max(setting(settings, "core_margin_x", float), setting(settings, "core_margin_y", float)) * dbu
    wanted_x = setting(settings, "notch_width", float)
    wanted_y = setting(settings, "notch_height", float)
    if abs(share_x * width - wanted_x * width) > margin or abs(share_y * height - wanted_y * height) > margin:
        report.fail("notch", f"{share_x:.3f} x {share_y:.3f} of the box, wanted {wanted_x} x {wanted_y}")
    else:
        report.good("notch", f"{share_x:.3f} x {share_y:.3f} of the {width / dbu:.2f} x {height / dbu:.2f} um box")

    intruders = []
    for name, component in layout["components"].items():
        if component["placed"] and overlaps(component_box(component, macros, dbu), notch):
            intruders.append(name)
    for row in layout["rows"]:
        if overlaps(row_box(row, site_height, dbu), notch):
            intruders.append(f"row at y {row[1] / dbu}")
    for name, pin in layout["pins"].items():
        for shape in pin["shapes"]:
            if overlaps(shape[1:], notch):
                intruders.append(f"pin {name}")
    for layer, width_dbu, coordinates in layout["special"]:
        if overlaps(special_box(coordinates, width_dbu), notch):
            intruders.append(f"supply shape on {layer}")
    if intruders:
        report.fail("notch empty", f"{len(intruders)} objects, first {intruders[:3]}")
    else:
        report.good("notch empty", "no cell, row, pin or supply shape")

    top_supply = layers.index("TopMetal1")
    covered = set()
    skin = 2 * setting(settings, "track_y", float) * dbu
    for kind, x1, y1, x2, y2 in layout["blockages"]:
        if kind in layers and x1 - notch[0] <= skin and y1 - notch[1] <= skin and x2 >= notch[2] and y2 >= notch[3]:
            covered.add(kind)
    missing = [layer for layer in layers[:top_supply + 1] if layer not in covered]
    if missing:
        report.fail("notch obstructions", f"no obstruction on {missing}")
    else:
        report.good("notch obstructions", f"{layers[0]} to {layers[top_supply]}")


def special_box(coordinates, width):
    resolved = []
    for x, y in coordinates:
        x = resolved[-1][0] if x == "*" else int(x)
        y = resolved[-1][1] if y == "*" else int(y)
        resolved.append((x, y))
    (x1, y1), (x2, y2) = resolved[0], resolved[-1]
    half = width // 2
    across_x = half if x1 == x2 else 0
    across_y = half if y1 == y2 else 0
    return (min(x1, x2) - across_x, min(y1, y2) - across_y, max(x1, x2) + across_x + 1, max(y1, y2) + across_y + 1)


def srams_by_height(layout, settings):
    pattern = setting(settings, "sram_pattern")
    srams = [(component["placed"][1], name, component) for name, component in layout["components"].items()
             if fnmatch.fnmatch(component["master"], pattern)]
    if len(srams) != 4:
        raise CheckError(f"{len(srams)} SRAMs of {pattern}, expected 4")
    return [(name, component) for _, name, component in sorted(srams)]


def check_srams(layout, settings, macros, report):
    dbu = layout["dbu"]
    srams = srams_by_height(layout, settings)
    lower = DEF_ORIENT[setting(settings, "lower_orient")]
    upper = DEF_ORIENT[setting(settings, "upper_orient")]
    channel = setting(settings, "sram_channel", float)
    faults = []
    for index, (name, component) in enumerate(srams):
        x, y, orient = component["placed"]
        wanted = lower if index % 2 == 0 else upper
        if orient != wanted:
            faults.append(f"{name} is {orient}, planned {wanted}")
        if x % 5 or y % 5:
            faults.append(f"{name} is off the manufacturing grid")
        box = component_box(component, macros, dbu)
        die = layout["die"]
        if box[0] < die[0] or box[1] < die[1] or box[2] > die[2] or box[3] > die[3]:
            faults.append(f"{name} leaves the die")
    for pair in (0, 2):
        bottom = component_box(srams[pair][1], macros, dbu)[3]
        top = srams[pair + 1][1]["placed"][1]
        if abs((top - bottom) / dbu - channel) > 1.0:
            faults.append(f"channel of pair {pair // 2} is {(top - bottom) / dbu:.2f} um")
    if faults:
        report.fail("SRAM orientation", "; ".join(faults))
    else:
        report.good("SRAM orientation", f"pairs {lower} below {upper}, channels of {channel} um")


def check_halos(layout, settings, macros, site_height, report):
    dbu = layout["dbu"]
    halo = round(setting(settings, "sram_halo", float) * dbu)
    keepouts = []
    for name, component in srams_by_height(layout, settings):
        x1, y1, x2, y2 = component_box(component, macros, dbu)
        keepouts.append((name, (x1 - halo, y1 - halo, x2 + halo, y2 + halo)))
    intruders = []
    for name, component in layout["components"].items():
        if component["placed"] is None or fnmatch.fnmatch(component["master"], setting(settings, "sram_pattern")):
            continue
        box = component_box(component, macros, dbu)
        for sram, keepout in keepouts:
            if overlaps(box, keepout):
                intruders.append(f"{name} by {sram}")
    for row in layout["rows"]:
        for sram, keepout in keepouts:
            if overlaps(row_box(row, site_height, dbu), keepout):
                intruders.append(f"row at y {row[1] / dbu} by {sram}")
    if intruders:
        report.fail("halos", f"{len(intruders)} intrusions, first {intruders[:3]}")
    else:
        report.good("halos", f"{halo / dbu} um round every SRAM clear")


def netlist_area(path, settings, macros):
    if not os.path.exists(path):
        raise CheckError(f"netlist {path} not found")
    twins = setting(settings, "scan_twins", list)
    twins = dict(zip(twins[0::2], twins[1::2]))
    pattern = setting(settings, "sram_pattern")
    area = 0.0
    for master in re.findall(r"^\s*(\w+)\s+(?:\\\S+|\w+)\s*\(", open(path).read(), re.M):
        if master not in macros or fnmatch.fnmatch(master, pattern):
            continue
        width, height = macros[twins.get(master, master)]["size"]
        area += width * height
    if area == 0.0:
        raise CheckError(f"no kit cell in {path}")
    return area


def check_utilization(layout, settings, macros, site_height, netlist, report, later_netlist=None):
    dbu = layout["dbu"]
    rows_area = sum(length / dbu * site_height * count for _, _, length, count in layout["rows"])
    placed_area = 0.0
    unplaced = []
    for name, component in layout["components"].items():
        if fnmatch.fnmatch(component["master"], setting(settings, "sram_pattern")):
            continue
        if component["placed"] is None:
            unplaced.append(name)
        if fnmatch.fnmatch(component["master"], "sg13g2_fill_*") or fnmatch.fnmatch(component["master"], "sg13g2_decap_*"):
            continue
        width, height = macros[component["master"]]["size"]
        placed_area += width * height
    if unplaced:
        report.fail("placed", f"{len(unplaced)} cells unplaced, first {unplaced[:3]}")
    target = setting(settings, "utilization", float)
    tolerance = setting(settings, "utilization_tol", float)
    utilization = netlist_area(netlist, settings, macros) / rows_area
    detail = (f"{utilization:.4f} of {rows_area:.0f} um2 of rows for the netlist with scan flops "
              f"(target {target} +/- {tolerance}), {placed_area / rows_area:.4f} as placed without fill or decaps")
    if abs(utilization - target) > tolerance:
        report.fail("utilization", detail)
    else:
        report.good("utilization", detail)
    if later_netlist:
        later = netlist_area(later_netlist, settings, macros) / rows_area
        report.note("utilization", f"{later:.4f} of the rows for {later_netlist}, on the outline "
                                   f"sized for the netlist above")


def pin_side(shape, layout, notch):
    _, x1, y1, x2, y2 = shape
    _, _, width, height = layout["die"]
    if x1 <= 0:
        return "west"
    if y1 <= 0:
        return "south"
    if x2 >= width:
        return "east"
    if y2 >= height:
        return "north"
    if x2 == notch[0] and notch[1] <= y1 and y2 <= notch[3]:
        return "notch"
    return "inside"


def check_pins(layout, settings, macros, report):
    dbu = layout["dbu"]
    notch = find_notch(layout)
    rules = setting(settings, "pin_sides", list)
    rules = sorted(zip(rules[0::2], rules[1::2]), key=lambda rule: -len(rule[0]))
    layers = {"west": setting(settings, "edge_pin_layer"), "notch": setting(settings, "edge_pin_layer"),
              "south": setting(settings, "south_pin_layer")}
    srams = srams_by_height(layout, settings)
    channels = {
        "br_main_": (component_box(srams[0][1], macros, dbu)[3], srams[1][1]["placed"][1]),
        "br_div_": (component_box(srams[2][1], macros, dbu)[3], srams[3][1]["placed"][1]),
        "br_valid": (component_box(srams[1][1], macros, dbu)[3], srams[2][1]["placed"][1]),
    }
    faults = []
    counted = 0
    for name, pin in layout["pins"].items():
        if pin["special"]:
            continue
        if len(pin["shapes"]) != 1:
            faults.append(f"{name} has {len(pin['shapes'])} shapes")
            continue
        shape = pin["shapes"][0]
        wanted = next((side for prefix, side in rules if name.startswith(prefix)), None)
        side = pin_side(shape, layout, notch)
        counted += 1
        if wanted is None:
            faults.append(f"{name} has no side rule")
        elif side != wanted:
            faults.append(f"{name} on {side}, wanted {wanted}")
        elif shape[0] != layers[side]:
            faults.append(f"{name} on {shape[0]}, wanted {layers[side]}")
        for prefix, (low, high) in channels.items():
            if name.startswith(prefix) and not (low <= shape[2] and shape[4] <= high):
                faults.append(f"{name} outside its channel mouth")
        if side == "notch" and shape[4] > (notch[1] + notch[3]) / 2:
            faults.append(f"{name} in the upper half of the notch edge")
    if faults:
        report.fail("pin sides", f"{len(faults)} faults, first {faults[:3]}")
    else:
        report.good("pin sides", f"{counted} signal pins on their sides and layers")


def check_chains(layout, settings, macros, report):
    scan_masters = setting(settings, "scan_twins", list)[1::2]
    tie_pattern = setting(settings, "tie_pattern")
    components = layout["components"]
    nets = layout["nets"]
    pin_net = {}
    for net, members in nets.items():
        for inst, pin in members:
            pin_net[(inst, pin)] = net

    def driver(net):
        for inst, pin in nets.get(net, []):
            if inst == "PIN":
                if layout["pins"][pin]["direction"] == "INPUT":
                    return ("PIN", pin)
                continue
            if macros[components[inst]["master"]]["pins"].get(pin) == "OUTPUT":
                return (inst, pin)
        return None

    def single_input(inst):
        inputs = [name for name, direction in macros[components[inst]["master"]]["pins"].items()
                  if direction == "INPUT" and (inst, name) in pin_net]
        return inputs[0] if len(inputs) == 1 else None

    async_inputs = setting(settings, "async_inputs", list)

    def first_stage(net):
        for _ in range(len(components)):
            source = driver(net) if net else None
            if source is None:
                return True
            inst, pin = source
            if inst == "PIN":
                return pin in async_inputs
            if fnmatch.fnmatch(components[inst]["master"], tie_pattern):
                return True
            if single_input(inst) is None:
                return False
            net = pin_net[(inst, single_input(inst))]
        return True

    chains = int(setting(settings, "scan_chains"))
    lengths = []
    faults = []
    members = set()
    for chain in range(chains):
        net = pin_net.get(("PIN", f"scan_out[{chain}]"))
        flops = []
        while net is not None and len(flops) <= len(components):
            source = driver(net)
            if source is None:
                faults.append(f"chain {chain} has no driver on net {net}")
                break
            inst, pin = source
            if inst == "PIN":
                if pin != f"scan_in[{chain}]":
                    faults.append(f"chain {chain} starts at {pin}")
                break
            master = components[inst]["master"]
            if master in scan_masters:
                flops.append(inst)
                net = pin_net.get((inst, "SCD"))
            elif single_input(inst):
                net = pin_net[(inst, single_input(inst))]
            else:
                faults.append(f"chain {chain} passes through {inst} ({master})")
                break
        if not flops:
            faults.append(f"chain {chain} holds no flop")
            lengths.append(0)
            continue
        if first_stage(pin_net.get((flops[0], "D"))):
            faults.append(f"chain {chain} ends on the first stage {flops[0]}")
        members.update(flops)
        lengths.append(len(flops))
    all_flops = [name for name, component in components.items() if component["master"] in scan_masters]
    if len(members) != len(all_flops):
        faults.append(f"{len(all_flops) - len(members)} scan flops in no chain")
    spread = (max(lengths) - min(lengths)) / max(max(lengths), 1)
    if spread > setting(settings, "chain_balance", float):
        faults.append(f"lengths {min(lengths)} to {max(lengths)} differ by {spread:.1%}")
    if faults:
        report.fail("scan chains", "; ".join(faults[:4]))
    else:
        report.good("scan chains", f"{chains} chains of {min(lengths)} to {max(lengths)} flops, {spread:.1%} apart")


def check_layers(layout, settings, layers, report):
    signal = setting(settings, "signal_layers")
    bottom, top = signal.split("-")
    if top != "Metal5":
        report.fail("routing layers", f"signal layers {signal} end above Metal5")
        return
    allowed = layers[layers.index(bottom):layers.index(top) + 1]
    faults = []
    for name, pin in layout["pins"].items():
        for shape in pin["shapes"]:
            if not pin["special"] and shape[0] not in allowed:
                faults.append(f"pin {name} on {shape[0]}")
    for net, layer in layout["wires"]:
        if layer not in allowed:
            faults.append(f"net {net} on {layer}")
    for layer, _, _ in layout["special"]:
        if layer not in layers[:layers.index("TopMetal1") + 1]:
            faults.append(f"supply on {layer}")
    if faults:
        report.fail("routing layers", f"{len(faults)} faults, first {faults[:3]}")
    else:
        report.good("routing layers", f"signals {signal}, supply up to TopMetal1")


# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.failed = False

    def good(self, name, detail):
        print(f"PASS  {name:20s} {detail}")

    def fail(self, name, detail):
        self.failed = True
        print(f"FAIL  {name:20s} {detail}")

    def note(self, name, detail):
        print(f"NOTE  {name:20s} {detail}")


def main():
    parser = argparse.ArgumentParser(description="Check a placed DEF against the floorplan and scan targets.")
    parser.add_argument("def_file")
    parser.add_argument("--settings", default=os.path.join(os.path.dirname(__file__), "..", "flow", "settings.tcl"))
    parser.add_argument("--netlist", help="synthesized netlist, by default the one that the settings name")
    parser.add_argument("--later-netlist", help="netlist of a later change on the same outline, reported only")
    arguments = parser.parse_args()

    report = Report()
    try:
        settings = read_settings(arguments.settings)
        macros, layers, site_height = read_lef([setting(settings, name) for name in ("tech_lef", "cell_lef", "sram_lef")])
        layout = read_def(arguments.def_file)
        for component in layout["components"].values():
            if component["master"] not in macros:
                raise CheckError(f"master {component['master']} not in the LEF files")
        netlist = arguments.netlist or setting(settings, "netlist")
        check_utilization(layout, settings, macros, site_height, netlist, report, arguments.later_netlist)
        check_notch(layout, settings, macros, layers, site_height, report)
        check_halos(layout, settings, macros, site_height, report)
        check_srams(layout, settings, macros, report)
        check_pins(layout, settings, macros, report)
        check_chains(layout, settings, macros, report)
        check_layers(layout, settings, layers, report)
    except (CheckError, OSError, KeyError, ValueError, IndexError, AttributeError) as error:
        report.fail("check", f"could not run: {error}")
    print("floorplan check:", "FAIL" if report.failed else "PASS")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
