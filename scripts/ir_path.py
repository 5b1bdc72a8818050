#!/usr/bin/env python3

import argparse
import collections
import csv
import heapq
import re
import sys
import tomllib
from pathlib import Path

# SHEET AND CUT RESISTANCE
# Ohm a square from the platform's per-micron figures at minimum width (M5 to M7); M8 and M9 have no
# figure there and are taken as M7. Ohm a cut for the vias.
SHEET = {"M5": 0.463, "M6": 0.380, "M7": 0.401, "M8": 0.401, "M9": 0.401}
CUT = {"M5-M6": 11.8, "M6-M7": 8.2, "M7-M8": 8.2, "M8-M9": 6.3}
LAYERS = ("M5", "M6", "M7", "M8", "M9")


def stripes(def_path, net):
    """Widths and cut counts of the net's stripes and vias in the DEF, by layer and by via name."""
    widths, cuts, vias, special, current = collections.defaultdict(set), {}, {}, False, None
    for line in open(def_path):
        via = re.match(r"\s*- (\S+) \+ VIARULE \S+ \+ CUTSIZE .* \+ LAYERS (\S+) \S+ (\S+) .*\+ ROWCOL (\d+) (\d+)", line)
        if via:
            name, low, high, rows, columns = via.groups()
            vias[name] = (f"{low}-{high}", int(rows) * int(columns))
        if line.startswith("SPECIALNETS"):
            special = True
        elif line.startswith("END SPECIALNETS"):
            break
        elif special:
            name = re.match(r"\s*- (\S+)", line)
            if name:
                current = name.group(1)
            shape = re.search(r"(M\d) (\d+) \+ SHAPE STRIPE", line)
            if shape and current == net:
                widths[shape.group(1)].add(int(shape.group(2)) / 1000)
            placed = re.search(r"\+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) (\S+)\s*$", line)
            if placed and current == net and placed.group(3) in vias:
                kind, count = vias[placed.group(3)]
                cuts.setdefault(kind, set()).add(count)
    return widths, cuts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", type=Path, required=True, help="the sign-off run's folder")
    parser.add_argument("--net", required=True)
    parser.add_argument("--config", type=Path, required=True, help="the configuration with [power.sources]")
    parser.add_argument("--def", dest="def_path", type=Path, required=True)
    args = parser.parse_args()

    widths, cuts = stripes(args.def_path, args.net)
    for layer in LAYERS[1:]:
        if not widths.get(layer):
            sys.exit(f"FAIL no {args.net} stripes on {layer} in {args.def_path}")
    width = {layer: max(values) for layer, values in widths.items()}
    cut_count = {kind: min(values) for kind, values in cuts.items()}
    for kind in ("M6-M7", "M7-M8", "M8-M9"):
        if kind not in cut_count:
            sys.exit(f"FAIL no {kind} via arrays of {args.net} in {args.def_path}")

    # RESISTOR GRAPH
    # Each segment's drop is its current times its resistance. The drop of a node is the smallest sum of
    # drops over the paths from a feed point, which is the path that the current takes.
    graph = collections.defaultdict(list)
    path = args.run / "ir" / f"{args.net}.current.csv"
    if not path.exists():
        sys.exit(f"FAIL no {path}")
    with open(path) as handle:
        reader = csv.reader(handle)
        next(reader)
        for low, x0, y0, high, x1, y1, amps in reader:
            if low not in LAYERS or high not in LAYERS:
                continue
            x0, y0, x1, y1, amps = float(x0), float(y0), float(x1), float(y1), abs(float(amps))
            if low == high:
                kind = low
                ohms = SHEET[low] * (abs(x1 - x0) + abs(y1 - y0)) / width.get(low, 0.288)
            else:
                kind = f"{low}-{high}"
                ohms = CUT[kind] / cut_count.get(kind, 1)
            a, b = (low, round(x0, 3), round(y0, 3)), (high, round(x1, 3), round(y1, 3))
            graph[a].append((b, amps * ohms, kind))
            graph[b].append((a, amps * ohms, kind))
    if not graph:
        sys.exit(f"FAIL no segments read from {path}")

    config = tomllib.loads(args.config.read_text())
    feeds = [(x, y) for layer, x, y in config["power"]["sources"][args.net] if layer == "M9"]
    drop, before, queue = {}, {}, []
    for node in graph:
        if node[0] == "M9" and any(abs(node[1] - x) <= 0.8 and abs(node[2] - y) <= 0.8 for x, y in feeds):
            drop[node] = 0.0
            queue.append((0.0, node))
    if not queue:
        sys.exit("FAIL no node of the grid lies at a feed point")
    heapq.heapify(queue)
    while queue:
        volts, node = heapq.heappop(queue)
        if volts > drop[node]:
            continue
        for other, step, kind in graph[node]:
            if volts + step < drop.get(other, float("inf")):
                drop[other] = volts + step
                before[other] = (node, kind, step)
                heapq.heappush(queue, (volts + step, other))

    worst = max((node for node in drop if node[0] == "M6"), key=drop.get)
    split, node = collections.Counter(), worst
    while node in before:
        node, kind, step = before[node]
        split[kind] += step
    print(f"IRPATH {args.net} worst M6 node at ({worst[1]:.3f}, {worst[2]:.3f}) um: {drop[worst] * 1000:.2f} mV "
          f"from the feed points, through the grid only")
    for kind, volts in split.most_common():
        print(f"IRPATH {args.net} {kind:6s} {volts * 1000:6.2f} mV")
    print(f"IRPATH {args.net} widths " + ", ".join(f"{layer} {width[layer]:.3f} um" for layer in LAYERS[1:]
                                                  if layer in width)
          + "; cuts " + ", ".join(f"{kind} {count}" for kind, count in sorted(cut_count.items())))


if __name__ == "__main__":
    main()
