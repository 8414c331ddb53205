#!/usr/bin/env python3
# ==========================================================================
# compare_handoff_timing.py
# Block models and top SDC against flat timing
# ==========================================================================

import argparse
import os
import sys

# The model and the flat block are timed from the same netlist, parasitics
# and SDC, so only table lookup and the pin capacitance that stands for an
# input net set them apart. 20 ps is a tenth of the setup uncertainty, and
# 2% of a figure keeps the bound in step with the longer clock-to-output
# paths.
TOLERANCE = 0.020
SHARE = 0.02

# Rounding of the resolved numbers to 0.1 ps leaves this much.
SDC_TOLERANCE = 0.001

FIGURES = {
    "setup": ("setup time", max),
    "hold": ("hold time", max),
    "late": ("clock to output, late", max),
    "early": ("clock to output, early", min),
}


class CompareError(Exception):
    pass


# {(group, port, kind): figure or None}
def read_arcs(path):
    arcs = {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if len(words) != 4 or words[2] not in FIGURES:
            raise CompareError(f"{path}:{number}: unread line '{line.rstrip()}'")
        arcs[tuple(words[:3])] = None if words[3] == "-" else float(words[3])
    if not arcs:
        raise CompareError(f"{path} is empty")
    return arcs


# {port: (setup slack, hold slack)} and {clock: spread}
def read_slacks(path):
    slacks, spreads = {}, {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if words[:2] == ["#", "spread"] and len(words) == 4:
            spreads[words[2]] = float(words[3])
        elif len(words) == 3:
            slacks[words[0]] = tuple(None if value == "INF" else float(value) for value in words[1:])
        else:
            raise CompareError(f"{path}:{number}: unread line '{line.rstrip()}'")
    if not slacks:
        raise CompareError(f"{path} is empty")
    return slacks, spreads


def compare_arcs(corner, flat, model):
    if set(flat) != set(model):
        odd = sorted(set(flat) ^ set(model))
        raise CompareError(f"{corner}: flat and model list different ports, such as {odd[0]}")
    faults = []
    rows = []
    groups = sorted({(group, kind) for group, _, kind in flat}, key=lambda key: (key[0], list(FIGURES).index(key[1])))
    for group, kind in groups:
        keys = [key for key in flat if key[0] == group and key[2] == kind]
        timed = [key for key in keys if flat[key] is not None or model[key] is not None]
        worst_difference, worst_key, limit_at_worst = 0.0, None, TOLERANCE
        for key in timed:
            if flat[key] is None or model[key] is None:
                faults.append(f"{corner} {key[1]} {kind}: timed in one view only "
                              f"(flat {flat[key]}, model {model[key]})")
                continue
            difference = model[key] - flat[key]
            limit = max(TOLERANCE, SHARE * abs(flat[key]))
            if abs(difference) > limit:
                faults.append(f"{corner} {key[1]} {kind}: model {model[key]:.4f} ns, flat {flat[key]:.4f} ns, "
                              f"{1000 * difference:+.1f} ps beyond {1000 * limit:.0f} ps")
            if worst_key is None or abs(difference) > abs(worst_difference):
                worst_difference, worst_key, limit_at_worst = difference, key, limit
        if not timed:
            faults.append(f"{corner} {group} {kind}: no port is timed")
            continue
        pick = FIGURES[kind][1]
        flat_values = [flat[key] for key in timed if flat[key] is not None]
        model_values = [model[key] for key in timed if model[key] is not None]
        rows.append((group, FIGURES[kind][0], len(timed), len(keys),
                     pick(flat_values) if flat_values else None, pick(model_values) if model_values else None,
                     worst_difference, limit_at_worst))
    return rows, faults


def compare_sdc(corner, committed, spreads, resolved, input_ports):
    if set(committed) != set(resolved):
        odd = sorted(set(committed) ^ set(resolved))
        raise CompareError(f"{corner}: the SDC records list different ports, such as {odd[0]}")
    if not spreads:
        raise CompareError(f"{corner}: the committed SDC's record gives no clock spread")
    bound = max(spreads.values()) + SDC_TOLERANCE
    faults = []
    gain = loss = 0.0
    for port in sorted(committed):
        for side, before, after in zip(("setup", "hold"), committed[port], resolved[port]):
            if before is None or after is None:
                if before != after:
                    faults.append(f"{corner} {port} {side}: timed under one SDC only")
                continue
            difference = after - before
            gain, loss = max(gain, difference), min(loss, difference)
            exact = port in input_ports
            if difference > SDC_TOLERANCE or difference < -(SDC_TOLERANCE if exact else bound):
                faults.append(f"{corner} {port} {side}: slack {after:.4f} ns under the top SDC, "
                              f"{before:.4f} ns under the committed one")
    return (gain, loss, bound), faults


def print_arcs(corner, rows):
    print(f"Port arcs at the {corner} corner, flat block against its model (ns)")
    print(f"  {'group':18} {'figure':23} {'ports':>7} {'flat':>8} {'model':>8} {'diff ps':>8} {'limit ps':>8}")
    for group, figure, timed, total, flat, model, difference, limit in rows:
        flat_text = f"{flat:8.4f}" if flat is not None else f"{'-':>8}"
        model_text = f"{model:8.4f}" if model is not None else f"{'-':>8}"
        print(f"  {group:18} {figure:23} {timed:>3}/{total:<3} {flat_text} {model_text} "
              f"{1000 * difference:+8.1f} {1000 * limit:8.0f}")
    print()


def main():
    parser = argparse.ArgumentParser(description="Compare the block's models and top SDC with flat timing")
    parser.add_argument("check_dir")
    parser.add_argument("views_dir")
    parser.add_argument("--corners", default="slow,fast")
    arguments = parser.parse_args()

    faults = []
    try:
        for corner in arguments.corners.split(","):
            flat = read_arcs(os.path.join(arguments.check_dir, f"arcs_flat_{corner}.txt"))
            model = read_arcs(os.path.join(arguments.check_dir, f"arcs_model_{corner}.txt"))
            rows, arc_faults = compare_arcs(corner, flat, model)
            print_arcs(corner, rows)
            faults += arc_faults

            committed, spreads = read_slacks(os.path.join(arguments.views_dir, f"port_slack_{corner}.txt"))
            resolved, _ = read_slacks(os.path.join(arguments.check_dir, f"port_slack_{corner}.txt"))
            inputs = {port for group, port, kind in flat if kind in ("setup", "hold")}
            (gain, loss, bound), sdc_faults = compare_sdc(corner, committed, spreads, resolved, inputs)
            print(f"Top SDC against the committed SDC at the {corner} corner: port slacks change by "
                  f"{1000 * loss:+.1f} to {1000 * gain:+.1f} ps (inputs exact, outputs down to "
                  f"{-1000 * bound:.1f} ps allowed)")
            print()
            faults += sdc_faults
    except (CompareError, OSError, ValueError) as error:
        print(f"handoff timing: {error}", file=sys.stderr)
        return 1

    if faults:
        print(f"handoff timing: {len(faults)} faults", file=sys.stderr)
        for fault in faults[:20]:
            print(f"  {fault}", file=sys.stderr)
        return 1
    print(f"handoff timing: every arc within {1000 * TOLERANCE:.0f} ps or {100 * SHARE:.0f}% of flat timing, "
          f"and the top SDC times every port as the committed one")
    return 0


if __name__ == "__main__":
    sys.exit(main())
