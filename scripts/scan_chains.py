#!/usr/bin/env python3
# ==========================================================================
# scan_chains.py
# Traces the scan chains of a flat netlist
# ==========================================================================

import argparse
import re
import sys

SCAN_FLOP   = re.compile(r"sg13g2_sdfrbpq?_\d+$")
REGISTER    = re.compile(r"sg13g2_(s?df\w+|dl[hl]\w+)_\d+$")
TIE         = re.compile(r"sg13g2_tie\w*$")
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
        yield match.group(1), body[match.end():end - 1], offset + match.end(), offset + end - 1, offset + match.start()
        position = end


class Netlist:

    def __init__(self, path, top):
        with open(path) as handle:
            self.text = handle.read()
        self.cells   = {}
        self.spans   = {}
        self.pins    = {}
        self.masters = {}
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
        whole  = {}
        for pin, text, pin_start, pin_end, dot in connections(match.group(3), body_start):
            whole[pin] = (dot, pin_end + 1)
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
        self.cells[name]   = (master, pins)
        self.spans[name]   = spans
        self.pins[name]    = whole
        self.masters[name] = (start + leading + match.start(1), start + leading + match.end(1))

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
# Targets of the chains
# --------------------------------------------------------------------------

def balanced(lengths, balance):
    return max(lengths) <= min(lengths) * (1 + balance)


# A flop whose D comes from an asynchronous input through buffers or
# inverters, or from a constant, is the first stage of a synchronizer.
def first_stage(netlist, flop, ports):
    sources = {netlist.resolve(port) for port in ports}
    net     = netlist.cells[flop][1].get("D")
    seen    = set()
    while net is not None:
        if net in sources:
            return True
        if net in seen:
            return False
        seen.add(net)
        drivers = netlist.drivers.get(net, [])
        if len(drivers) != 1:
            return False
        master, pins = netlist.cells[drivers[0][0]]
        if TIE.match(master):
            return True
        if not (BUFFER.match(master) or INVERTER.match(master)) or "A" not in pins:
            return False
        net = pins["A"]
    return True


def unit_registers(netlist, unit):
    return sorted(name for name, (master, _) in netlist.cells.items()
                  if REGISTER.match(master) and name.startswith(unit + "."))


def check(netlist, chains, balance, units, ports):
    faults  = []
    lengths = [len(order) for order, _ in chains]
    if balance is not None:
        if balanced(lengths, balance):
            print(f"scan chains: {min(lengths)} to {max(lengths)} flops, within {balance:.0%} of the shortest")
        else:
            faults.append(f"chains of {min(lengths)} to {max(lengths)} flops differ by more than {balance:.0%}")
    placed = {flop for order, _ in chains for flop in order}
    for unit in units:
        registers = unit_registers(netlist, unit)
        outside   = [name for name in registers if name not in placed]
        if not registers:
            faults.append(f"no register of {unit} in the netlist")
        elif outside:
            faults.append(f"{len(outside)} of the {len(registers)} registers of {unit} on no chain, the first {outside[0]}")
        else:
            print(f"scan chains: every one of the {len(registers)} registers of {unit} is on a chain")
    if ports:
        ends = [(chain, order[-1]) for chain, (order, _) in enumerate(chains) if first_stage(netlist, order[-1], ports)]
        for chain, flop in ends:
            faults.append(f"chain {chain} ends on {flop}, the first stage of a synchronizer of {' or '.join(ports)}")
        if not ends:
            print(f"scan chains: no chain ends on the first stage of a synchronizer of {' or '.join(ports)}")
    return faults


# --------------------------------------------------------------------------
# Broken copies
# --------------------------------------------------------------------------

# text edits as (start, end, new text), applied from the end of the text
def write_edited(netlist, edits, path):
    text = netlist.text
    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    with open(path, "w") as handle:
        handle.write(text)


def scan_input(netlist, flop):
    start, end = netlist.spans[flop][SCAN_INPUT]
    return netlist.text[start:end]


# A run of flops in the middle of chain 0 moves into the middle of chain 1,
# the shortest run that breaks the balance.
def write_unbalanced(netlist, chains, balance, path):
    first, second = chains[0][0], chains[1][0]
    lengths = [len(order) for order, _ in chains]
    start   = len(first) // 4
    moved   = next((count for count in range(1, len(first) // 2)
                    if not balanced([len(first) - count, len(second) + count] + lengths[2:], balance)), None)
    if moved is None:
        raise TraceError("no run of chain 0 breaks the balance")
    after = second[len(second) // 2]
    edits = [(*netlist.spans[first[start + moved]][SCAN_INPUT], scan_input(netlist, first[start])),
             (*netlist.spans[first[start]][SCAN_INPUT], scan_input(netlist, after)),
             (*netlist.spans[after][SCAN_INPUT], scan_input(netlist, first[start + moved]))]
    write_edited(netlist, edits, path)
    print(f"scan chains: {path}: {moved} flops from {first[start]} on move from chain 0 to chain 1, "
          f"ahead of {after}")


# The last flop of chain 0 samples the first asynchronous input.
def write_synchronizer_end(netlist, chains, ports, path):
    flop = chains[0][0][-1]
    if "D" not in netlist.spans[flop]:
        raise TraceError(f"{flop} has no D connection to replace")
    write_edited(netlist, [(*netlist.spans[flop]["D"], ports[0])], path)
    print(f"scan chains: {path}: {flop}, the end of chain 0, samples {ports[0]}")


# The first register of the unit that is followed by a flop on its chain
# becomes a plain flop of the same drive, and the flop after it takes its
# scan input, so that the chain passes it by.
def write_unscanned(netlist, chains, unit, path):
    following = {order[at]: order[at + 1] for order, _ in chains for at in range(len(order) - 1)}
    flop = next((name for name in unit_registers(netlist, unit) if name in following), None)
    if flop is None:
        raise TraceError(f"no register of {unit} is followed by a flop on its chain")
    master = netlist.cells[flop][0]
    plain  = master.replace("_sdf", "_df", 1)
    spans  = sorted(netlist.pins[flop].items(), key=lambda item: item[1])
    kept   = [netlist.text[start:end] for pin, (start, end) in spans if pin not in (SCAN_INPUT, "SCE")]
    edits  = [(*netlist.masters[flop], plain),
              (*netlist.spans[following[flop]][SCAN_INPUT], scan_input(netlist, flop)),
              (spans[0][1][0], spans[-1][1][1], ",\n    ".join(kept))]
    write_edited(netlist, edits, path)
    print(f"scan chains: {path}: {flop} becomes {plain}, and {following[flop]} takes its scan input")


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
    parser.add_argument("--balance", type=float,
                        help="longest chain at most this fraction longer than the shortest")
    parser.add_argument("--unit", action="append", default=[],
                        help="instance prefix whose every register must be on a chain")
    parser.add_argument("--async-inputs", nargs="+", default=[],
                        help="asynchronous input ports, whose synchronizers' first stages end no chain")
    parser.add_argument("--unbalanced", metavar="PATH", help="also write a copy whose chains 0 and 1 break the balance")
    parser.add_argument("--synchronizer-end", metavar="PATH",
                        help="also write a copy whose chain 0 ends on a flop that samples the first asynchronous input")
    parser.add_argument("--unscanned", metavar="PATH",
                        help="also write a copy with one register of the first unit taken off its chain")
    arguments = parser.parse_args()

    faults = []
    try:
        netlist = Netlist(arguments.netlist, arguments.top)
        chains  = trace(netlist, arguments.chains)
        if arguments.broken:
            write_broken(netlist, chains, arguments.broken_chain, arguments.broken)
        if arguments.unbalanced:
            write_unbalanced(netlist, chains, 0.10 if arguments.balance is None else arguments.balance,
                             arguments.unbalanced)
        if arguments.synchronizer_end:
            write_synchronizer_end(netlist, chains, arguments.async_inputs or ["rst_n"], arguments.synchronizer_end)
        if arguments.unscanned:
            if not arguments.unit:
                raise TraceError("--unscanned needs a --unit")
            write_unscanned(netlist, chains, arguments.unit[0], arguments.unscanned)
        faults = check(netlist, chains, arguments.balance, arguments.unit, arguments.async_inputs)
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
    for fault in faults:
        print(f"scan chains: {fault}", file=sys.stderr)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
