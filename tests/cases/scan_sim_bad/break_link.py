#!/usr/bin/env python3
"""Copy of a netlist with one scan flop taken out of its chain."""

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
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--position", type=int, default=500)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    flops = []
    in_chain = False
    for line in open(args.chains):
        words = line.split()
        if words[0] == "chain":
            in_chain = int(words[1]) == args.chain
        elif in_chain:
            flops.append((int(words[0]), words[1], words[2]))
    kinds = {position: (kind, name) for position, kind, name in flops}
    skipped = kinds.get(args.position)
    follower = kinds.get(args.position + 1)
    if not skipped or not follower or skipped[0] != "flop" or follower[0] != "flop":
        sys.exit(f"ERROR positions {args.position} and {args.position + 1} of chain {args.chain} are not two flops")

    text = open(args.netlist).read()
    cells = []
    for _, name in (skipped, follower):
        found = instance_pattern(name).findall(text)
        if len(found) != 1:
            sys.exit(f"ERROR {name}: {len(found)} instances in {args.netlist}")
        cells.append(found[0])
    skipped_si = re.search(r"\.SI\(([^()]*)\)", cells[0]).group(1)

    # The follower takes the skipped flop's scan input, so the chain is one
    # flop shorter and its polarity flips.
    rewired = re.sub(r"\.SI\([^()]*\)", f".SI({skipped_si})", cells[1])
    text = text.replace(cells[1], rewired)
    open(args.out, "w").write(text)
    print(f"BROKEN chain {args.chain}: {follower[1]} takes its scan input from {skipped_si}, "
          f"skipping {skipped[1]}")


if __name__ == "__main__":
    main()
