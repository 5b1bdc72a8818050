#!/usr/bin/env python3

import argparse
import re
import sys

DELAY = re.compile(r"^set_(input|output)_delay (-?[0-9.]+) -clock \[get_clocks \{(\S+)\}\] -(min|max)"
                   r"(?: -add_delay)?(?: -reference_pin \[get_pins \{(\S+)\}\])? \[get_ports \{(\S+)\}\]$")
BIT = re.compile(r"^(.*)\[(\d+)\]$")


def main():
    parser = argparse.ArgumentParser(description="Port budgets of a level, grouped by bus, from its written SDC")
    parser.add_argument("--sdc", required=True, help="SDC written from the routed layout (one mode)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    groups = {}
    with open(args.sdc) as stream:
        for number, line in enumerate(stream, 1):
            line = line.strip()
            if not line.startswith(("set_input_delay", "set_output_delay")):
                continue
            match = DELAY.match(line)
            if not match:
                sys.exit(f"port_budgets: unread line {number} of {args.sdc}: {line}")
            direction, value, clock, side, reference, port = match.groups()
            bit = BIT.match(port)
            bus, index = (bit.group(1), int(bit.group(2))) if bit else (port, None)
            group = groups.setdefault((direction, bus), {"bits": set(), "max": set(), "min": set(),
                                                         "clock": set(), "reference": set()})
            if index is not None:
                group["bits"].add(index)
            group[side].add(float(value))
            group["clock"].add(clock)
            group["reference"].add(reference or "clock source")
    if not groups:
        sys.exit(f"port_budgets: no port delays in {args.sdc}")

    references = set().union(*(group["reference"] for group in groups.values()))
    rows = []
    for (direction, bus), group in sorted(groups.items()):
        for side in ("max", "min"):
            if not group[side]:
                sys.exit(f"port_budgets: {direction} {bus} has no {side} delay")
        width = f"[{max(group['bits'])}:{min(group['bits'])}]" if group["bits"] else ""
        spread = lambda values: "/".join(f"{value:g}" for value in sorted(values))
        rows.append((bus + width, direction, spread(group["max"]), spread(group["min"]), ",".join(sorted(group["clock"]))))
    with open(args.out, "w") as stream:
        stream.write(f"# Port budgets from {args.sdc}, by scripts/port_budgets.py\n")
        stream.write("# delays in ps outside the level, counted from the clock arrival at "
                     + ", ".join(sorted(references)) + "\n")
        stream.write("# port\tdirection\tmax_ps\tmin_ps\tclock\n")
        for row in rows:
            stream.write("\t".join(row) + "\n")
    print(f"BUDGETS {len(rows)} port groups from {args.sdc}")


if __name__ == "__main__":
    main()
