#!/usr/bin/env python3
"""Split a static IR drop over the supply stack, from an analysis's segment currents.

The analysis writes each resistor of a supply net with its current, but no node
voltages. Voltages are rebuilt from the sources: each node takes the highest
voltage that any path from a source can give it when every segment drops I*R.
In a network of sources and loads that equals the solved voltage, because the
path that follows the current drops exactly that much. Segment resistances come
from the layout's special wires and vias and from sheet and cut resistances
given on the command line.
"""

import argparse
import csv
import heapq
import math
import re
import sys
from collections import defaultdict

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
CUT_OF = {("M%d" % n, "M%d" % (n + 1)): "V%d" % n for n in range(1, 9)}


def parse_resistances(text):
    table = {}
    for item in text.split(","):
        name, value = item.split("=")
        table[name.strip()] = float(value)
    return table


def read_def(path, nets):
    """Return the widths of special wires and the cut counts of special vias."""
    units = 1000
    widths = defaultdict(list)
    vias = {}
    cuts = {}
    section = None
    current_net = None
    via_pattern = re.compile(r"^\s*-\s+(\S+)\s.*ROWCOL\s+(\d+)\s+(\d+)")
    shape_pattern = re.compile(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s*\+\s*SHAPE\s+\S+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(.*)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("VIAS"):
                section = "vias"
            elif line.startswith("SPECIALNETS"):
                section = "special"
            elif line.startswith("END VIAS") or line.startswith("END SPECIALNETS"):
                section = None
            elif section == "vias":
                match = via_pattern.match(line)
                if match:
                    vias[match.group(1)] = int(match.group(2)) * int(match.group(3))
                elif line.strip().startswith("-"):
                    name = line.split()[1]
                    vias[name] = max(1, len(re.findall(r"RECT V\d", line)))
            elif section == "special":
                stripped = line.strip()
                if stripped.startswith("- "):
                    current_net = stripped.split()[1]
                    continue
                if current_net not in nets:
                    continue
                match = shape_pattern.search(line)
                if not match:
                    continue
                layer, width, x0, y0, rest = match.groups()
                x0 = int(x0) / units
                y0 = int(y0) / units
                point = re.match(r"\(\s*(\S+)\s+(\S+)\s*\)", rest.strip())
                if point:
                    x1 = x0 if point.group(1) == "*" else int(point.group(1)) / units
                    y1 = y0 if point.group(2) == "*" else int(point.group(2)) / units
                    half = int(width) / units / 2
                    widths[layer].append((min(x0, x1) - half, min(y0, y1) - half,
                                          max(x0, x1) + half, max(y0, y1) + half, int(width) / units))
                else:
                    name = rest.strip().split()[0] if rest.strip() else ""
                    if name in vias:
                        cuts[(layer, round(x0, 4), round(y0, 4))] = vias[name]
    return widths, cuts


class WidthIndex:
    """Finds the width of the special wire under a segment, by a coarse grid of buckets."""

    def __init__(self, boxes, bucket=20.0):
        self.bucket = bucket
        self.cells = defaultdict(list)
        for box in boxes:
            x0, y0, x1, y1, _ = box
            for i in range(int(x0 // bucket), int(x1 // bucket) + 1):
                for j in range(int(y0 // bucket), int(y1 // bucket) + 1):
                    self.cells[(i, j)].append(box)

    def width(self, x0, y0, x1, y1):
        mx, my = (x0 + x1) / 2, (y0 + y1) / 2
        horizontal = abs(x1 - x0) >= abs(y1 - y0)
        for box in self.cells.get((int(mx // self.bucket), int(my // self.bucket)), []):
            bx0, by0, bx1, by1, width = box
            if bx0 - 1e-3 <= mx <= bx1 + 1e-3 and by0 - 1e-3 <= my <= by1 + 1e-3:
                runs_horizontal = (bx1 - bx0) >= (by1 - by0)
                if runs_horizontal == horizontal:
                    return width
        return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--current", required=True, help="NET.current.csv of the analysis")
    parser.add_argument("--def", dest="def_file", required=True, help="the analysed layout")
    parser.add_argument("--net", required=True)
    parser.add_argument("--volts", type=float, required=True)
    parser.add_argument("--sheet", required=True, help="ohm a square, as M1=1.268,M2=...")
    parser.add_argument("--cut", required=True, help="ohm a cut, as V1=17.2,...")
    parser.add_argument("--pin-width", type=float, required=True,
                        help="width of the hardened blocks' supply pins, for wires that lie on no special wire")
    parser.add_argument("--sources", required=True,
                        help="file of feed boxes, one 'LAYER x0 y0 x1 y1' a line, in um")
    parser.add_argument("--probe", action="append", default=[],
                        help="NAME:x0:y0:x1:y1, a region whose worst node is traced back to a source")
    parser.add_argument("--check", action="append", default=[],
                        help="LAYER:x:y:volts, a node voltage that the analysis reported, to compare")
    parser.add_argument("--tolerance", type=float, default=0.15,
                        help="largest accepted error of a checked drop, as a fraction")
    args = parser.parse_args()

    sheet = parse_resistances(args.sheet)
    cut = parse_resistances(args.cut)
    widths, cuts = read_def(args.def_file, {args.net})
    index = {layer: WidthIndex(boxes) for layer, boxes in widths.items()}

    # NETWORK
    nodes = {}
    names = []
    edges = defaultdict(list)
    layer_of = []
    position = []
    unresolved = 0

    def node(layer, x, y):
        key = (layer, x, y)
        if key not in nodes:
            nodes[key] = len(names)
            names.append(key)
            layer_of.append(layer)
            position.append((float(x), float(y)))
        return nodes[key]

    with open(args.current) as handle:
        reader = csv.reader(handle)
        header = next(reader)
        if len(header) != 7 or header[-1] != "Current":
            sys.exit("error: unexpected header in %s: %s" % (args.current, header))
        for row in reader:
            if len(row) != 7:
                sys.exit("error: unparsed line in %s: %s" % (args.current, row))
            layer0, x0, y0, layer1, x1, y1, amps = row
            a = node(layer0, x0, y0)
            b = node(layer1, x1, y1)
            amps = float(amps)
            fx0, fy0, fx1, fy1 = float(x0), float(y0), float(x1), float(y1)
            if layer0 == layer1:
                length = abs(fx1 - fx0) + abs(fy1 - fy0)
                width = index[layer0].width(fx0, fy0, fx1, fy1) if layer0 in index else None
                if width is None:
                    width = args.pin_width
                    unresolved += 1
                ohms = sheet[layer0] * length / width
                kind = layer0
            else:
                low, high = sorted([layer0, layer1], key=LAYER_ORDER.index)
                via = CUT_OF.get((low, high))
                if via is None:
                    sys.exit("error: segment between %s and %s is no via" % (low, high))
                count = cuts.get((low, round(fx0, 4), round(fy0, 4)))
                if count is None:
                    count = cuts.get((high, round(fx0, 4), round(fy0, 4)), 1)
                ohms = cut[via] / count
                kind = via
            edges[a].append((b, amps, ohms, kind))
            edges[b].append((a, amps, ohms, kind))

    # SOURCES
    feeds = []
    with open(args.sources) as handle:
        for line in handle:
            if not line.strip():
                continue
            layer, x0, y0, x1, y1 = line.split()
            feeds.append((layer, float(x0), float(y0), float(x1), float(y1)))
    starts = [i for i, (layer, x, y) in enumerate(names)
              if any(layer == f[0] and f[1] <= float(x) <= f[3] and f[2] <= float(y) <= f[4] for f in feeds)]
    if not starts:
        sys.exit("error: no node of %s lies on a source" % args.net)

    # VOLTAGES
    drop = [math.inf] * len(names)
    parent = [None] * len(names)
    queue = []
    for start in starts:
        drop[start] = 0.0
        queue.append((0.0, start))
    heapq.heapify(queue)
    while queue:
        value, here = heapq.heappop(queue)
        if value > drop[here]:
            continue
        for there, amps, ohms, kind in edges[here]:
            candidate = value + amps * ohms
            if candidate < drop[there]:
                drop[there] = candidate
                parent[there] = (here, amps, ohms, kind)
                heapq.heappush(queue, (candidate, there))

    worst = max(drop)
    print("net %s: %d nodes, %d segments, %d on hardened pins, worst rebuilt drop %.2f mV (%.3f %%)"
          % (args.net, len(names), sum(len(e) for e in edges.values()) // 2, unresolved,
             worst * 1e3, 100 * worst / args.volts))

    failed = False
    for item in args.check:
        layer, x, y, volts = item.split(":")
        key = (layer, x, y)
        if key not in nodes:
            sys.exit("error: checked node %s is not in the network" % (key,))
        rebuilt = drop[nodes[key]]
        reported = args.volts - float(volts) if args.net.upper().startswith("VDD") else float(volts)
        error = abs(rebuilt - reported) / reported if reported else math.inf
        status = "ok" if error <= args.tolerance else "MISMATCH"
        failed |= status != "ok"
        print("check %s (%s, %s): reported %.2f mV, rebuilt %.2f mV, %s" % (layer, x, y, reported * 1e3, rebuilt * 1e3, status))

    for item in args.probe:
        name, x0, y0, x1, y1 = item.split(":")
        x0, y0, x1, y1 = map(float, (x0, y0, x1, y1))
        inside = [i for i in range(len(names)) if x0 <= position[i][0] <= x1 and y0 <= position[i][1] <= y1
                  and drop[i] < math.inf]
        if not inside:
            sys.exit("error: probe %s holds no node" % name)
        node_index = max(inside, key=lambda i: drop[i])
        by_kind = defaultdict(float)
        through = defaultdict(float)
        steps = []
        walker = node_index
        while parent[walker] is not None:
            previous, amps, ohms, kind = parent[walker]
            by_kind[kind] += amps * ohms
            through[kind] = max(through[kind], amps)
            steps.append((names[walker], amps, ohms, kind))
            walker = previous
        layer, x, y = names[node_index]
        print("\nprobe %s: worst node %s (%s, %s), drop %.2f mV (%.3f %%), fed from %s (%s, %s)"
              % (name, layer, x, y, drop[node_index] * 1e3, 100 * drop[node_index] / args.volts, *names[walker]))
        totals = defaultdict(float)
        for here in inside:
            for there, amps, ohms, kind in edges[here]:
                if kind.startswith("V") and there > here and x0 <= position[there][0] <= x1 \
                        and y0 <= position[there][1] <= y1:
                    totals[kind] += amps
        print("  vias inside the region carry in all: " +
              ", ".join("%s %.2f mA" % (kind, totals[kind] * 1e3) for kind in sorted(totals, reverse=True)))
        print("  %-4s %9s %12s" % ("part", "drop mV", "peak mA"))
        for kind in sorted(by_kind, key=lambda k: -LAYER_ORDER.index(k) if k in LAYER_ORDER else
                           -LAYER_ORDER.index("M" + k[1:]) - 0.5):
            print("  %-4s %9.2f %12.3f" % (kind, by_kind[kind] * 1e3, through[kind] * 1e3))
        print("  voltages from the feed down:")
        total = 0.0
        for key, amps, ohms, kind in reversed(steps):
            total += amps * ohms
            print("    %-3s %-4s (%s, %s)  %.2f mV below the feed, %.3f mA through %.3f ohm"
                  % (key[0], kind, key[1], key[2], total * 1e3, amps * 1e3, ohms))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
