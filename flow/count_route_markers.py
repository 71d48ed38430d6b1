#!/usr/bin/env python3
"""Count a detailed route's violation markers by place, type and layer.

Reads one of the router's DRC reports (``detailed_route -output_drc``, one per
reported pass) and prints the markers per rule and layer, the count inside each
named area, and the squares of SQUARE um with the most markers. A report only,
for finding where a route stays crowded.

    flow/count_route_markers.py REPORT [--square 10] [--top 8] [--area NAME X0 Y0 X1 Y1 ...]

It stops with an error on a line that it cannot read, so that a changed report
format is not counted as an empty one.
"""
import argparse
import collections
import re
import sys

TYPE = re.compile(r"^violation type: (.+)$")
SRCS = re.compile(r"^\s+srcs:(.*)$")
BBOX = re.compile(r"^\s+bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)$")


def read(path):
    markers = []
    kind = None
    nets = []
    with open(path) as report:
        for number, line in enumerate(report, 1):
            line = line.rstrip("\n")
            if not line.strip():
                continue
            match = TYPE.match(line)
            if match:
                kind = match.group(1)
                nets = []
                continue
            match = SRCS.match(line)
            if match and kind is not None:
                nets = [s for s in match.group(1).split() if s]
                continue
            match = BBOX.match(line)
            if match and kind is not None:
                x0, y0, x1, y1 = (float(v) for v in match.group(1, 2, 3, 4))
                markers.append((kind, match.group(5), (x0 + x1) / 2, (y0 + y1) / 2, nets))
                kind = None
                continue
            sys.exit(f"{path}:{number}: unread line: {line}")
    return markers


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report")
    parser.add_argument("--square", type=float, default=10.0)
    parser.add_argument("--top", type=int, default=8)
    parser.add_argument("--area", nargs=5, action="append", default=[], metavar=("NAME", "X0", "Y0", "X1", "Y1"))
    args = parser.parse_args()

    markers = read(args.report)
    print(f"{args.report}: {len(markers)} markers")
    layers = sorted({m[1] for m in markers}, key=lambda l: (len(l), l))
    kinds = collections.Counter((m[0], m[1]) for m in markers)
    print("  " + f"{'rule':22s}" + "".join(f"{l:>7s}" for l in layers))
    for kind in sorted({m[0] for m in markers}):
        print("  " + f"{kind:22s}" + "".join(f"{kinds[(kind, l)]:7d}" for l in layers))
    for name, *box in args.area:
        x0, y0, x1, y1 = (float(v) for v in box)
        inside = [m for m in markers if x0 <= m[2] < x1 and y0 <= m[3] < y1]
        clock = sum(1 for m in inside if any("clk" in n for n in m[4]))
        supply = sum(1 for m in inside if any(n in ("net:VDD", "net:VSS") for n in m[4]))
        print(f"  area {name} (x {x0:g} to {x1:g}, y {y0:g} to {y1:g}): {len(inside)} markers, "
              f"{clock} with a clock net, {supply} with a supply net")
    squares = collections.Counter((int(m[2] // args.square), int(m[3] // args.square)) for m in markers)
    print(f"  squares of {args.square:g} um with the most markers:")
    for (i, j), count in squares.most_common(args.top):
        print(f"    x {i * args.square:7.1f} y {j * args.square:7.1f}: {count}")


if __name__ == "__main__":
    main()
