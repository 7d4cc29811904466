#!/usr/bin/env python3
"""Where the detailed router's markers gather.

Reads a marker report of OpenROAD's detailed router (detailed_route
-output_drc) and prints the markers by kind and layer, then the tiles of
TILE um that hold the most, with the nets that appear there most often.
Fails on a report that it can't read in full.
"""
import argparse
import collections
import re
import sys

TYPE = re.compile(r"^\s*violation type:\s*(.+?)\s*$")
SOURCES = re.compile(r"^\s*srcs:\s*(.*)$")
BOX = re.compile(r"^\s*bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)\s*$")


def read_markers(path):
    markers = []
    current = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            if not line.strip():
                continue
            match = TYPE.match(line)
            if match:
                current = {"type": match.group(1), "sources": [], "box": None}
                markers.append(current)
                continue
            if current is None:
                raise SystemExit(f"{path}:{number}: a line before the first marker: {line.rstrip()}")
            match = SOURCES.match(line)
            if match:
                current["sources"] = match.group(1).split()
                continue
            match = BOX.match(line)
            if match:
                x1, y1, x2, y2 = (float(value) for value in match.group(1, 2, 3, 4))
                current["box"] = (x1, y1, x2, y2)
                current["layer"] = match.group(5)
                continue
            raise SystemExit(f"{path}:{number}: unparsed line: {line.rstrip()}")
    for marker in markers:
        if marker["box"] is None:
            raise SystemExit(f"{path}: a {marker['type']} marker has no box")
    return markers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--tile", type=float, default=50.0, help="tile edge in um")
    parser.add_argument("--top", type=int, default=15, help="tiles to list")
    arguments = parser.parse_args()

    markers = read_markers(arguments.report)
    print(f"{len(markers)} markers in {arguments.report}")
    kinds = collections.Counter((marker["type"], marker["layer"]) for marker in markers)
    for (kind, layer), count in kinds.most_common():
        print(f"  {count:6d}  {kind} on {layer}")

    tiles = collections.defaultdict(list)
    for marker in markers:
        x1, y1, x2, y2 = marker["box"]
        key = (int((x1 + x2) / 2 // arguments.tile), int((y1 + y2) / 2 // arguments.tile))
        tiles[key].append(marker)
    print(f"{len(tiles)} tiles of {arguments.tile:g} um hold markers; the fullest:")
    for (column, row), held in sorted(tiles.items(), key=lambda item: -len(item[1]))[:arguments.top]:
        layers = collections.Counter(marker["layer"] for marker in held)
        nets = collections.Counter(source for marker in held for source in marker["sources"])
        x = column * arguments.tile
        y = row * arguments.tile
        print(f"  x {x:7.0f}-{x + arguments.tile:<7.0f} y {y:6.0f}-{y + arguments.tile:<6.0f} {len(held):5d}  "
              + " ".join(f"{layer}:{count}" for layer, count in layers.most_common()))
        print("      " + ", ".join(f"{source} ({count})" for source, count in nets.most_common(4)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
