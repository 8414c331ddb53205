#!/usr/bin/env python3
# ==========================================================================
# format_broadcast_table.py
# Broadcast reports of both corners as reStructuredText
# ==========================================================================

import argparse
import os
import sys

from rst_tables import sha256, table

CORNERS = ["slow", "fast"]
# report name: label, source registers, endpoints
BROADCASTS = {
    "step": ("valid", "``u_input.step``, copies of the sample step",
             "clock-gate enables, SRAM pins and registers"),
    "error": ("error", "``u_equalizer.error_i``, ``error_q``",
              "their copies for the multipliers"),
    "error_copies": ("error copies", "``u_equalizer.error_operand_i``, ``error_operand_q``",
                     "gradient registers, through the multipliers"),
}
FIELDS = ["sources", "endpoints", "gates", "srams", "registers", "ports", "largest", "setup", "hold"]

# The valid's clock gates and direct endpoints are listed one by one.
DETAIL = "step"
GATE_FIELDS = ["registers", "srams", "gates", "setup", "hold", "check_setup", "check_hold"]
DIRECT_FIELDS = ["kind", "setup", "hold"]
ENABLED_FIELDS = ["gated", "direct", "overlap", "registers", "srams"]
COUNTS = {"registers", "srams", "gates", "gated", "direct", "overlap"}
SLACKS = {"setup", "hold", "check_setup", "check_hold"}


class FormatError(Exception):
    pass


# name-value pairs after the first words of a line, counts and slacks checked
def pairs(words, names, where):
    values = dict(zip(words[::2], words[1::2]))
    if len(words) != 2 * len(names) or list(values) != names:
        raise FormatError(f"{where}: fields {words[::2]}, expected {names}")
    for name, value in values.items():
        try:
            if name in COUNTS and int(value) < 0:
                raise ValueError
            if name in SLACKS:
                float(value)
        except ValueError:
            raise FormatError(f"{where}: {name} is '{value}'") from None
    return values


def read_report(path):
    report = {"broadcasts": {}, "gates": {}, "direct": {}}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        where = f"{path}:{number}"
        if len(words) == 2 and words[0] in ("corner", "database", "parasitics"):
            report[words[0]] = words[1]
        elif len(words) == 2 + 2 * len(FIELDS) and words[0] == "broadcast" and words[1] in BROADCASTS:
            values = dict(zip(words[2::2], words[3::2]))
            if list(values) != FIELDS:
                raise FormatError(f"{where}: fields {list(values)}")
            report["broadcasts"][words[1]] = values
        elif len(words) >= 3 and words[0] in ("gate", "direct") and words[1] == DETAIL:
            table = report["gates" if words[0] == "gate" else "direct"]
            if words[2] in table:
                raise FormatError(f"{where}: {words[2]} listed twice")
            table[words[2]] = pairs(words[3:], GATE_FIELDS if words[0] == "gate" else DIRECT_FIELDS, where)
        elif len(words) >= 2 and words[0] == "enabled" and words[1] == DETAIL:
            report["enabled"] = pairs(words[2:], ENABLED_FIELDS, where)
        else:
            raise FormatError(f"{where}: unparsed line: {line.rstrip()}")
    for key in ("corner", "database", "parasitics", "enabled"):
        if key not in report:
            raise FormatError(f"{path}: no {key} line")
    missing = set(BROADCASTS) - set(report["broadcasts"])
    if missing:
        raise FormatError(f"{path}: no line for {', '.join(sorted(missing))}")
    check_detail(path, report)
    return report


# The gate and direct lines must add up to the valid's own line.
def check_detail(path, report):
    summary = report["broadcasts"][DETAIL]
    gates, direct, enabled = report["gates"], report["direct"], report["enabled"]
    if len(gates) != int(summary["gates"]):
        raise FormatError(f"{path}: {len(gates)} gate lines for {summary['gates']} gate endpoints")
    if len(direct) != int(summary["registers"]) + int(summary["srams"]):
        raise FormatError(f"{path}: {len(direct)} direct lines for {summary['registers']} register"
                          f" and {summary['srams']} SRAM endpoints")

    for name, values in gates.items():
        if int(values["registers"]) + int(values["srams"]) == 0:
            raise FormatError(f"{path}: clock gate {name} has no register or SRAM behind it")
        for delay in ("setup", "hold"):
            if float(values["check_" + delay]) > float(values[delay]):
                raise FormatError(f"{path}: clock gate {name} has a check {delay} slack above the valid's")
    for pin, values in direct.items():
        if values["kind"] not in ("register", "sram"):
            raise FormatError(f"{path}: direct endpoint {pin} is of kind '{values['kind']}'")

    for delay in ("setup", "hold"):
        worst = min(float(values[delay]) for values in list(gates.values()) + list(direct.values()))
        if worst != float(summary[delay]):
            raise FormatError(f"{path}: worst {delay} slack of the gates and direct endpoints is"
                              f" {worst:.3f}, the valid's is {summary[delay]}")

    gated = sum(int(values["registers"]) for values in gates.values())
    behind = sum(int(values["srams"]) for values in gates.values())
    cells = {kind: {pin.rsplit("/", 1)[0] for pin, values in direct.items() if values["kind"] == kind}
             for kind in ("register", "sram")}
    expected = {
        "gated": gated,
        "direct": len(cells["register"]),
        "registers": int(enabled["gated"]) + int(enabled["direct"]) - int(enabled["overlap"]),
    }
    for name, value in expected.items():
        if int(enabled[name]) != value:
            raise FormatError(f"{path}: enabled {name} is {enabled[name]}, the lines give {value}")
    if not behind <= int(enabled["srams"]) <= behind + len(cells["sram"]):
        raise FormatError(f"{path}: enabled srams is {enabled['srams']}, the lines give {behind}"
                          f" behind gates and {len(cells['sram'])} direct")


# Fan-out does not depend on the corner, so both reports must list the same.
def check_corners(reports):
    slow, fast = (reports[corner] for corner in CORNERS)
    counts = ["registers", "srams", "gates"]
    for name in sorted(set(slow["gates"]) | set(fast["gates"])):
        if name not in slow["gates"] or name not in fast["gates"]:
            raise FormatError(f"clock gate {name} is listed at one corner only")
        if [slow["gates"][name][key] for key in counts] != [fast["gates"][name][key] for key in counts]:
            raise FormatError(f"clock gate {name} has another fan-out at each corner")
    if list(slow["direct"]) != list(fast["direct"]):
        raise FormatError("the corners list different direct endpoints")
    if slow["enabled"] != fast["enabled"]:
        raise FormatError("the corners give different register totals")






def literal(name):
    return "``" + name + "``"


def gate_sections(reports):
    slow, fast = (reports[corner] for corner in CORNERS)
    enabled = slow["enabled"]
    lines = [
        "",
        "3 Clock gates of the valid",
        "==========================",
        "",
        "The valid enables most of the datapath through the clock gates of the",
        "units (sg13g2_slgcp_1 in the ``clock_gate`` wrapper), whose GATE pin is",
        f"the enable. It reaches the enables of {len(slow['gates'])} gates. The figures of",
        "sections 3 to 5 come from the sessions of section 2.",
        "",
        "The registers and SRAMs behind a gate are the sequential cells whose",
        "clock pin lies in the fan-out of the gate's output, traced through the",
        "clock tree buffers and inverters. A trace stops at another clock gate,",
        "which is counted in the last column. The fan-out of each gate is listed",
        "below.",
        "",
    ]
    lines += table(["Clock gate", "Registers", "SRAMs", "Gates"],
                   [[literal(name), values["registers"], values["srams"], values["gates"]]
                    for name, values in slow["gates"].items()])
    lines += [
        "",
        "4 Gating checks",
        "===============",
        "",
        "The timing engine of the router has no clock-gating check group. It times",
        "the enable of an integrated clock gate as an ordinary setup and hold",
        "endpoint in the path group of the gate's clock, against the setup and",
        "hold times of the cell, and the slack of this endpoint is the slack of",
        "the gating check. The check columns give the worst slack of all paths to",
        "the enable, and the valid columns that of the paths from the valid's",
        "source registers. Some enables also take other signals, so the check",
        "slack can be lower than the valid's.",
    ]
    for corner in CORNERS:
        gates = reports[corner]["gates"]
        lines += ["", f"The slacks at the {corner} corner are given below.", ""]
        lines += table(["Clock gate", "Check setup (ns)", "Check hold (ns)", "Valid setup (ns)", "Valid hold (ns)"],
                       [[literal(name), values["check_setup"], values["check_hold"], values["setup"], values["hold"]]
                        for name, values in gates.items()])
    lines += [
        "",
        "5 Registers enabled by the valid",
        "================================",
        "",
        "The valid also reaches a few endpoints directly, at a data or enable pin",
        "of a register or at an SRAM pin. These endpoints and the slack of the",
        "paths from the valid's source registers to them are listed below.",
        "",
    ]
    lines += table(["Endpoint", "Kind", "Slow setup (ns)", "Slow hold (ns)", "Fast setup (ns)", "Fast hold (ns)"],
                   [[literal(pin), "SRAM" if values["kind"] == "sram" else "register",
                     values["setup"], values["hold"], fast["direct"][pin]["setup"], fast["direct"][pin]["hold"]]
                    for pin, values in slow["direct"].items()])
    lines += [
        "",
        "The registers that the valid enables are summed below. A register that",
        "lies behind a gate and is also enabled directly is counted once in the",
        "total.",
        "",
    ]
    lines += table(["Enabled by the valid", "Count"], [
        ["registers behind the clock gates", enabled["gated"]],
        ["registers enabled directly", enabled["direct"]],
        ["registers counted in both", enabled["overlap"]],
        ["registers in total", enabled["registers"]],
        ["SRAMs behind a gate or enabled directly", enabled["srams"]],
    ])
    return lines


def main():
    parser = argparse.ArgumentParser(description="Format the broadcast table")
    parser.add_argument("reports", nargs=2, help="reports of the slow and fast corners")
    parser.add_argument("--output", required=True)
    parser.add_argument("--release", help="release named in the title, where it is not the first")
    parser.add_argument("--target", default="broadcast-table", help="make target named in the header")
    arguments = parser.parse_args()

    try:
        reports = {}
        for path in arguments.reports:
            report = read_report(path)
            reports[report["corner"]] = report
        if sorted(reports) != sorted(CORNERS):
            raise FormatError(f"corners {sorted(reports)}, expected {CORNERS}")
        sources = {(report["database"], report["parasitics"]) for report in reports.values()}
        if len(sources) != 1:
            raise FormatError(f"the corners read different layouts: {sorted(sources)}")
        check_corners(reports)
    except (FormatError, OSError) as error:
        print(f"broadcast table: {error}", file=sys.stderr)
        return 1

    database, parasitics = sources.pop()
    checksum = sha256(database)

    rows = []
    for corner in CORNERS:
        for name, (label, _, _) in BROADCASTS.items():
            values = reports[corner]["broadcasts"][name]
            rows.append([corner, label] + [values[field] for field in FIELDS])
    header = ["Corner", "Broadcast", "Sources", "Endpoints", "Gates", "SRAMs", "Registers",
              "Ports", "Largest", "Setup (ns)", "Hold (ns)"]

    title = "Broadcast slack and fanout" + (f" of release {arguments.release}" if arguments.release else "")
    lines = [
        ".. " + "=" * 74,
        ".. " + os.path.basename(arguments.output),
        ".. Slack and fanout of the valid and error broadcasts",
        ".. " + "=" * 74,
        "",
        ".. Generated by scripts/format_broadcast_table.py from the reports of",
        f".. scripts/broadcast_table.tcl (make {arguments.target}). Do not edit.",
        "",
        "=" * len(title),
        title,
        "=" * len(title),
        "",
        "1 Broadcasts",
        "============",
        "",
        "The input valid enables the datapath of every unit within one cycle, and",
        "the sliced error reaches the update of every tap. The source registers of",
        "each broadcast and the endpoints that it drives are listed below.",
        "",
    ]
    lines += table(["Broadcast", "Source registers", "Endpoints"],
                   [list(entry) for entry in BROADCASTS.values()])
    lines += [
        "",
        "An endpoint is a pin at which a timing path from a source register ends.",
        "Scan data inputs and scan outputs are not counted, because they take a",
        "broadcast only in shift. Largest is the highest endpoint count of one",
        "source register.",
        "",
        "2 Results",
        "=========",
        "",
        "The endpoint counts and the worst setup and hold slack of the paths from",
        "the source registers to their endpoints are given below. Each corner was",
        "timed in a session of its own, in the functional mode, with the parasitics",
        "extracted from the final layout. The extraction rules hold one model, so",
        "both corners read the same parasitics.",
        "",
    ]
    lines += table(header, rows)
    lines += [
        "",
        "The layout is ``" + database + "``, with SHA-256",
        "``" + checksum + "``,",
        "and its parasitics are ``" + parasitics + "``.",
    ]
    lines += gate_sections(reports)

    with open(arguments.output, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
