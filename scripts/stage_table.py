#!/usr/bin/env python3
# ==========================================================================
# stage_table.py
# Violation counts by stage, mode and corner as reStructuredText
# ==========================================================================

import argparse
import json
import os
import re
import subprocess
import sys
import textwrap

from rst_tables import sha256, table

STAGES  = ["placed", "clock_tree", "global_route", "routed", "eco", "final"]
MODES   = ["func", "shift"]
CORNERS = ["slow", "fast"]

COUNT_KEYS = [
    "stage", "mode", "corner", "database", "sdc", "clocks", "parasitics", "near_margin", "slew_share",
    "setup_wns", "setup_tns", "setup_violators", "setup_near",
    "hold_wns", "hold_tns", "hold_violators", "hold_near",
    "slew_violators", "slew_near_nets", "slew_limit_min", "slew_limit_max",
    "capacitance_violators", "fanout_violators", "gating", "antennas", "drc_markers", "drc_report",
    "overflow", "overflow_source",
]

# column heading, counts key, sign-off source
COLUMNS = [
    ("Setup WNS",  "setup_wns",             "slack"),
    ("Setup TNS",  "setup_tns",             None),
    ("Setup ends", "setup_violators",       None),
    ("Setup near", "setup_near",            None),
    ("Hold WNS",   "hold_wns",              "slack"),
    ("Hold TNS",   "hold_tns",              None),
    ("Hold ends",  "hold_violators",        None),
    ("Hold near",  "hold_near",             None),
    ("Slew",       "slew_violators",        "electrical"),
    ("Slew near",  "slew_near_nets",        None),
    ("Slew limit", "slew_limit",            None),
    ("Cap",        "capacitance_violators", "electrical"),
    ("Fanout",     "fanout_violators",      "electrical"),
    ("Gating",     "gating",                None),
    ("Antennas",   "antennas",              "antenna"),
    ("Overflow",   "overflow",              None),
    ("DRC",        "drc_markers",           "drc"),
]

# sign-off slack items whose least slack is the setup or hold WNS
LATE_KINDS  = ["setup", "output_setup", "recovery"]
EARLY_KINDS = ["hold", "output_hold", "removal"]

# stages at which each physical class is counted
ANTENNA_STAGES = ["global_route", "routed", "eco", "final"]
DRC_STAGES     = ["routed", "eco", "final"]

NOT_REPORTED = "n/r"


class TableError(Exception):
    pass




def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise TableError(f"{where}: '{text}' is no number")


def count(text, where, allowed=()):
    if text in allowed:
        return text
    if not re.fullmatch(r"\d+", text):
        raise TableError(f"{where}: '{text}' is no count")
    return text


# --------------------------------------------------------------------------
# Count sessions
# --------------------------------------------------------------------------

def read_counts(path):
    values = {}
    for line_number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        key, equals, value = line.partition("=")
        if not equals or key not in COUNT_KEYS:
            raise TableError(f"{path}:{line_number}: unparsed line: {line}")
        if key in values:
            raise TableError(f"{path}:{line_number}: {key} given twice")
        values[key] = value
    missing = [key for key in COUNT_KEYS if key not in values]
    if missing:
        raise TableError(f"{path}: no {', '.join(missing)}")
    return values


def session_row(values, path, flow_dir):
    where = path
    if values["database"] != os.path.join(flow_dir, values["stage"] + ".odb"):
        raise TableError(f"{where}: database {values['database']} is not of {flow_dir}")
    row = {
        "setup_wns": f"{number(values['setup_wns'], where):+.3f}",
        "setup_tns": f"{number(values['setup_tns'], where):.3f}",
        "hold_wns":  f"{number(values['hold_wns'], where):+.3f}",
        "hold_tns":  f"{number(values['hold_tns'], where):.3f}",
    }
    for key in ["setup_violators", "setup_near", "hold_violators", "hold_near", "slew_violators",
                "slew_near_nets", "capacitance_violators", "fanout_violators"]:
        row[key] = count(values[key], where)
    low  = number(values["slew_limit_min"], where)
    high = number(values["slew_limit_max"], where)
    row["slew_limit"] = f"{low:.2f}" if low == high else f"{low:.2f}-{high:.2f}"
    if values["gating"] != "none":
        raise TableError(f"{where}: gating is '{values['gating']}'")
    row["gating"] = "none"
    for key, stages in (("antennas", ANTENNA_STAGES), ("drc_markers", DRC_STAGES)):
        if values["stage"] in stages:
            row[key] = count(values[key], where)
        elif values[key] != "n/a":
            raise TableError(f"{where}: {key} is '{values[key]}' at stage {values['stage']}")
        else:
            row[key] = "n/a"
    row["overflow"] = count(values["overflow"], where, ("no log",))
    return row


# --------------------------------------------------------------------------
# Sign-off report
# --------------------------------------------------------------------------

def item_value(text, pattern, where):
    match = re.match(pattern, text)
    if not match:
        raise TableError(f"{where}: unparsed text: {text}")
    return match.group(1)


def signoff_rows(path, flow_dir):
    with open(path) as stream:
        report = json.load(stream)

    final_def = os.path.join(flow_dir, "final.def")
    inputs = {name: digest for name, digest in report.get("inputs", {}).items() if name.endswith("/final.def")}
    if len(inputs) != 1:
        raise TableError(f"{path}: {len(inputs)} final.def inputs, expected one")
    if list(inputs.values())[0] != sha256(final_def):
        raise TableError(f"{path}: the sign-off read another final.def than {final_def}")

    checks = report.get("checks", {})
    for name in ("slack", "electrical", "antenna", "drc"):
        status = checks.get(name, {}).get("status")
        if status not in ("pass", "fail"):
            raise TableError(f"{path}: sign-off check {name} is '{status}', not pass or fail")

    # sign-off corner of each counted corner, by name prefix
    items = {item["name"]: item["text"] for name in ("slack", "electrical") for item in checks[name]["items"]}
    rows = {}
    for mode in MODES:
        names = {name.split("/")[2] for name in items if name.count("/") == 2 and name.split("/")[1] == mode}
        for corner in CORNERS:
            matches = sorted(name for name in names if name.startswith(corner + "_"))
            if len(matches) != 1:
                raise TableError(f"{path}: {mode} has corners {sorted(names)}, not one {corner}_ corner")
            signoff_corner = matches[0]

            row = {key: NOT_REPORTED for _, key, _ in COLUMNS}
            for key, kinds in (("setup_wns", LATE_KINDS), ("hold_wns", EARLY_KINDS)):
                slacks = [float(item_value(items[f"{kind}/{mode}/{signoff_corner}"],
                                           r"(-?[\d.]+(?:e-?\d+)?) ns\b", f"{path}: {kind}/{mode}/{signoff_corner}"))
                          for kind in kinds if f"{kind}/{mode}/{signoff_corner}" in items]
                if not slacks:
                    raise TableError(f"{path}: no {'/'.join(kinds)} slack for {mode} at {signoff_corner}")
                row[key] = f"{min(slacks):+.3f}"
            for key, kind in (("slew_violators", "slew"), ("capacitance_violators", "capacitance"),
                              ("fanout_violators", "fanout")):
                name = f"{kind}/{mode}/{signoff_corner}"
                if name not in items:
                    raise TableError(f"{path}: no item {name}")
                row[key] = item_value(items[name], r"(\d+) pins over\b", f"{path}: {name}")
            antenna = {item["name"]: item["text"] for item in checks["antenna"]["items"]}
            if "nets" not in antenna:
                raise TableError(f"{path}: no antenna item nets")
            row["antennas"] = item_value(antenna["nets"], r"(\d+) nets break an antenna rule$", f"{path}: antenna")
            drc = checks["drc"].get("figures", {}).get("drc_violations", {}).get("value")
            if not isinstance(drc, int):
                raise TableError(f"{path}: drc_violations is '{drc}'")
            row["drc_markers"] = str(drc)
            rows[(mode, corner)] = (row, signoff_corner)
    return report, rows


# --------------------------------------------------------------------------
# Output
# --------------------------------------------------------------------------



def paragraph(text):
    return textwrap.wrap(text, 76, break_on_hyphens=False, break_long_words=False) + [""]


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        raise TableError(f"git {' '.join(arguments)}: {result.stderr.strip()}")
    return result.stdout.rstrip("\n")


def main():
    parser = argparse.ArgumentParser(description="Table of violation counts by stage, mode and corner")
    parser.add_argument("counts", nargs="+", help="counts of the sessions, one file each")
    parser.add_argument("--flow-dir", required=True)
    parser.add_argument("--signoff-report", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    try:
        sessions = {}
        for path in arguments.counts:
            values = read_counts(path)
            key = (values["stage"], values["mode"], values["corner"])
            if key in sessions:
                raise TableError(f"{path}: {' '.join(key)} counted twice")
            sessions[key] = (values, path)
        expected = {(stage, mode, corner) for stage in STAGES for mode in MODES for corner in CORNERS}
        if set(sessions) != expected:
            missing = sorted(expected - set(sessions))
            extra = sorted(set(sessions) - expected)
            raise TableError(f"sessions missing {missing}, unexpected {extra}")

        rows = []
        for stage in STAGES:
            for mode in MODES:
                for corner in CORNERS:
                    values, path = sessions[(stage, mode, corner)]
                    row = session_row(values, path, arguments.flow_dir)
                    rows.append([stage, mode, corner] + [row[key] for _, key, _ in COLUMNS])

        report, signoff = signoff_rows(arguments.signoff_report, arguments.flow_dir)
        for mode in MODES:
            for corner in CORNERS:
                row, _ = signoff[(mode, corner)]
                rows.append(["sign-off", mode, corner] + [row[key] for _, key, _ in COLUMNS])

        sdc_files = {}
        for values, _ in sessions.values():
            sdc_files.setdefault(values["mode"], set()).add(values["sdc"])
        if any(len(files) != 1 for files in sdc_files.values()):
            raise TableError(f"modes read several SDC files: {sdc_files}")
        sdc_files = {mode: files.pop() for mode, files in sdc_files.items()}

        margins = {(values["near_margin"], values["slew_share"]) for values, _ in sessions.values()}
        if len(margins) != 1:
            raise TableError(f"sessions used different margins: {sorted(margins)}")
        near_margin, slew_share = margins.pop()

        # The global_route sessions share one repeated route.
        shared = {(values["overflow"], values["overflow_source"], values["antennas"])
                  for (stage, _, _), (values, _) in sessions.items() if stage == "global_route"}
        if len(shared) != 1:
            raise TableError(f"global_route sessions differ in overflow or antennas: {sorted(shared)}")
        routes_log = shared.pop()[1].rpartition(":")[0]
        routes_spef = sorted({values["parasitics"] for (stage, _, _), (values, _) in sessions.items()
                              if stage == "global_route"})

        overflow_sources = sorted({values["overflow_source"] for values, _ in sessions.values()} - {"none"})
        logs_missing = any(values["overflow"] == "no log" for values, _ in sessions.values())

        head = git("rev-parse", "--short", "HEAD")
        tracked = [sdc_files[mode] for mode in MODES] + ["flow/stage_counts.tcl", "flow/settings.tcl",
                                                         "flow/counts.mk", "scripts/stage_table.py",
                                                         "tools/route_overflow.py"]
        changed = [line[3:] for line in git("status", "--porcelain", "--", *tracked).splitlines()]
        sdc_rows = [[mode, sdc_files[mode], sha256(sdc_files[mode])[:16]] for mode in MODES]
    except (TableError, OSError, KeyError, ValueError) as error:
        print(f"stage table: {error}", file=sys.stderr)
        return 1

    run = arguments.run
    signoff_corners = " and ".join(sorted({signoff[(mode, corner)][1] for mode in MODES for corner in CORNERS},
                                          key=lambda name: CORNERS.index(name.split("_")[0])))
    title = f"Violation counts of {run}"

    changed_text = (", with uncommitted changes in " + ", ".join(f"``{name}``" for name in changed)
                    if changed else ", with no uncommitted change in the SDC or the scripts")
    lines = [
        ".. " + "=" * 74,
        ".. stage_counts.rst",
        ".. Violation counts by layout stage, mode and corner",
        ".. " + "=" * 74,
        "",
        ".. Generated by scripts/stage_table.py from the sessions of",
        ".. flow/stage_counts.tcl (make stage-counts). Do not edit.",
        "",
        "=" * len(title),
        title,
        "=" * len(title),
        "",
        "1 Run",
        "=====",
        "",
    ]
    lines += paragraph(
        f"The layout of run {run} (commit ``{arguments.commit}``) was read from ``{arguments.flow_dir}``."
        " Each stage database was timed in a session of its own for every mode and corner, with a"
        " single corner loaded. Before the clock tree the clocks are ideal and the parasitics are"
        " estimated from the placement. From the clock tree on the clocks are propagated, and after"
        " routing the extracted SPEF of the stage is read (``eco.spef`` for the final database,"
        " which the finishing stage does not change).")
    lines += paragraph(
        "The global_route database is saved before detailed routing and does not hold the global"
        " routes. They were routed again once on that database, with the layer adjustments of the"
        " route stage and with both corners and the layout's SDC loaded, as in the route stage,"
        " because the router weighs nets by their slack. All four global_route sessions read the"
        " parasitics estimated from these routes (" + ", ".join(f"``{name}``" for name in routes_spef)
        + f"), and take the antennas and the overflow of this route from ``{routes_log}``. The"
        " route stage's own routes come from an incremental route after repair, so its wires can"
        " differ from these.")
    lines += paragraph(f"The counts were taken at commit ``{head}``{changed_text}. The SDC files read"
                       " are listed below.")
    lines += table(["Mode", "SDC", "SHA-256"], sdc_rows)
    lines += [""]
    lines += paragraph(
        f"The sign-off rows come from ``{arguments.signoff_report}`` (verdict"
        f" {report.get('verdict', 'none')}), which read this layout's ``final.def``. Its corners"
        f" {signoff_corners} stand for slow and fast.")
    lines += [
        "2 Counts",
        "========",
        "",
    ]
    lines += paragraph("The counts of every stage, mode and corner are given below. Slacks are in ns,"
                       " and n/a marks a class that does not apply at the stage. Antennas are counted"
                       " from the global route on, DRC markers from the detailed route on.")
    header = ["Stage", "Mode", "Corner"] + [heading for heading, _, _ in COLUMNS]
    lines += table(header, rows)
    lines += [
        "",
        "3 Columns",
        "=========",
        "",
        "The columns are described below. A sign-off row gives n/r where the",
        "sign-off report holds no such figure.",
        "",
    ]
    legend = [
        ["Setup WNS", "worst late slack, recovery and output delays included"],
        ["Setup TNS", "sum of the negative late slacks, one per endpoint"],
        ["Setup ends", "endpoints with negative late slack"],
        ["Setup near", f"endpoints with late slack from 0 up to {near_margin} ns"],
        ["Hold WNS", "worst early slack, removal and output delays included"],
        ["Hold TNS", "sum of the negative early slacks, one per endpoint"],
        ["Hold ends", "endpoints with negative early slack"],
        ["Hold near", f"endpoints with early slack from 0 up to {near_margin} ns"],
        ["Slew", "pins over their transition limit"],
        ["Slew near", f"nets with a pin at {slew_share} of its transition limit or over"],
        ["Slew limit", "transition limits in force, from the SDC or the Liberty (ns)"],
        ["Cap", "pins over their capacitance limit"],
        ["Fanout", "pins over their fanout limit"],
        ["Gating", "clock gating checks of the timer"],
        ["Antennas", "nets that break an antenna rule"],
        ["Overflow", "tracks over the derated capacity at the end of the last global route"],
        ["DRC", "markers of the detailed route"],
    ]
    lines += table(["Column", "Content"], legend)
    lines += [
        "",
        "At sign-off the WNS is the least of the setup, output setup and recovery",
        "slacks, or of the hold, output hold and removal slacks, and DRC counts the",
        "violations of the sign-off's DRC deck. The clock gates are integrated",
        "cells, whose enables are timed as setup and hold, so the timer makes no",
        "gating check. Before routing the overflow comes from a trial global route",
        "in the session, as the placement stage runs one. At the global_route stage",
        "it comes from the repeated global route, and the route stage's own figure",
        "is in its log.",
        "",
    ]
    if logs_missing:
        lines += [
            "The overflow after routing reads ``no log`` because the stage logs of this",
            "run were not given.",
            "",
        ]
    lines += ["The overflow figures were read from the log lines below.", "", "::", ""]
    lines += ["   " + source for source in overflow_sources]
    lines += [""]

    with open(arguments.output, "w") as stream:
        stream.write("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
