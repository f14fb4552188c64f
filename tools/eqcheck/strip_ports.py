#!/usr/bin/env python3
"""Netlist without some output ports"""

import argparse
import re
import sys


def strip(text, top, ports):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"strip_ports: module {top} not found")

    # Drop the ports from the header list
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"strip_ports: {top} has no port {', '.join(missing)}")
    kept = [name for name in names if name not in ports]
    body_start = header.end()
    body_end = text.find("endmodule", body_start)
    if body_end < 0:
        sys.exit(f"strip_ports: module {top} has no end")

    # Turn their declarations into wires, so that the drivers stay
    body = text[body_start:body_end]
    for port in ports:
        pattern = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = pattern.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", body)
        if count != 1:
            sys.exit(f"strip_ports: expected one output declaration of {port}, found {count}")

    head = f"module {top}({', '.join(kept)});"
    return text[:header.start()] + head + body + text[body_end:]


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with output ports turned into inner wires.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True, help="an output port, by its name without bits")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    with open(args.output, "w") as target:
        target.write(strip(text, args.top, args.port))
    print(f"strip_ports: {args.output} has no port {', '.join(args.port)}")


if __name__ == "__main__":
    main()
