#!/usr/bin/env python3
# ==========================================================================
# compare_clock_arrival.py
# Mean register clock arrival of two releases
# ==========================================================================

import argparse
import os
import re
import sys

CLOCKS  = ["core_clk", "axi_clk"]
CORNERS = ["slow", "fast"]
HEADER  = ["clock", "sinks", "pins", "min", "mean", "max", "skew"]
ROW     = re.compile(r"^(\S+)\s+(registers|SRAM clock pins)\s+(\d+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)$")


class ReportError(Exception):
    pass


# {clock: mean arrival of its registers in ns} from one clock report
def read_report(path, corner):
    lines = open(path).read().splitlines()
    if not lines or lines[0] != f"Clock arrival at the {corner} corner":
        raise ReportError(f"{path}: first line is not the title of the {corner} corner")
    try:
        start = next(number for number, line in enumerate(lines) if line.split() == HEADER) + 1
    except StopIteration:
        raise ReportError(f"{path}: no table of arrivals") from None

    means = {}
    for number, line in enumerate(lines[start:], start + 1):
        if not line.strip():
            break
        match = ROW.match(line)
        if not match:
            raise ReportError(f"{path}:{number}: unparsed line '{line}'")
        clock, sinks, pins = match.group(1), match.group(2), int(match.group(3))
        if sinks != "registers":
            continue
        if clock in means:
            raise ReportError(f"{path}:{number}: {clock} listed twice")
        try:
            means[clock] = float(match.group(5))
        except ValueError:
            raise ReportError(f"{path}:{number}: mean of {clock} is '{match.group(5)}'") from None
        if pins == 0:
            raise ReportError(f"{path}:{number}: {clock} reaches no register")
    missing = [clock for clock in CLOCKS if clock not in means]
    if missing:
        raise ReportError(f"{path}: no register row for {', '.join(missing)}")
    return means


def main():
    parser = argparse.ArgumentParser(description="Compare the mean clock arrival of two releases")
    parser.add_argument("reference_dir", help="clock reports of the release in use")
    parser.add_argument("candidate_dir", help="clock reports of the new release")
    parser.add_argument("--labels", default="1.1,1.2")
    parser.add_argument("--limit", type=float, default=0.050, help="ns")
    arguments = parser.parse_args()

    old, new = arguments.labels.split(",")
    rows, faults = [], []
    try:
        for corner in CORNERS:
            reference, candidate = (read_report(os.path.join(folder, f"clock_{corner}.txt"), corner)
                                    for folder in (arguments.reference_dir, arguments.candidate_dir))
            for clock in CLOCKS:
                difference = candidate[clock] - reference[clock]
                rows.append((clock, corner, reference[clock], candidate[clock], difference))
                if abs(difference) > arguments.limit + 1e-9:
                    faults.append(f"{clock} at the {corner} corner: {1000 * difference:+.0f} ps")
    except (ReportError, OSError) as error:
        print(f"clock arrival: {error}", file=sys.stderr)
        return 1

    print(f"Mean clock arrival at the registers, {new} against {old}")
    print(f"  {'clock':9} {'corner':6} {old + ' (ns)':>9} {new + ' (ns)':>9} {'diff (ps)':>10} {'limit (ps)':>10}")
    for clock, corner, before, after, difference in rows:
        print(f"  {clock:9} {corner:6} {before:9.3f} {after:9.3f} {1000 * difference:+10.0f} {1000 * arguments.limit:10.0f}")
    if faults:
        print(f"clock arrival: {len(faults)} means beyond {1000 * arguments.limit:.0f} ps: {'; '.join(faults)}",
              file=sys.stderr)
        return 1
    print(f"clock arrival: every mean within {1000 * arguments.limit:.0f} ps of {old}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
