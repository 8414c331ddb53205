#!/usr/bin/env python3
# ==========================================================================
# remove_port.py
# Copy of a gate netlist without some top ports
# ==========================================================================

import argparse
import re
import sys


def remove_ports(text, top, ports):
    header = re.search(r"\bmodule\s+\\?" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if header is None:
        sys.exit(f"remove_port: no module {top}")
    end = text.find("endmodule", header.end())
    if end < 0:
        sys.exit(f"remove_port: module {top} has no end")

    names = [name.strip() for name in header.group(1).split(",")]
    body = text[header.end():end]
    for port in ports:
        if port not in names:
            sys.exit(f"remove_port: {top} has no port {port}")
        names.remove(port)

        # The port's nets stay as wires, so the cells that drive them keep their connections.
        declaration = re.compile(r"\boutput\b(\s*(?:\[[^\]]*\]\s*)?)(\\?" + re.escape(port) + r")\s*;")
        body, count = declaration.subn(r"wire\1\2 ;", body)
        if count != 1:
            sys.exit(f"remove_port: {port} is not declared once as an output of {top}")

    port_list = ",\n    ".join(names)
    head = text[:header.start(1)] + port_list + text[header.end(1):header.end()]
    return head + body + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    arguments = parser.parse_args()

    with open(arguments.netlist) as source:
        text = source.read()
    with open(arguments.output, "w") as target:
        target.write(remove_ports(text, arguments.top, arguments.port))


if __name__ == "__main__":
    main()
