#!/usr/bin/env python3

import argparse
import re
import sys
from collections import Counter

from check_floorplan import Layout, centroid, spare_clusters, standard_cells

FLOP = re.compile(r"^(DFF|SDF)")

# Control logic of each level, as patterns on instance names
CONTROL = {
    "d2d_module": [r"^u_link_fsm\.", r"^u_module_regs\.counter", r"^u_rx_lanes\.g_lane\["],
    "d2d_adapter": [r"^u_slice\d+\.u_power_mgr\.", r"^u_slice\d+\.u_sb_engine\.", r"^u_slice\d+\.u_hold_queue\.",
                    r"^u_ahb_slave\."],
}


def main():
    parser = argparse.ArgumentParser(description="Spare cells of one level and their reach from its control registers")
    parser.add_argument("--def", dest="layout", required=True, help="placed or routed DEF of one level")
    parser.add_argument("--control", action="append",
                        help="pattern of control register names, repeatable (default per level: the design's control units)")
    parser.add_argument("--max-distance", type=float, required=True,
                        help="largest Manhattan distance in um from a control register to the nearest cluster")
    parser.add_argument("--min-share", type=float, default=1.0, help="smallest share of spares in percent of standard cells")
    args = parser.parse_args()

    layout = Layout(args.layout)
    with open(args.layout) as handle:
        design = re.search(r"^DESIGN\s+(\S+)\s*;", handle.read(), re.M)
    level = design.group(1) if design else "unknown"
    patterns = [re.compile(text) for text in (args.control or CONTROL.get(level, []))]
    if not patterns:
        print(f"FAIL spare_report {level}: no control register patterns for this design, give --control")
        return 1

    # Spares by cell type
    spares, ties = spare_clusters(layout)
    names = [name for members in spares.values() for name in members]
    if not names:
        print(f"FAIL spare_report {level}: no spares (no spare_<cluster>_<n> instance) in {args.layout}")
        return 1
    for master, count in sorted(Counter(layout.components[name]["master"] for name in names).items()):
        print(f"SPARES {level} {master} {count}")
    tie_names = [name for members in ties.values() for name in members]
    for master, count in sorted(Counter(layout.components[name]["master"] for name in tie_names).items()):
        print(f"SPARES {level} tie {master} {count}")
    cells = len(standard_cells(layout))
    share = 100.0 * len(names) / cells if cells else 0.0
    print(f"SPARES {level} total {len(names)} in {len(spares)} clusters, {share:.2f} % of {cells} standard cells "
          f"(spares and ties counted, taps and fill left out)")

    # Reach from the control registers
    centres = {cluster: centroid(layout, members) for cluster, members in spares.items()}
    centres = {cluster: point for cluster, point in centres.items() if point}
    unplaced = sorted(set(spares) - set(centres))
    if unplaced:
        print(f"FAIL spare_report {level}: clusters {unplaced} have no placed cell")
        return 1
    registers = [(name, item["location"]) for name, item in layout.components.items()
                 if FLOP.match(item["master"]) and not name.startswith("spare_")
                 and any(pattern.search(name) for pattern in patterns)]
    if not registers:
        print(f"FAIL spare_report {level}: no control register matches {[pattern.pattern for pattern in patterns]}")
        return 1
    if any(location is None for _, location in registers):
        print(f"FAIL spare_report {level}: control registers not placed")
        return 1
    worst = None
    for name, (x, y) in registers:
        cluster, distance = min(((cluster, abs(x - cx) + abs(y - cy)) for cluster, (cx, cy) in centres.items()),
                                key=lambda item: item[1])
        if worst is None or distance > worst[2]:
            worst = (name, cluster, distance)
    print(f"SPARES {level} control registers {len(registers)}, farthest {worst[0]} {worst[2]:.1f} um from cluster "
          f"{worst[1]} (Manhattan, cell origin to the centroid of the cluster's cell origins)")

    verdict = "PASS" if worst[2] <= args.max_distance and share >= args.min_share else "FAIL"
    print(f"{verdict} spare_report {level} farthest control register {worst[2]:.1f} um (limit {args.max_distance:g} um), "
          f"spares {share:.2f} % (at least {args.min_share:g} %) {args.layout}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
