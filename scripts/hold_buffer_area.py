#!/usr/bin/env python3

import argparse
import re
import sys

from check_floorplan import Layout, read_lef_sizes

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SPARE = re.compile(r"^spare_(tie_)?\d+_\d+$")
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def main():
    parser = argparse.ArgumentParser(description="Area of hold buffers against the standard-cell area of one level")
    parser.add_argument("--def", dest="layout", required=True, help="placed or routed DEF of one level")
    parser.add_argument("--lef", nargs="+", required=True, help="standard-cell LEF files")
    parser.add_argument("--prefix", default="hold", help="instance name prefix that hold repair gives its buffers")
    parser.add_argument("--limit", type=float, default=10.0, help="share in percent that must not be reached (specification: 10)")
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    layout = Layout(args.layout)
    total = 0.0
    hold = 0.0
    buffers = 0
    spares = 0
    missing = set()
    for name, item in layout.components.items():
        master = item["master"]
        if not STANDARD_CELL.search(master) or PHYSICAL.match(master):
            continue
        # Spare cells and their ties are left out, so that the share is of the working logic
        if SPARE.match(name):
            spares += 1
            continue
        if master not in sizes:
            missing.add(master)
            continue
        area = sizes[master][0] * sizes[master][1]
        total += area
        if name.split("/")[-1].startswith(args.prefix):
            hold += area
            buffers += 1
    if missing or total == 0.0:
        print(f"FAIL hold_buffer_area: no LEF size for {sorted(missing)[:3]} or no standard cells in {args.layout}")
        return 1
    share = 100.0 * hold / total
    verdict = "PASS" if share < args.limit else "FAIL"
    print(f"{verdict} hold_buffer_area {share:.2f} % ({buffers} buffers, {hold:.1f} of {total:.1f} um2, "
          f"limit under {args.limit:g} %, {spares} spare and tie cells left out of the area) {args.layout}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
