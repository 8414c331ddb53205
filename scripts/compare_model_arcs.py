#!/usr/bin/env python3
# ==========================================================================
# compare_model_arcs.py
# Timing arcs of two releases' block models
# ==========================================================================

import argparse
import itertools
import os
import re
import sys

from compare_handoff_timing import TOLERANCE
from rst_tables import table

# model: file suffix
MODELS = {
    "functional, slow": "_slow.lib",
    "functional, fast": "_fast.lib",
    "shift, slow": "_shift_slow.lib",
    "shift, fast": "_shift_fast.lib",
}
# Index points are printed in this order of their variables.
VARIABLES = ["related_pin_transition", "input_net_transition", "constrained_pin_transition",
             "total_output_net_capacitance"]
TABLES = ["cell_rise", "cell_fall", "rise_constraint", "fall_constraint", "rise_transition", "fall_transition"]


class ModelError(Exception):
    pass


# --------------------------------------------------------------------------
# Liberty reader
# --------------------------------------------------------------------------

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\r?\n", " ", text)
    for match in TOKEN.finditer(text):
        word = match.group(0)
        yield word[1:-1] if word.startswith('"') else word


def read_liberty(path):
    stream = list(tokens(path))
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(stream):
            raise ModelError(f"{path}: ends inside a group")
        word = stream[position]
        if expected is not None and word != expected:
            raise ModelError(f"{path}: '{expected}' expected, '{word}' found at token {position}")
        position += 1
        return word

    def body(group):
        while stream[position] != "}":
            name = take()
            if stream[position] == ":":
                take(":")
                value = []
                while stream[position] != ";":
                    value.append(take())
                take(";")
                group.attributes[name] = " ".join(value)
                continue
            take("(")
            arguments = []
            while stream[position] != ")":
                word = take()
                if word != ",":
                    arguments.append(word)
            take(")")
            if stream[position] == "{":
                take("{")
                child = Group(name, arguments)
                body(child)
                take("}")
                group.groups.append(child)
            else:
                if stream[position] == ";":
                    take(";")
                group.attributes.setdefault(name, arguments)

    library = Group("library", [])
    try:
        take("library")
        take("(")
        library.arguments = [take()]
        take(")")
        take("{")
        body(library)
        take("}")
    except IndexError:
        raise ModelError(f"{path}: ends inside a group") from None
    if position != len(stream):
        raise ModelError(f"{path}: text after the library group")
    return library


# --------------------------------------------------------------------------
# Tables
# --------------------------------------------------------------------------

def numbers(arguments):
    return [float(value) for value in ",".join(arguments).split(",") if value.strip()]


# {variable: index values}, values as rows of index_1
def read_table(group, templates, where):
    name = group.arguments[0] if group.arguments else "scalar"
    variables, indices = [], []
    if name != "scalar":
        if name not in templates:
            raise ModelError(f"{where}: no template {name}")
        variables, indices = templates[name]
        indices = list(indices)
    for number in (1, 2):
        if f"index_{number}" in group.attributes:
            indices[number - 1] = numbers(group.attributes[f"index_{number}"])
    if "values" not in group.attributes:
        raise ModelError(f"{where}: {group.kind} has no values")
    values = numbers(group.attributes["values"])
    expected = 1
    for index in indices:
        expected *= len(index)
    if len(values) != expected:
        raise ModelError(f"{where}: {group.kind} has {len(values)} values for {expected} index points")
    return dict(zip(variables, indices)), values


def read_templates(library):
    templates = {}
    for group in library.children("lu_table_template"):
        variables = [group.attributes[f"variable_{number}"] for number in (1, 2) if f"variable_{number}" in group.attributes]
        indices = [numbers(group.attributes[f"index_{number}"]) for number in range(1, len(variables) + 1)]
        templates[group.arguments[0]] = (variables, indices)
    return templates


# linear between the two nearest points and beyond the ends, as the timing
# engine looks up a table
def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    upper = next((number for number in range(1, len(axis) - 1) if point < axis[number]), len(axis) - 1)
    x0, x1 = axis[upper - 1], axis[upper]
    return values[upper - 1] + (values[upper] - values[upper - 1]) * (point - x0) / (x1 - x0)


def look_up(lookup, point):
    indices, values = lookup
    variables = list(indices)
    if not variables:
        return values[0]
    if len(variables) == 1:
        return interpolate(indices[variables[0]], values, point[variables[0]])
    first, second = (indices[variable] for variable in variables)
    rows = [values[number * len(second):(number + 1) * len(second)] for number in range(len(first))]
    column = [interpolate(second, row, point[variables[1]]) for row in rows]
    return interpolate(first, column, point[variables[0]])


# largest difference over the index points of both tables, with its point
def compare_tables(reference, candidate):
    axes = {}
    for indices, _ in (reference, candidate):
        for variable, index in indices.items():
            axes.setdefault(variable, set()).update(index)
    variables = sorted(axes, key=lambda variable: (VARIABLES.index(variable) if variable in VARIABLES else len(VARIABLES), variable))
    worst = None
    for values in itertools.product(*(sorted(axes[variable]) for variable in variables)):
        point = dict(zip(variables, values))
        before, after = look_up(reference, point), look_up(candidate, point)
        if worst is None or abs(after - before) > abs(worst[2] - worst[1]):
            worst = (point, before, after)
    return worst


# --------------------------------------------------------------------------
# Arcs
# --------------------------------------------------------------------------

# {(pin, related pin, type, sense, early or late, occurrence): {table: lookup}}
def read_arcs(path):
    library = read_liberty(path)
    templates = read_templates(library)
    cells = library.children("cell")
    if len(cells) != 1:
        raise ModelError(f"{path}: {len(cells)} cells, one expected")
    pins = cells[0].children("pin") + [pin for bus in cells[0].children("bus") for pin in bus.children("pin")]
    arcs = {}
    for pin in pins:
        for timing in pin.children("timing"):
            attributes = timing.attributes
            # The early figures stand in the groups with an sdf_cond.
            key = (pin.arguments[0], attributes.get("related_pin", "-"), attributes.get("timing_type", "combinational"),
                   attributes.get("timing_sense", "-"), "early" if "sdf_cond" in attributes else "late")
            occurrence = sum(1 for known in arcs if known[:5] == key)
            where = f"{path}: {pin.arguments[0]} from {key[1]} ({key[2]})"
            tables = {group.kind: read_table(group, templates, where) for group in timing.groups if group.kind in TABLES}
            if not tables:
                raise ModelError(f"{where}: arc without a delay, constraint or transition table")
            arcs[key + (occurrence,)] = tables
    if not arcs:
        raise ModelError(f"{path}: no timing arc")
    return arcs


# one row for each arc, at the table and point of its largest difference
def compare_models(reference, candidate, labels=("1.1", "1.2")):
    rows = []
    for key in sorted(set(reference) | set(candidate), key=pin_order(reference, candidate)):
        if key not in reference or key not in candidate:
            rows.append((key, "only in " + (labels[0] if key in reference else labels[1]), None, None, None))
            continue
        worst = None
        for name in TABLES:
            if (name in reference[key]) != (name in candidate[key]):
                worst = (name, None, None, None)
                break
            if name not in reference[key]:
                continue
            point, before, after = compare_tables(reference[key][name], candidate[key][name])
            if worst is None or abs(after - before) > abs(worst[3] - worst[2]):
                worst = (name, point, before, after)
        if worst[1] is None:
            rows.append((key, f"{worst[0]} in one release only", None, None, None))
        else:
            rows.append((key,) + worst)
    return rows


def pin_order(reference, candidate):
    order = {}
    for key in list(reference) + list(candidate):
        order.setdefault(key, len(order))
    return lambda key: order[key]


# --------------------------------------------------------------------------
# Document
# --------------------------------------------------------------------------

def arc_text(key):
    pin, related, kind, sense, side, occurrence = key
    text = kind.replace("_", " ")
    if side == "early":
        text += ", early"
    if occurrence:
        text += f", group {occurrence + 1}"
    return pin, related, text


def document(output, labels, results, target):
    old, new = labels
    title = f"Timing arcs of release {new} against {old}"
    name = os.path.basename(output)
    lines = [
        ".. " + "=" * 74,
        f".. {name}",
        f".. {title}",
        ".. " + "=" * 74,
        "",
        ".. Generated by scripts/compare_model_arcs.py from the timing models of",
        f".. releases {old} and {new} (make {target}). Do not edit.",
        "",
        "=" * len(title),
        title,
        "=" * len(title),
        "",
        "1 Models",
        "========",
        "",
        f"Release {new} replaces release {old} in the top, which was timed with the",
        f"{old} models. Each arc of the {new} models is compared with the same arc of",
        f"the {old} models. Both tables of an arc are looked up at the index points of",
        "either release, by linear interpolation as the timing engine looks them",
        "up, and the arc's difference is the largest over its delay, constraint",
        f"and transition tables. An arc is listed in section 2 when the difference",
        f"exceeds {1000 * TOLERANCE:.0f} ps, or when one release has no such arc or table.",
        "",
        "The models compared and the largest difference of each are given below.",
        "",
    ]
    summary = []
    listed = []
    for model, (paths, rows) in results.items():
        compared = [row for row in rows if row[2] is not None]
        beyond = [row for row in rows if row[2] is None or abs(row[4] - row[3]) > TOLERANCE]
        listed += [(model, row) for row in beyond]
        largest = max(compared, key=lambda row: abs(row[4] - row[3]), default=None)
        if largest is None or largest[4] == largest[3]:
            largest_text, arc = "0.0", "-"
        else:
            largest_text = f"{1000 * (largest[4] - largest[3]):+.1f}"
            pin, related, kind = arc_text(largest[0])
            arc = f"``{pin}`` from ``{related}``, {kind}, {largest[1].replace('_', ' ')}"
        summary.append([model, f"``{paths[0]}``", f"``{paths[1]}``", str(len(compared)), str(len(beyond)),
                        largest_text, arc])
    lines += table(["Model", f"{old}", f"{new}", "Compared", "Listed", "Largest (ps)", "At the arc"], summary)
    lines += [
        "",
        f"2 Arcs beyond {1000 * TOLERANCE:.0f} ps",
        "=" * len(f"2 Arcs beyond {1000 * TOLERANCE:.0f} ps"),
        "",
    ]
    if not listed:
        lines += [f"No arc of the {new} models differs from the {old} arc by more than {1000 * TOLERANCE:.0f} ps."]
    else:
        lines += [
            f"The arcs below are given with the table and the index point of their",
            f"largest difference. The difference is the {new} figure less the {old}",
            "figure. The point gives the transition (ns) of the related or input pin",
            "and then the constrained pin's transition or the output load (pF).",
            "",
        ]
        rows = []
        for model, (key, name, point, before, after) in listed:
            pin, related, kind = arc_text(key)
            if point is None:
                rows.append([model, f"``{pin}``", f"``{related}``", kind, name, "-", "-", "-", "-"])
                continue
            rows.append([model, f"``{pin}``", f"``{related}``", kind, name.replace("_", " "),
                         ", ".join(f"{value:g}" for value in point.values()) or "-",
                         f"{before:.4f}", f"{after:.4f}", f"{1000 * (after - before):+.1f}"])
        lines += table(["Model", "Pin", "Related pin", "Arc", "Table", "Point", f"{old} (ns)", f"{new} (ns)",
                        "Difference (ps)"], rows)
    with open(output, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    return len(listed)


def main():
    parser = argparse.ArgumentParser(description="Compare the timing arcs of two releases' block models")
    parser.add_argument("reference_dir", help="models of the release in use")
    parser.add_argument("candidate_dir", help="models of the new release")
    parser.add_argument("--top", required=True)
    parser.add_argument("--labels", default="1.1,1.2")
    parser.add_argument("--target", default="arcs-1.2", help="make target named in the document")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    labels = arguments.labels.split(",")
    results = {}
    try:
        for model, suffix in MODELS.items():
            paths = [os.path.join(folder, arguments.top + suffix) for folder in (arguments.reference_dir, arguments.candidate_dir)]
            rows = compare_models(read_arcs(paths[0]), read_arcs(paths[1]), labels)
            results[model] = (paths, rows)
            compared = [row for row in rows if row[2] is not None]
            worst = max((abs(row[4] - row[3]) for row in compared), default=0.0)
            print(f"model arcs: {model}: {len(compared)} arcs compared, largest difference {1000 * worst:.1f} ps")
        listed = document(arguments.output, labels, results, arguments.target)
    except (ModelError, OSError, ValueError) as error:
        print(f"model arcs: {error}", file=sys.stderr)
        return 1
    print(f"model arcs: {listed} arcs beyond {1000 * TOLERANCE:.0f} ps or unmatched, written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
