#!/usr/bin/env python3
# ==========================================================================
# density_table.py
# Density tables from the kit's density deck
# ==========================================================================

import argparse
import glob
import json
import os
import re
import sys
import textwrap
import xml.etree.ElementTree as ElementTree

from rst_tables import sha256, table

BEGIN_MARK = ".. density tables begin"
END_MARK   = ".. density tables end"

# The survey run sets every window minimum to 100%, so that the deck
# reports each window with its density.
SURVEY_KEYS = ("AFil_g2", "MFil_h")

LAYERS = ["Activ", "GatPoly", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2", "LBE"]
WINDOWED = ["Activ", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]

# rule, layer, side, limit key, window key (None for the whole chip)
RULES = [
    ("AFil.g",  "Activ",     "min", "AFil_g",  None),
    ("AFil.g1", "Activ",     "max", "AFil_g1", None),
    ("AFil.g2", "Activ",     "min", "AFil_g2", "AFil_g_w"),
    ("AFil.g3", "Activ",     "max", "AFil_g3", "AFil_g_w"),
    ("GFil.g",  "GatPoly",   "min", "GFil_g",  None),
    ("M1.j",    "Metal1",    "min", "M1_j",    None),
    ("M1.k",    "Metal1",    "max", "M1_k",    None),
    ("M1Fil.h", "Metal1",    "min", "MFil_h",  "MFil_h_w"),
    ("M1Fil.k", "Metal1",    "max", "MFil_k",  "MFil_h_w"),
]
for number in range(2, 6):
    RULES += [
        (f"M{number}.j",    f"Metal{number}", "min", "Mn_j",   None),
        (f"M{number}.k",    f"Metal{number}", "max", "Mn_k",   None),
        (f"M{number}Fil.h", f"Metal{number}", "min", "MFil_h", "MFil_h_w"),
        (f"M{number}Fil.k", f"Metal{number}", "max", "MFil_k", "MFil_h_w"),
    ]
RULES += [
    ("TM1.c", "TopMetal1", "min", "TM1_c", None),
    ("TM1.d", "TopMetal1", "max", "TM1_d", None),
    ("TM2.c", "TopMetal2", "min", "TM2_c", None),
    ("TM2.d", "TopMetal2", "max", "TM2_d", None),
    ("LBE.i", "LBE",       "max", "LBE_i", None),
]
SLIT_RULES = [f"Slt.i_{name}" for name in ("M1", "M2", "M3", "M4", "M5", "TM1", "TM2")]

# Ratios in the reports carry three decimals of a percent.
RATIO_TOLERANCE = 0.0015


class DensityError(Exception):
    pass


# --------------------------------------------------------------------------
# Kit run
# --------------------------------------------------------------------------

def one_file(folder, pattern):
    found = glob.glob(os.path.join(folder, pattern))
    if len(found) != 1:
        raise DensityError(f"{folder}: {len(found)} files match {pattern}, not one")
    return found[0]


def search(pattern, text, path):
    match = re.search(pattern, text, re.M)
    if not match:
        raise DensityError(f"{path}: no line matches '{pattern}'")
    return match


# Limits, chip area, global figures, fill shapes and times of one run
def read_run(folder):
    runner_log = one_file(folder, "drc_run_*.log")
    deck_log = one_file(folder, "*_density.log")
    report = one_file(folder, "*_density.lyrdb")
    runner = open(runner_log, encoding="utf-8").read()
    deck = open(deck_log, encoding="utf-8").read()

    run = {
        "folder":  folder,
        "rules":   search(r"Using DRC JSON file: (\S+)$", runner, runner_log).group(1),
        "layout":  search(r"checks on design (\S+), topcell: (\S+)$", runner, runner_log).groups(),
        "seconds": float(search(r"Total DRC Run time: ([\d.]+) seconds", runner, runner_log).group(1)),
        "threads": int(search(r"Configured KLayout worker thread\(s\): (\d+)\.", deck, deck_log).group(1)),
        "total":   float(search(r"Total Area\s+= ([\d.]+) um\^2", deck, deck_log).group(1)),
        "chip":    search(r"(No prBoundary found\. Using layout extent|Using prBoundary|Using EdgeSeal)", deck, deck_log).group(1),
    }
    search(r"KLayout DRC run for density table completed in", deck, deck_log)

    run["area"] = {}
    for layer in LAYERS:
        area = search(rf"{layer}\s+Area\s+=\s+([\d.]+) ", deck, deck_log).group(1)
        density = search(rf"{layer}\s+Density % =\s+([\d.]+)%", deck, deck_log).group(1)
        run["area"][layer] = float(area)
        if abs(100 * float(area) / run["total"] - float(density)) > 0.006:
            raise DensityError(f"{deck_log}: {layer} area {area} does not give {density}%")

    run["fill"] = {name: int(count) for name, count in re.findall(r"(\w+)_filler has (\d+) polygons", deck)}
    if len(run["fill"]) < 9:
        raise DensityError(f"{deck_log}: {len(run['fill'])} fill layers counted, not 9")

    run["markers"] = read_markers(report)
    return run


def marker_values(item, report):
    values = {}
    texts = [value.text or "" for value in item.iter("value")]
    for text in texts[1:]:
        match = re.fullmatch(r"text: '([^:']+?)\s*: (.*)'", text)
        if match:
            values[match.group(1)] = match.group(2)
        elif text not in ("text: 'Local Density Window Violation'", "text: 'Global Density Violation'"):
            raise DensityError(f"{report}: unread marker value {text}")
    return values


def corners(text):
    numbers = re.fullmatch(r"\(([-\d.]+),([-\d.]+)\) - \(([-\d.]+),([-\d.]+)\)", text)
    if not numbers:
        raise DensityError(f"unread window '{text}'")
    return tuple(round(float(value), 3) for value in numbers.groups())


# {rule: [(window or None, ratio)]}, and the slit markers by rule
def read_markers(report):
    try:
        root = ElementTree.parse(report).getroot()
    except (ElementTree.ParseError, OSError) as error:
        raise DensityError(f"{report}: {error}")
    known = {rule for rule, *_ in RULES} | set(SLIT_RULES)
    markers = {}
    for item in root.find("items"):
        rule = item.findtext("category").strip("'")
        if rule not in known:
            raise DensityError(f"{report}: marker of unknown rule {rule}")
        if rule in SLIT_RULES:
            markers.setdefault(rule, []).append((None, None))
            continue
        values = marker_values(item, report)
        if "window_bbox_um" in values:
            window = corners(values["window_bbox_um"])
        elif "chip_bbox_um" in values:
            window = None
        else:
            raise DensityError(f"{report}: {rule} marker without a box")
        ratio = re.fullmatch(r"([\d.]+)", values.get("ratio_percent", ""))
        if not ratio:
            raise DensityError(f"{report}: {rule} marker without a ratio")
        markers.setdefault(rule, []).append((window, float(ratio.group(1))))
    return markers


def read_limits(path):
    try:
        rules = json.load(open(path))["drc_rules"]
    except (OSError, KeyError, ValueError) as error:
        raise DensityError(f"{path}: {error}")
    limits = {}
    for rule, layer, side, key, window in RULES:
        if key not in rules or (window and window not in rules):
            raise DensityError(f"{path}: no value for {rule}")
        limits[rule] = (100 * float(rules[key]), float(rules[window]) if window else None)
    return limits


# --------------------------------------------------------------------------
# Reading
# --------------------------------------------------------------------------

def breaks(side, ratio, limit):
    return ratio < limit if side == "min" else ratio > limit


# The rules run gives the verdicts, and the survey the density of every
# window. Each marker of the rules run must follow from the survey.
def combine(rules_run, survey_run, gds):
    for run in (rules_run, survey_run):
        if os.path.realpath(run["layout"][0]) != os.path.realpath(gds):
            raise DensityError(f"{run['folder']} ran on {run['layout'][0]}, not {gds}")
    if survey_run["area"] != rules_run["area"] or survey_run["total"] != rules_run["total"]:
        raise DensityError("the survey and the rules run measured different areas")

    limits = read_limits(rules_run["rules"])
    survey_limits = read_limits(survey_run["rules"])
    for rule, layer, side, key, window in RULES:
        expected = 100.0 if key in SURVEY_KEYS else limits[rule][0]
        if survey_limits[rule] != (expected, limits[rule][1]):
            raise DensityError(f"the survey's limit of {rule} is {survey_limits[rule]}, not {expected}")

    windows = {}
    for layer in WINDOWED:
        rule = next(rule for rule, name, side, key, window in RULES if name == layer and key in SURVEY_KEYS)
        found = survey_run["markers"].get(rule, [])
        windows[layer] = {window: ratio for window, ratio in found}
        if len(windows[layer]) != len(found) or not found:
            raise DensityError(f"the survey gives {len(found)} windows for {layer}, some twice or none")
    grid = sorted(windows[WINDOWED[0]], key=lambda box: (box[1], box[0]))
    for layer in WINDOWED:
        if sorted(windows[layer], key=lambda box: (box[1], box[0])) != grid:
            raise DensityError(f"the survey's windows for {layer} differ from those for {WINDOWED[0]}")

    faults = []
    figures = {layer: 100 * area / rules_run["total"] for layer, area in rules_run["area"].items()}
    for rule, layer, side, key, window in RULES:
        limit = limits[rule][0]
        marked = rules_run["markers"].get(rule, [])
        if window is None:
            expected = [None] if breaks(side, figures[layer], limit) else []
            got = [box for box, ratio in marked]
            for box, ratio in marked:
                if abs(ratio - figures[layer]) > 0.01:
                    faults.append(f"{rule}: marker at {ratio}% against {figures[layer]:.3f}% in the log")
        else:
            expected = sorted(box for box, ratio in windows[layer].items() if breaks(side, ratio, limit))
            got = sorted(box for box, ratio in marked)
            for box, ratio in marked:
                if box in windows[layer] and abs(ratio - windows[layer][box]) > RATIO_TOLERANCE:
                    faults.append(f"{rule}: window {box} at {ratio}% against {windows[layer][box]}% in the survey")
        if got != expected:
            faults.append(f"{rule}: the rules run marks {len(got)} places, the figures give {len(expected)}")
    if faults:
        raise DensityError("; ".join(faults))

    slits = {rule: len(rules_run["markers"].get(rule, [])) for rule in SLIT_RULES}
    return {"limits": limits, "figures": figures, "windows": windows, "grid": grid, "slits": slits}


# --------------------------------------------------------------------------
# Tables
# --------------------------------------------------------------------------

def percent(value):
    return f"{value:.2f}"


def limit_text(low, high):
    if low is not None and high is not None:
        return f"{low:g} to {high:g}"
    return f"min {low:g}" if low is not None else f"max {high:g}"


def layer_rules(layer, windowed):
    found = {"min": (None, None), "max": (None, None)}
    for rule, name, side, key, window in RULES:
        if name == layer and (window is not None) == windowed:
            found[side] = (rule, key)
    return found


def window_name(box):
    return f"({box[0]:g}, {box[1]:g}) to ({box[2]:g}, {box[3]:g})"


def paragraph(text):
    return textwrap.wrap(text, 76) + [""]


def render(reading, rules_run, survey_run, gds):
    limits, figures, windows, grid = reading["limits"], reading["figures"], reading["windows"], reading["grid"]
    out = [BEGIN_MARK,
           ".. Generated by scripts/density_table.py from the kit's density deck",
           f".. on {gds} (sha256 {sha256(gds)[:16]}). Do not edit by hand.",
           ""]

    if rules_run["chip"].startswith("No prBoundary"):
        chip = ("The GDS has no prBoundary shape, so the deck takes the block's bounding box as the "
                f"chip area ({rules_run['total']:,.0f} um2), the notch included.")
    else:
        chip = f"The deck takes the chip area ({rules_run['total']:,.0f} um2) from the layout's boundary shape."
    filled = sum(rules_run["fill"].values())
    fill = ("The GDS holds no fill shape (datatype 22) on any layer."
            if filled == 0 else f"The GDS holds {filled} fill shapes (datatype 22).")
    out += paragraph(f"{chip} {fill} The global figures of each layer are listed below against the "
                     "deck's limits, in percent of the chip area.")

    rows = []
    for layer in LAYERS:
        low_rule, high_rule = layer_rules(layer, False)["min"][0], layer_rules(layer, False)["max"][0]
        low = limits[low_rule][0] if low_rule else None
        high = limits[high_rule][0] if high_rule else None
        result = "within"
        if low is not None and figures[layer] < low:
            result = "below minimum"
        if high is not None and figures[layer] > high:
            result = "above maximum"
        rules = ", ".join(rule for rule in (low_rule, high_rule) if rule)
        rows.append([layer, rules, limit_text(low, high), percent(figures[layer]), result])
    out += table(["Layer", "Rules", "Limits (%)", "Block (%)", "Result"], rows)
    out.append("")

    size = {limits[rule][1] for rule, layer, side, key, window in RULES if window}
    if len(size) != 1:
        raise DensityError(f"windows of several sizes: {sorted(size)}")
    size = size.pop()
    label = {box: str(number) for number, box in enumerate(grid, 1)}
    out += paragraph(f"The windows are {size:g} by {size:g} um, stepped by half their size and placed by "
                     f"the deck to cover the chip area, {len(grid)} in all. The lowest and highest "
                     "window of each layer are listed below, by their numbers in the next table, with "
                     "the count of windows beyond each limit.")
    rows = []
    for layer in WINDOWED:
        found = layer_rules(layer, True)
        low, high = limits[found["min"][0]][0], limits[found["max"][0]][0]
        ranked = sorted(windows[layer].items(), key=lambda entry: (entry[1], label[entry[0]]))
        below = sum(ratio < low for ratio in windows[layer].values())
        above = sum(ratio > high for ratio in windows[layer].values())
        rows.append([layer, f"{found['min'][0]}, {found['max'][0]}", limit_text(low, high),
                     f"{ranked[0][1]:.2f} in {label[ranked[0][0]]}", f"{ranked[-1][1]:.2f} in {label[ranked[-1][0]]}",
                     str(below), str(above)])
    out += table(["Layer", "Rules", "Limits (%)", "Lowest (%)", "Highest (%)", "Below", "Above"], rows)
    out.append("")

    out += paragraph("The density of each window is listed below, in percent. A value below the "
                     "window minimum is marked with an asterisk.")
    rows = []
    for box in grid:
        row = [label[box], window_name(box)]
        for layer in WINDOWED:
            low = limits[layer_rules(layer, True)["min"][0]][0]
            row.append(f"{windows[layer][box]:.2f}" + ("*" if windows[layer][box] < low else ""))
        rows.append(row)
    out += table(["Window", "Corners (um)"] + WINDOWED, rows)
    out.append("")

    short = [box for box in grid
             if any(windows[layer][box] < limits[layer_rules(layer, True)["min"][0]][0] for layer in WINDOWED)]
    over = [f"{layer} in {window_name(box)}" for layer in WINDOWED for box in grid
            if windows[layer][box] > limits[layer_rules(layer, True)["max"][0]][0]]
    over += [layer for layer in LAYERS if layer_rules(layer, False)["max"][0]
             and figures[layer] > limits[layer_rules(layer, False)["max"][0]][0]]
    slits = sum(reading["slits"].values())
    if over:
        verdict = (f"The block exceeds a maximum on {'; '.join(over)}. Fill can only add, so the top "
                   "cannot repair it.")
    else:
        verdict = ("No window and no global figure exceeds a maximum, so nothing is left that fill "
                   "cannot repair.")
    if len(short) == len(grid):
        shortfall = f"All {len(grid)} windows lie below a minimum on at least one layer"
    else:
        shortfall = (f"Windows {', '.join(label[box] for box in short) or 'none'} lie below a minimum on "
                     "at least one layer")
    out += paragraph(f"{shortfall}, and the top's fill must bring them up. {verdict} "
                     + ("The slit rule (Slt.i) marks no metal plate."
                        if slits == 0 else f"The slit rule (Slt.i) marks {slits} metal plates."))
    out += paragraph(f"The rules run took {rules_run['seconds']:.0f} s and the survey "
                     f"{survey_run['seconds']:.0f} s, each on {rules_run['threads']} threads, as the kit's "
                     "runner timed them.")
    out.append(END_MARK)
    return "\n".join(out) + "\n"


def update(path, block):
    text = open(path).read()
    start = text.find(BEGIN_MARK)
    end = text.find(END_MARK)
    if start < 0 or end < start:
        raise DensityError(f"{path} has no block between '{BEGIN_MARK}' and '{END_MARK}'")
    end += len(END_MARK) + 1
    open(path, "w").write(text[:start] + block + text[end:])


# --------------------------------------------------------------------------
# Survey limits
# --------------------------------------------------------------------------

def write_survey_rules(source, output):
    try:
        data = json.load(open(source))
    except (OSError, ValueError) as error:
        raise DensityError(f"{source}: {error}")
    rules = data.get("drc_rules", {})
    for key in SURVEY_KEYS:
        if key not in rules:
            raise DensityError(f"{source}: no value for {key}")
        rules[key] = 1.0
    with open(output, "w") as stream:
        json.dump(data, stream, indent=4)


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Density tables from the kit's density deck")
    commands = parser.add_subparsers(dest="command", required=True)
    survey = commands.add_parser("survey-rules", help="write the survey's rule values")
    survey.add_argument("source")
    survey.add_argument("output")
    tables = commands.add_parser("tables", help="write the density tables")
    tables.add_argument("rules_run")
    tables.add_argument("survey_run")
    tables.add_argument("--gds", required=True)
    tables.add_argument("--update", metavar="RST", help="replace the density block of this file")
    arguments = parser.parse_args()

    try:
        if arguments.command == "survey-rules":
            write_survey_rules(arguments.source, arguments.output)
            return 0
        rules_run = read_run(arguments.rules_run)
        survey_run = read_run(arguments.survey_run)
        block = render(combine(rules_run, survey_run, arguments.gds), rules_run, survey_run, arguments.gds)
        if arguments.update:
            update(arguments.update, block)
        else:
            sys.stdout.write(block)
    except DensityError as error:
        print(f"density_table: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
