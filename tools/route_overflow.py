#!/usr/bin/env python3
# ==========================================================================
# route_overflow.py
# Global route overflow from a laypnr log
# ==========================================================================

import argparse
import hashlib
import os
import re
import sys

# laypnr messages that give the overflow of a route, and those it prints
# beside them
STEP_PATTERNS = [
    re.compile(r"^\[INFO GRT-9038\] Overflow of the first routes: \d+ tracks on \d+ gcell edges, \d+ edges short of tracks\.$"),
    re.compile(r"^\[INFO GRT-9038\] Overflow: \d+ tracks on \d+ gcell edges, \d+ edges short of tracks\.$"),
    re.compile(r"^\[INFO GRT-0752\] Incremental routing of \d+ nets left an overflow of \d+\. "),
]
EDGES_PATTERN   = re.compile(r"^\[INFO GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks; all have free tracks\.$")
NO_MARKERS      = re.compile(r"^\[WARNING GRT-1279\] This global route stored no congestion markers\. ")
TABLE_START     = "[INFO GRT-0096] Final congestion report:"
TABLE_HEADER    = re.compile(r"^Layer\s+Resource\s+Demand\s+Usage \(%\)\s+Max H / Max V / Total Congestion$")
TABLE_ROW       = re.compile(r"^(\S+)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+) /\s*(\d+) /\s*(\d+)$")
RULE            = re.compile(r"^-+$")
COMMAND_END     = re.compile(r"^\[INFO LPN-0001\] global_route: wall ")
WROTE           = re.compile(r"^wrote (\S+) sha256=([0-9a-f]{64}) generated-by: ")
IGNORED = [
    re.compile(r"^\[INFO GRT-0101\] Running extra iterations to remove congestion\.$"),
    re.compile(r"^\[INFO GPL-\d+\]\s+Iter: \d+, overflow: [\d.]+, tns: -?[\d.]+ ps$"),
    re.compile(r"^\[INFO GPL-1019\] Final overflow: [\d.]+$"),
    re.compile(r"^Iteration \| Overflow \|"),
]
SUSPECT = re.compile(r"overflow|congest|exceed|short of tracks", re.IGNORECASE)


class LogError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_table(lines, start, path):
    """Total overflow of the final congestion report that begins at start."""
    index = start + 1
    if index >= len(lines) or not TABLE_HEADER.match(lines[index]):
        raise LogError(f"{path}:{index + 1}: no column header after the congestion report title")
    index += 1
    if index >= len(lines) or not RULE.match(lines[index]):
        raise LogError(f"{path}:{index + 1}: no rule under the congestion report header")
    layers = 0
    index += 1
    while index < len(lines) and not RULE.match(lines[index]):
        row = TABLE_ROW.match(lines[index])
        if not row or row.group(1) == "Total":
            raise LogError(f"{path}:{index + 1}: unparsed layer row: {lines[index]}")
        layers += int(row.group(7))
        index += 1
    index += 1
    row = TABLE_ROW.match(lines[index]) if index < len(lines) else None
    if not row or row.group(1) != "Total":
        raise LogError(f"{path}:{index + 1}: no Total row in the congestion report")
    total = int(row.group(7))
    if total != layers:
        raise LogError(f"{path}:{index + 1}: Total {total} is not the sum {layers} of the layers")
    return total, index


def parse(path):
    """Overflow of the last global route, its line, and the files the log wrote."""
    with open(path, errors="replace") as stream:
        lines = [line.rstrip("\n") for line in stream]
    if not lines:
        raise LogError(f"{path}: empty log")

    commands = []
    current = None
    written = {}
    index = 0
    while index < len(lines):
        line = lines[index]
        wrote = WROTE.match(line)
        if wrote:
            written[wrote.group(1)] = (wrote.group(2), index + 1)
        elif line == TABLE_START:
            total, index = read_table(lines, index, path)
            current = (total, index + 1)
        elif EDGES_PATTERN.match(line):
            current = (int(EDGES_PATTERN.match(line).group(2)), index + 1)
        elif NO_MARKERS.match(line):
            current = (0, index + 1)
        elif COMMAND_END.match(line):
            commands.append((current, index + 1))
            current = None
        elif any(pattern.match(line) for pattern in STEP_PATTERNS + IGNORED):
            pass
        elif SUSPECT.search(line):
            raise LogError(f"{path}:{index + 1}: unparsed line: {line}")
        index += 1

    if not commands:
        raise LogError(f"{path}: no global route in the log")
    figure, end = commands[-1]
    if figure is None:
        raise LogError(f"{path}:{end}: the last global route gives no final overflow")
    return figure, written


def check_layout(path, written, layout_dir):
    """Fails unless the log wrote files that are in layout_dir as they are now."""
    matched = 0
    for name, (digest, number) in sorted(written.items()):
        local = os.path.join(layout_dir, os.path.basename(name))
        if not os.path.isfile(local):
            continue
        if sha256(local) != digest:
            raise LogError(f"{path}:{number}: {local} differs from the {os.path.basename(name)} "
                           f"that this log wrote, so the log is of another layout")
        matched += 1
    if matched == 0:
        raise LogError(f"{path}: wrote no file that is in {layout_dir}, so it cannot be tied to that layout")


def main():
    parser = argparse.ArgumentParser(description="Global route overflow from a laypnr log")
    parser.add_argument("log")
    parser.add_argument("--layout-dir", help="folder whose files the log must have written")
    arguments = parser.parse_args()

    try:
        (tracks, number), written = parse(arguments.log)
        if arguments.layout_dir:
            check_layout(arguments.log, written, arguments.layout_dir)
    except (LogError, OSError) as error:
        print(f"route overflow: {error}", file=sys.stderr)
        return 1

    print(f"overflow={tracks}")
    print(f"overflow_source={arguments.log}:{number}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
