#!/usr/bin/env python3
# ==========================================================================
# register_load_rates.py
# Register groups by load rate on the sign-off workload
# ==========================================================================

import argparse
import collections
import os
import re
import statistics
import sys

from rst_tables import table

CYCLE = "every cycle"
SYMBOL = "once a symbol"
BLOCK = "once a block"
WINDOW = "at window ends"
COMMIT = "AXI access or commit"
NEVER = "never"
CLASSES = [CYCLE, SYMBOL, BLOCK, WINDOW, COMMIT, NEVER]
RARE = {BLOCK, WINDOW, COMMIT, NEVER}

# Class of each register group, read from the 1.1 RTL. The first pattern
# that matches unit.register decides, and a group that none matches stops
# the script.
RULES = [
    (r"spare_flop", NEVER),
    (r"u_(core|axi)_reset\..*", CYCLE),
    (r"u_input\.(valid|step|sample_main|sample_div|toggle_history)", CYCLE),
    (r"u_input\.(pending_settings|pending_reinit|settings|reinit)", COMMIT),
    (r"u_input\.load_committed", NEVER),
    (r"u_(frac|combiner|equalizer)_delay\.g_stages\.stage", COMMIT),
    (r"u_delay_(main|div)\.(previous_delay|select_bypass_\d|hold_\d|hold_out|refill_\d|refill_out)", COMMIT),
    (r"u_delay_(main|div)\..*", CYCLE),
    (r"u_farrow\.frac_\d", COMMIT),
    (r"u_farrow\..*", CYCLE),
    (r"u_combiner\.(steer_en|phase_step|amp_step)_(1|out)", COMMIT),
    (r"u_combiner\.(held_weight_[iq]|integrate|integrate_1|window_last|window_last_1)", WINDOW),
    (r"u_combiner\..*", CYCLE),
    (r"u_detector\.(block_\w+|restart)", BLOCK),
    (r"u_detector\.window_\w+", WINDOW),
    (r"u_detector\..*", CYCLE),
    (r"u_steering\..*", WINDOW),
    (r"u_equalizer\.(symbol_\w+|error_shift|error_adapt|operand_shift|gradient_shift|reinit_pending|drop_count)", COMMIT),
    (r"u_equalizer\.(eq_[iq]|error_[iq]|error_operand_[iq]|\w+_tap_[iq])", SYMBOL),
    (r"u_equalizer\..*", CYCLE),
    (r"u_axi\.(control|committed|commit_toggle|commit_reinit|held_\w+|write_slverr|read_slverr|s_axi_rdata)", COMMIT),
    (r"u_axi\..*", CYCLE),
]

REGISTER = re.compile(r"sg13g2_(s?df|dl[hl])")


class Failure(Exception):
    pass


def read_activity(path):
    if not os.path.isfile(path):
        raise Failure(f"{path}: missing")
    activity = {}
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as stream:
        for line in stream:
            match = pattern.match(line.rstrip())
            if match:
                activity[match.group(1).replace("\\", "")] = float(match.group(2))
    if not activity:
        raise Failure(f"{path}: no activity")
    return activity


def read_registers(path):
    if not os.path.isfile(path):
        raise Failure(f"{path}: missing")
    registers = []
    with open(path) as stream:
        stream.readline()
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                if REGISTER.match(fields[1]):
                    registers.append((fields[0], fields[1], float(fields[2]), float(fields[5])))
            except ValueError:
                raise Failure(f"{path}:{number}: cannot parse {line.rstrip()!r}")
    if not registers:
        raise Failure(f"{path}: no registers")
    return registers


def group_name(instance):
    return re.sub(r"^spare_\d+_", "spare_", re.sub(r"\[\d+\]$", "", instance.split("$")[0]))


def class_of(group):
    for pattern, name in RULES:
        if re.fullmatch(pattern, group):
            return name
    raise Failure(f"{group}: no class")


def pin_rate(activity, instance, pin):
    name = f"{instance}.{pin}"
    if name not in activity:
        raise Failure(f"{name}: no activity")
    return activity[name]


def main():
    parser = argparse.ArgumentParser(description="Register load rates of a sign-off run")
    parser.add_argument("folder", help="sign-off run folder (power and activity inside)")
    arguments = parser.parse_args()
    try:
        activity = read_activity(os.path.join(arguments.folder, "activity", "activity.tcl"))
        registers = read_registers(os.path.join(arguments.folder, "power", "instances.tsv"))

        # Energy a clock edge of each flop cell, from flops whose D and Q stay still
        edges = {}
        for instance, cell, internal, total in registers:
            clock = pin_rate(activity, instance, "CLK") / 2
            if clock > 0 and pin_rate(activity, instance, "D") == 0 and pin_rate(activity, instance, "Q") == 0:
                edges.setdefault(cell, []).append(internal / clock)
        energy = {cell: statistics.median(values) for cell, values in edges.items()}
        if not energy:
            raise Failure("no idle flop to measure the clock pin on")
        cycles = max(pin_rate(activity, instance, "CLK") for instance, *rest in registers) / 2

        groups = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
        for instance, cell, internal, total in registers:
            if cell not in energy:
                raise Failure(f"{cell}: no idle flop of this cell")
            clock = pin_rate(activity, instance, "CLK")
            values = groups[group_name(instance)]
            values[0] += 1
            values[1] += clock
            values[2] += pin_rate(activity, instance, "Q")
            values[3] += energy[cell] * clock / 2
            values[4] += total
        names = {group: class_of(group) for group in groups}
    except Failure as failure:
        print(f"register_load_rates: {failure}", file=sys.stderr)
        return 1

    # groups
    rows = []
    classes = collections.defaultdict(lambda: [0, 0, 0.0, 0.0])
    units = collections.defaultdict(lambda: [0, 0.0, 0.0])
    targets = collections.defaultdict(list)
    fastest_in = collections.Counter()
    for group, values in groups.items():
        unit = group.split(".")[0]
        fastest_in[unit] = max(fastest_in[unit], values[1] / values[0])
    for group in sorted(groups):
        count, clock, toggles, pin, total = groups[group]
        name = names[group]
        unit = group.split(".")[0] if group.startswith("u_") else "spare cells"
        every_cycle = clock / count > 0.9 * fastest_in[group.split(".")[0]]
        rows.append([unit, group.partition(".")[2] or group, str(count), f"{clock / count / 2e6:.1f}",
                     f"{1e3 * toggles / count / cycles:.2f}", name, f"{pin * 1e3:.3f}", f"{total * 1e3:.3f}"])
        for key in (name, "Total"):
            classes[key][0] += count
            classes[key][1] += count if every_cycle else 0
            classes[key][2] += pin
            classes[key][3] += total
        units[(unit, name)][0] += count
        units[(unit, name)][1] += pin
        units[(unit, name)][2] += total
        if name in RARE and every_cycle:
            targets[unit].append([group.partition(".")[2] or group, count, pin])
    print("\n".join(table(["Unit", "Register", "Bits", "Clock MHz", "Q toggles a kcycle", "Class",
                            "Clock pin mW", "Total mW"], rows)))
    print()

    rows = [[name, str(classes[name][0]), str(classes[name][1]), f"{classes[name][2] * 1e3:.2f}",
             f"{classes[name][3] * 1e3:.2f}"] for name in CLASSES + ["Total"]]
    print("\n".join(table(["Class", "Registers", "Clocked freely", "Clock pin mW", "Total mW"], rows)))
    print()

    rows = [[unit, name, str(values[0]), f"{values[1] * 1e3:.3f}", f"{values[2] * 1e3:.3f}"]
            for (unit, name), values in sorted(units.items(), key=lambda item: (item[0][0], CLASSES.index(item[0][1])))]
    print("\n".join(table(["Unit", "Class", "Registers", "Clock pin mW", "Total mW"], rows)))
    print()

    rows = []
    for unit in sorted(targets):
        for name, count, pin in targets[unit]:
            rows.append([unit, name, str(count), f"{pin * 1e3:.3f}"])
        rows.append([unit, "subtotal", str(sum(value[1] for value in targets[unit])),
                     f"{sum(value[2] for value in targets[unit]) * 1e3:.3f}"])
    everything = [value for values in targets.values() for value in values]
    rows.append(["Total", "", str(sum(value[1] for value in everything)), f"{sum(value[2] for value in everything) * 1e3:.3f}"])
    print("\n".join(table(["Unit", "Loaded rarely, clocked freely", "Bits", "Clock pin mW"], rows)))
    print()
    print("Clock pin energy a rising edge: "
          + ", ".join(f"{cell} {value * 1e15:.1f} fJ ({len(edges[cell])} idle flops)" for cell, value in sorted(energy.items())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
