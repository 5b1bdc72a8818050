#!/usr/bin/env python3

import argparse
import sys

from check_floorplan import Layout, read_lef_sizes


def main():
    parser = argparse.ArgumentParser(description="Channels between the partitions of the top")
    parser.add_argument("--def", dest="layout", required=True, help="placed or routed DEF of the top")
    parser.add_argument("--lef", required=True, help="abstract LEF of the partition")
    parser.add_argument("--master", default="d2d_module")
    parser.add_argument("--count", type=int, default=4, help="partition instances expected")
    parser.add_argument("--limit", type=float, default=12.0, help="widest channel in um (specification: 12)")
    args = parser.parse_args()

    sizes = read_lef_sizes([args.lef])
    layout = Layout(args.layout)
    if args.master not in sizes:
        print(f"FAIL channel_width: {args.lef} has no {args.master}")
        return 1
    width, height = sizes[args.master]
    partitions = [(item["location"], name) for name, item in layout.components.items()
                  if item["master"] == args.master and item["location"]]
    if len(partitions) != args.count:
        print(f"FAIL channel_width: {len(partitions)} placed {args.master}, expected {args.count}")
        return 1
    partitions.sort()
    channels = []
    for (west, west_name), (east, east_name) in zip(partitions, partitions[1:]):
        channel = east[0] - (west[0] + width)
        channels.append(channel)
        print(f"channel {west_name} to {east_name}: {channel:.3f} um")
    widest = max(channels)
    verdict = "PASS" if widest <= args.limit and min(channels) >= 0 else "FAIL"
    print(f"{verdict} channel_width {widest:.3f} um (narrowest {min(channels):.3f}, limit {args.limit:g} um) {args.layout}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
