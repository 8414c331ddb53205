#!/usr/bin/env python3
# ==========================================================================
# handoff_netlists.py
# Wrapper and minimal top around the block's abstract
# ==========================================================================

import argparse
import re
import sys

# Each flop of the demapper's stand-in takes one pin of the notch.
FLOP = "sg13g2_dfrbpq_1"


class NetlistError(Exception):
    pass


# [(name, direction)] of the signal pins, in the LEF's order
def read_pins(lef_path, top):
    text = open(lef_path).read()
    macro = re.search(rf"^MACRO {re.escape(top)}\n(.*?)^END {re.escape(top)}\b", text, re.S | re.M)
    if not macro:
        raise NetlistError(f"{lef_path}: no macro {top}")
    pins = []
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", macro.group(1), re.S | re.M):
        use = re.search(r"USE (\S+) ;", body)
        direction = re.search(r"DIRECTION (\S+) ;", body)
        if not use or not direction:
            raise NetlistError(f"{lef_path}: pin {name} has no USE or DIRECTION")
        if use.group(1) == "SIGNAL":
            pins.append((name, direction.group(1).lower()))
    if not pins:
        raise NetlistError(f"{lef_path}: macro {top} has no signal pin")
    return pins


# The prefixes whose pins face the notch, from the layout's settings.
def notch_prefixes(settings_path):
    text = open(settings_path).read()
    block = re.search(r"^set pin_sides \{\n(.*?)^\}", text, re.S | re.M)
    if not block:
        raise NetlistError(f"{settings_path}: no pin_sides")
    prefixes = [prefix for prefix, side in re.findall(r"^\s*(\S+)\s+(\S+)\s*$", block.group(1), re.M)
                if side == "notch"]
    if not prefixes:
        raise NetlistError(f"{settings_path}: no pins on the notch side")
    return prefixes


# {base: (direction, width or None)} with buses gathered from their bits
def gather(pins):
    ports = {}
    for name, direction in pins:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        if base in ports and ports[base][0] != direction:
            raise NetlistError(f"bus {base} mixes directions")
        indices = ports.get(base, (direction, []))[1]
        if index is not None:
            indices.append(index)
        elif base in ports:
            raise NetlistError(f"{base} is both a bit and a bus")
        ports[base] = (direction, indices)
    result = {}
    for base, (direction, indices) in ports.items():
        if indices and sorted(indices) != list(range(len(indices))):
            raise NetlistError(f"bus {base} has bits {sorted(indices)}")
        result[base] = (direction, len(indices) if indices else None)
    return result


def declaration(direction, base, width):
    return f"  {direction} {f'[{width - 1}:0] ' if width else ''}{base};"


def bits(base, width):
    return [f"{base}[{index}]" for index in range(width)] if width else [base]


def wrapper(top, ports, name):
    lines = [f"module {name} ({', '.join(ports)});"]
    lines += [declaration(direction, base, width) for base, (direction, width) in ports.items()]
    connections = ",\n".join(f"    .{base}({base})" for base in ports)
    lines += ["", f"  {top} u_block (", connections, "  );", "endmodule", ""]
    return "\n".join(lines)


# Block pins of the notch end at flops whose outputs become the top's ports
# under the prefix dm_, and every other pin becomes a top port of its own.
def minimal_top(top, ports, prefixes, name, clock, reset):
    notch = {base: value for base, value in ports.items() if base.startswith(tuple(prefixes))}
    if not notch or any(direction != "output" for direction, _ in notch.values()):
        raise NetlistError(f"the notch pins ({', '.join(notch)}) are not all outputs")
    for port in (clock, reset):
        if port not in ports or ports[port][0] != "input":
            raise NetlistError(f"{port} is not an input of {top}")

    outside = {base: value for base, value in ports.items() if base not in notch}
    demapper = {"dm_" + base[len(prefix):]: (direction, width)
                for base, (direction, width) in notch.items()
                for prefix in prefixes if base.startswith(prefix)}
    top_ports = {**outside, **demapper}

    lines = [f"module {name} ({', '.join(top_ports)});"]
    lines += [declaration(direction, base, width) for base, (direction, width) in top_ports.items()]
    lines += [f"  wire {f'[{width - 1}:0] ' if width else ''}{base};" for base, (_, width) in notch.items()]
    connections = ",\n".join(f"    .{base}({base})" for base in ports)
    lines += ["", f"  {top} u_block (", connections, "  );", ""]

    count = 0
    for (base, (_, width)), output in zip(notch.items(), demapper):
        for source, target in zip(bits(base, width), bits(output, width)):
            instance = "u_demap_" + re.sub(r"\W", "_", source).strip("_")
            lines.append(f"  {FLOP} {instance} (.CLK({clock}), .RESET_B({reset}), .D({source}), .Q({target}));")
            count += 1
    lines += ["endmodule", ""]
    return "\n".join(lines), count


def main():
    parser = argparse.ArgumentParser(description="Write the wrapper and minimal top of the block")
    parser.add_argument("lef_path")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--clock", required=True)
    parser.add_argument("--reset", required=True)
    parser.add_argument("--wrapper", required=True)
    parser.add_argument("--minimal-top", required=True)
    arguments = parser.parse_args()

    try:
        ports = gather(read_pins(arguments.lef_path, arguments.top))
        prefixes = notch_prefixes(arguments.settings)
        text, flops = minimal_top(arguments.top, ports, prefixes, "handoff_top", arguments.clock, arguments.reset)
    except (NetlistError, OSError) as error:
        print(f"handoff netlists: {error}", file=sys.stderr)
        return 1

    with open(arguments.wrapper, "w") as output:
        output.write(wrapper(arguments.top, ports, "handoff_wrapper"))
    with open(arguments.minimal_top, "w") as output:
        output.write(text)
    print(f"handoff netlists: {len(ports)} ports, {flops} flops in the notch")
    return 0


if __name__ == "__main__":
    sys.exit(main())
