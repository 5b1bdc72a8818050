#!/usr/bin/env python3

import argparse
import sys

from check_floorplan import Layout, read_lef_sizes


def main():
    parser = argparse.ArgumentParser(description="Starting utilization of the partition: cells and macros over the core")
    parser.add_argument("--def", dest="layout", required=True,
                        help="DEF of the outline, with the synthesized cells and macros and no taps or scan")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of every master in the DEF")
    parser.add_argument("--target", type=float, default=53.0, help="utilization in percent (specification: 53)")
    parser.add_argument("--tolerance", type=float, default=1.0, help="allowed difference in points")
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    layout = Layout(args.layout)
    if not layout.rows:
        print(f"FAIL start_utilization: {args.layout} has no rows")
        return 1
    row_height = None
    row_ys = sorted({row[1] for row in layout.rows})
    if len(row_ys) > 1:
        row_height = row_ys[1] - row_ys[0]
    if not row_height:
        print(f"FAIL start_utilization: the row height of {args.layout} can't be found")
        return 1
    core_area = sum(row[2] - row[0] for row in layout.rows) * row_height
    missing = sorted({item["master"] for item in layout.components.values() if item["master"] not in sizes})
    if missing:
        print(f"FAIL start_utilization: no LEF size for {missing[:3]}")
        return 1
    area = sum(sizes[item["master"]][0] * sizes[item["master"]][1] for item in layout.components.values())
    utilization = 100.0 * area / core_area
    verdict = "PASS" if abs(utilization - args.target) <= args.tolerance else "FAIL"
    print(f"{verdict} start_utilization {utilization:.2f} % ({area:.1f} um2 over {core_area:.1f} um2 of rows, "
          f"target {args.target:g} +- {args.tolerance:g} points) {args.layout}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
