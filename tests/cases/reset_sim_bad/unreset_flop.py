#!/usr/bin/env python3
"""Copy of a netlist in which the flop behind one output loads an unknown value."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+) +(\\\S+|\w+) +\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
PASSING = re.compile(r"^(BUF|HB|INV)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--output", default="fab0_tx_ready", help="port of the netlist's module")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    drivers = {}
    for match in INSTANCE.finditer(text):
        cell, name, pins = match.groups()
        connections = dict(PIN.findall(pins))
        for pin in ("Y", "Q", "QN"):
            if connections.get(pin, "").strip():
                drivers[connections[pin].strip()] = (cell, name, connections, match)

    # Back through buffers and inverters to the flop
    net = args.output
    path = [net]
    while True:
        if net not in drivers:
            sys.exit(f"ERROR no cell drives {net}")
        cell, name, connections, match = drivers[net]
        if not PASSING.match(cell):
            break
        net = connections["A"].strip()
        path.append(net)
    if not re.match(r"^(DFF|SDF)", cell) or "D" not in connections:
        sys.exit(f"ERROR {args.output} is driven by {cell} {name}, not by a flop")

    # The flop's data input is tied to X, so reset no longer reaches it
    block = match.group(0)
    unknown = re.sub(r"\.D\([^()]*\)", ".D(1'bx)", block)
    text = text.replace(block, unknown)
    open(args.out, "w").write(text)
    print(f"UNRESET {args.output}: flop {name} ({cell}) loads X, reached through {' <- '.join(path)}")


if __name__ == "__main__":
    main()
