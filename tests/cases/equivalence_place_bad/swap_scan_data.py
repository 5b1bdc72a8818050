#!/usr/bin/env python3
"""Copy of a netlist with the data and scan inputs of one scan flop swapped."""

import argparse
import re
import sys


def instance_pattern(report_name):
    name = report_name.replace("\\[", "[").replace("\\]", "]")
    return re.compile(r"^(\s*\w+ \\" + re.escape(name) + r" +\(.*?\);)", re.M | re.S)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="scan_chains.txt of the netlist's level")
    parser.add_argument("--chain", type=int, default=0)
    parser.add_argument("--position", type=int, default=2)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    element = None
    in_chain = False
    for line in open(args.chains):
        words = line.split()
        if words[0] == "chain":
            in_chain = int(words[1]) == args.chain
        elif in_chain and int(words[0]) == args.position:
            element = (words[1], words[2])
    if not element or element[0] != "flop":
        sys.exit(f"ERROR position {args.position} of chain {args.chain} is not a flop")
    name = element[1]

    text = open(args.netlist).read()
    found = instance_pattern(name).findall(text)
    if len(found) != 1:
        sys.exit(f"ERROR {name}: {len(found)} instances in {args.netlist}")
    cell = found[0]
    data = re.search(r"\.D\(([^()]*)\)", cell)
    scan = re.search(r"\.SI\(([^()]*)\)", cell)
    if not data or not scan or data.group(1) == scan.group(1):
        sys.exit(f"ERROR {name} has no distinct D and SI nets")

    # With scan_en low the flop now loads the chain's previous element in
    # place of its function input.
    swapped = re.sub(r"\.D\([^()]*\)", f".D({scan.group(1)})", cell)
    swapped = re.sub(r"\.SI\([^()]*\)", f".SI({data.group(1)})", swapped)
    open(args.out, "w").write(text.replace(cell, swapped))
    print(f"SWAPPED chain {args.chain} position {args.position}: {name} loads D from {scan.group(1)} "
          f"and SI from {data.group(1)}")


if __name__ == "__main__":
    main()
