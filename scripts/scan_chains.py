#!/usr/bin/env python3
# ==========================================================================
# scan_chains.py
# Traces the scan chains of a flat netlist
# ==========================================================================

import argparse
import re
import sys

SCAN_FLOP   = re.compile(r"sg13g2_sdfrbpq?_\d+$")
BUFFER      = re.compile(r"sg13g2_(buf_\d+|dlygate4sd\d_\d+)$")
INVERTER    = re.compile(r"sg13g2_inv_\d+$")
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO"}
SCAN_INPUT  = "SCD"
SCAN_OUTPUT = "Q"

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
NET        = re.compile(r"(" + IDENTIFIER + r")\s*(?:\[\s*(\d+)\s*\])?")
CONSTANT   = re.compile(r"\d*'[bhdo][0-9a-fA-FxXzZ_]+")
CONNECTION = re.compile(r"\.(\w+)\s*\(")
ELEMENT    = re.compile(r"\s*((?:\\\S+|[A-Za-z_][\w$]*)\s*(?:\[\s*\d+\s*\])?|" + CONSTANT.pattern + r")\s*(?:,|$)")
MODULE     = re.compile(r"module\s+(" + IDENTIFIER + r")")
ASSIGN     = re.compile(r"assign\s+(.+?)\s*=\s*(.+)$", re.S)
INSTANCE   = re.compile(r"(" + IDENTIFIER + r")\s+(" + IDENTIFIER + r")\s*\((.*)\)$", re.S)
DECLARED   = {"input", "output", "inout", "wire", "reg", "supply0", "supply1"}


class TraceError(Exception):
    pass


# --------------------------------------------------------------------------
# Netlist
# --------------------------------------------------------------------------

def skip_escaped(text, position):
    while position < len(text) and not text[position].isspace():
        position += 1
    return position


def net_name(text):
    if CONSTANT.fullmatch(text):
        return None
    match = NET.fullmatch(text)
    if not match:
        raise TraceError(f"unparsed connection: {text[:80]}")
    name = match.group(1).removeprefix("\\")
    if match.group(2) is not None:
        name += f"[{match.group(2)}]"
    return name


def net_names(text):
    if not text.startswith("{"):
        return [net_name(text)]
    if not text.endswith("}"):
        raise TraceError(f"unparsed connection: {text[:80]}")
    names    = []
    position = 1
    inner    = text[:-1]
    while position < len(inner):
        match = ELEMENT.match(inner, position)
        if not match:
            raise TraceError(f"unparsed connection: {text[:80]}")
        names.append(net_name(match.group(1).strip()))
        position = match.end()
    return names


# Yields each statement with its span in the text. An escaped name runs to
# the next white space and may hold a semicolon or parentheses.
def statements(text):
    start    = 0
    position = 0
    while position < len(text):
        character = text[position]
        if character == "\\":
            position = skip_escaped(text, position)
            continue
        if text.startswith("//", position):
            position = text.find("\n", position)
            position = len(text) if position < 0 else position
            continue
        if text.startswith("/*", position):
            position = text.find("*/", position)
            if position < 0:
                raise TraceError("unterminated comment")
            position += 2
            continue
        ending = text.startswith("endmodule", position) and (position == 0 or text[position - 1].isspace())
        if character == ";" or ending:
            if character != ";":
                position += len("endmodule")
            yield start, position, text[start:position].strip()
            start = position + 1
        position += 1


# Returns pin name, connection text and the connection's span.
def connections(body, offset):
    position = 0
    while True:
        match = CONNECTION.search(body, position)
        if not match:
            return
        depth = 1
        end   = match.end()
        while depth:
            if end >= len(body):
                raise TraceError(f"unbalanced pins near {body[match.start():match.start() + 60]!r}")
            if body[end] == "\\":
                end = skip_escaped(body, end)
                continue
            depth += {"(": 1, ")": -1}.get(body[end], 0)
            end   += 1
        yield match.group(1), body[match.end():end - 1], offset + match.end(), offset + end - 1
        position = end


class Netlist:

    def __init__(self, path, top):
        with open(path) as handle:
            self.text = handle.read()
        self.cells   = {}
        self.spans   = {}
        self.loads   = {}
        self.drivers = {}
        self.alias   = {}
        inside = None
        for start, end, statement in statements(self.text):
            keyword = statement.split(None, 1)[0] if statement else ""
            if keyword == "module":
                inside = MODULE.match(statement).group(1).removeprefix("\\")
            elif keyword == "endmodule":
                inside = None
            elif inside != top or keyword in DECLARED:
                continue
            elif keyword == "assign":
                self.read_assign(statement)
            else:
                self.read_instance(start, end)
        if not self.cells:
            raise TraceError(f"no cells in module {top} of {path}")
        self.index()

    def read_assign(self, statement):
        match = ASSIGN.match(statement)
        if not match:
            raise TraceError(f"unparsed line: {statement[:80]}")
        target = net_name(match.group(1).strip())
        source = net_name(match.group(2).strip())
        if target is not None and source is not None:
            self.alias[target] = source

    def read_instance(self, start, end):
        statement = self.text[start:end]
        leading   = len(statement) - len(statement.lstrip())
        match     = INSTANCE.match(statement.strip())
        if not match:
            raise TraceError(f"unparsed line: {statement.strip()[:80]}")
        body_start = start + leading + match.start(3)
        master = match.group(1).removeprefix("\\")
        name   = match.group(2).removeprefix("\\")
        pins   = {}
        spans  = {}
        for pin, text, pin_start, pin_end in connections(match.group(3), body_start):
            text = text.strip()
            if not text:
                continue
            names = net_names(text)
            if len(names) == 1:
                pins[pin]  = names[0]
                spans[pin] = (pin_start, pin_end)
                continue
            for bit, net in enumerate(reversed(names)):
                pins[f"{pin}[{bit}]"] = net
        self.cells[name] = (master, pins)
        self.spans[name] = spans

    def resolve(self, net):
        seen = set()
        while net in self.alias:
            if net in seen:
                raise TraceError(f"assign loop at {net}")
            seen.add(net)
            net = self.alias[net]
        return net

    def index(self):
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if net is None:
                    continue
                net = self.resolve(net)
                pins[pin] = net
                if pin in OUTPUT_PINS or pin.split("[")[0].endswith("DOUT"):
                    self.drivers.setdefault(net, []).append((name, pin))
                else:
                    self.loads.setdefault(net, []).append((name, pin))


# --------------------------------------------------------------------------
# Trace
# --------------------------------------------------------------------------

# Repair may put a pair of inverters in place of a buffer, so the trace
# passes both and keeps the parity of the inverters passed.
def scan_loads(netlist, net, ends):
    found   = []
    pending = [(net, 0)]
    while pending:
        current, parity = pending.pop()
        if current in ends:
            found.append((None, parity ^ ends[current]))
        for name, pin in netlist.loads.get(current, []):
            master, pins = netlist.cells[name]
            if SCAN_FLOP.match(master) and pin == SCAN_INPUT:
                found.append((name, parity))
            elif BUFFER.match(master) and pin == "A" and pins.get("X"):
                pending.append((pins["X"], parity))
            elif INVERTER.match(master) and pin == "A" and pins.get("Y"):
                pending.append((pins["Y"], parity ^ 1))
    return list(dict.fromkeys(found))


def port_nets(netlist, port):
    reached = {}
    pending = [(netlist.resolve(port), 0)]
    while pending:
        current, parity = pending.pop()
        reached[current] = parity
        for name, _ in netlist.drivers.get(current, []):
            master, pins = netlist.cells[name]
            if BUFFER.match(master) and pins.get("A"):
                pending.append((pins["A"], parity))
            elif INVERTER.match(master) and pins.get("A"):
                pending.append((pins["A"], parity ^ 1))
    return reached


def trace(netlist, count):
    flops  = {name for name, (master, _) in netlist.cells.items() if SCAN_FLOP.match(master)}
    placed = {}
    chains = []
    for chain in range(count):
        ends   = port_nets(netlist, f"scan_out[{chain}]")
        net    = netlist.resolve(f"scan_in[{chain}]")
        order  = []
        parity = 0
        while True:
            following = scan_loads(netlist, net, ends)
            if len(following) != 1:
                raise TraceError(f"chain {chain}: net {net} after {len(order)} flops reaches "
                                 f"{len(following)} scan inputs or outputs")
            flop, step = following[0]
            parity ^= step
            if flop is None:
                break
            if flop in placed:
                raise TraceError(f"chain {chain}: {flop} is already on chain {placed[flop]}")
            placed[flop] = chain
            order.append(flop)
            net = netlist.cells[flop][1].get(SCAN_OUTPUT)
            if net is None:
                raise TraceError(f"chain {chain}: {flop} has no {SCAN_OUTPUT}")
        if not order:
            raise TraceError(f"chain {chain}: scan_in reaches scan_out through no flop")
        chains.append((order, parity))
    missing = sorted(flops - placed.keys())
    if missing:
        raise TraceError(f"{len(missing)} scan flops on no chain, the first {missing[0]}")
    return chains


# --------------------------------------------------------------------------
# Broken copy
# --------------------------------------------------------------------------

# The flop in the middle of the chain takes the scan input of the flop
# before it, so the chain skips that flop and is one shorter.
def write_broken(netlist, chains, chain, path):
    order  = chains[chain][0]
    middle = len(order) // 2
    if middle < 1:
        raise TraceError(f"chain {chain} is too short to break")
    skipped = order[middle - 1]
    rewired = order[middle]
    source_start, source_end = netlist.spans[skipped][SCAN_INPUT]
    target_start, target_end = netlist.spans[rewired][SCAN_INPUT]
    text = netlist.text
    text = text[:target_start] + text[source_start:source_end] + text[target_end:]
    with open(path, "w") as handle:
        handle.write(text)
    print(f"scan chains: {path}: {rewired} takes the scan input of {skipped}")


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a flat netlist.")
    parser.add_argument("netlist")
    parser.add_argument("output", help="file of plusargs with each chain's length and polarity")
    parser.add_argument("--top",    default="combiner_equalizer")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--broken", metavar="PATH",
                        help="also write a copy of the netlist with one chain broken")
    parser.add_argument("--broken-chain", type=int, default=3)
    arguments = parser.parse_args()

    try:
        netlist = Netlist(arguments.netlist, arguments.top)
        chains  = trace(netlist, arguments.chains)
        if arguments.broken:
            write_broken(netlist, chains, arguments.broken_chain, arguments.broken)
    except (OSError, TraceError) as error:
        print(f"scan chains: {error}", file=sys.stderr)
        return 1

    with open(arguments.output, "w") as handle:
        handle.write(f"+scan_chains={arguments.chains}\n")
        for chain, (order, parity) in enumerate(chains):
            handle.write(f"+scan_length_{chain}={len(order)}\n")
            handle.write(f"+scan_invert_{chain}={parity}\n")

    for chain, (order, parity) in enumerate(chains):
        polarity = "inverting" if parity else "non-inverting"
        print(f"scan chains: chain {chain} has {len(order)} flops, {polarity}")
    print(f"scan chains: {sum(len(order) for order, _ in chains)} flops on {arguments.chains} chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
