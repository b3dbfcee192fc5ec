#!/usr/bin/env python3
"""Bin the detailed router's markers by type, layer and 10 um tile.

Reads an OpenROAD -output_drc report and prints the counts per type and
layer, then the tiles with the most markers, so that a cluster points at
its cause (a channel, a macro edge, a power strap).

Usage: marker_map.py REPORT [TILE_UM]
"""
import collections
import re
import sys

BOX = re.compile(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)")


def main():
    path = sys.argv[1]
    tile = float(sys.argv[2]) if len(sys.argv) > 2 else 10.0
    kinds = collections.Counter()
    tiles = collections.Counter()
    tile_kinds = collections.defaultdict(collections.Counter)
    kind = None
    count = 0
    with open(path) as report:
        for line in report:
            if line.startswith("violation type:"):
                kind = line.split(":", 1)[1].strip()
                continue
            match = BOX.search(line)
            if match:
                if kind is None:
                    sys.exit(f"{path}: box without a violation type: {line.strip()}")
                x1, y1, x2, y2 = (float(v) for v in match.groups()[:4])
                layer = match.group(5)
                key = (int((x1 + x2) / 2 // tile), int((y1 + y2) / 2 // tile))
                kinds[(kind, layer)] += 1
                tiles[key] += 1
                tile_kinds[key][f"{kind}/{layer}"] += 1
                count += 1
                kind = None
    if count == 0:
        sys.exit(f"{path}: no markers parsed")
    print(f"{count} markers")
    for (kind, layer), n in kinds.most_common():
        print(f"  {n:6d}  {kind:24s} {layer}")
    print(f"tiles of {tile:g} um with the most markers (x0, y0 in um)")
    for key, n in tiles.most_common(25):
        top = ", ".join(f"{k} {v}" for k, v in tile_kinds[key].most_common(3))
        print(f"  ({key[0] * tile:6.1f}, {key[1] * tile:6.1f})  {n:5d}  {top}")


if __name__ == "__main__":
    main()
