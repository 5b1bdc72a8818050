#!/usr/bin/env python3

import argparse
import re
import sys

from check_floorplan import Layout

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP|FILLERxp)")
SPARE = re.compile(r"^spare_(tie_)?\d+_\d+$")
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT standard cells in a layout")
    parser.add_argument("--def", dest="layout", required=True, help="placed or routed DEF")
    parser.add_argument("--limit", type=float, default=25.0, help="largest share in percent (specification: 25)")
    args = parser.parse_args()

    layout = Layout(args.layout)
    cells = 0
    slvt = 0
    spares = 0
    for name, item in layout.components.items():
        match = STANDARD_CELL.search(item["master"])
        if not match or PHYSICAL.match(item["master"]):
            continue
        cells += 1
        spares += bool(SPARE.match(name))
        if match.group(1) == "SL":
            slvt += 1
    if cells == 0:
        print(f"FAIL slvt_share: no standard cells in {args.layout}")
        return 1
    share = 100.0 * slvt / cells
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"{verdict} slvt_share {share:.2f} % ({slvt} of {cells} cells, {spares} spare and tie cells counted, limit {args.limit:g} %) {args.layout}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
