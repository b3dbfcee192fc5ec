#!/usr/bin/env python3
# ----------------------------------------------------------------------
# drop_map.py
# Static drop map of both rails as a PNG
# ----------------------------------------------------------------------
"""Draws the static drop of VDD and VSS from the sign-off ir check's
voltage files, side by side, on a colour scale from no drop (blue) to
the 3% limit (red). Places above the limit are drawn white.

usage: drop_map.py IR_FOLDER OUT.png [LIMIT_PCT]
"""

import csv
import re
import struct
import sys
import zlib

PIXELS_PER_UM = 2
GAP = 8


def supply_volts(log_path):
    with open(log_path) as log:
        for line in log:
            match = re.match(r"\s*Supply voltage\s*:\s*([0-9.eE+-]+)", line)
            if match:
                return float(match.group(1))
    raise SystemExit(f"drop_map: no supply voltage in {log_path}")


def read_nodes(path):
    nodes = []
    with open(path) as table:
        for row in csv.DictReader(table):
            if row["Layer"] != "M1":
                continue
            nodes.append((float(row["X location"]), float(row["Y location"]),
                          float(row["Voltage"]), row["Instance"].endswith("u_macro")))
    if not nodes:
        raise SystemExit(f"drop_map: no M1 nodes in {path}")
    return nodes


def colour(fraction):
    if fraction > 1.0:
        return (255, 255, 255)
    fraction = max(0.0, fraction)
    # blue, cyan, green, yellow, red
    stops = [(0, 0, 160), (0, 200, 255), (0, 200, 0), (255, 230, 0), (220, 0, 0)]
    position = fraction * (len(stops) - 1)
    index = min(int(position), len(stops) - 2)
    local = position - index
    low, high = stops[index], stops[index + 1]
    return tuple(int(low[k] + (high[k] - low[k]) * local) for k in range(3))


def rail_image(nodes, supply, is_ground, limit_pct, width, height):
    drops = [[None] * width for _ in range(height)]
    worst = (0.0, 0.0, 0.0)
    # A macro is one node of the solve, drawn as a square
    for x, y, volts, is_macro in nodes:
        drop = volts if is_ground else supply - volts
        pct = 100.0 * drop / supply
        if pct > worst[0]:
            worst = (pct, x, y)
        column = min(width - 1, int(x * PIXELS_PER_UM))
        row = min(height - 1, height - 1 - int(y * PIXELS_PER_UM))
        reach = 3 if is_macro else 0
        for near_row in range(max(0, row - reach), min(height, row + reach + 1)):
            for near_column in range(max(0, column - reach), min(width, column + reach + 1)):
                if is_macro or drops[near_row][near_column] is None or pct > drops[near_row][near_column]:
                    drops[near_row][near_column] = pct
    pixels = []
    for row in drops:
        pixels.append([(40, 40, 40) if pct is None else colour(pct / limit_pct) for pct in row])
    return pixels, worst


def write_png(path, pixels):
    height = len(pixels)
    width = len(pixels[0])
    raw = b"".join(b"\x00" + bytes(channel for pixel in row for channel in pixel) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) not in (3, 4):
        raise SystemExit(__doc__)
    folder, out_path = sys.argv[1], sys.argv[2]
    limit_pct = float(sys.argv[3]) if len(sys.argv) == 4 else 3.0

    # The ground solve reports a supply of zero, so both rails are
    # taken against the VDD supply
    supply = supply_volts(f"{folder}/VDD.log")
    if supply <= 0.0:
        raise SystemExit(f"drop_map: supply of {supply} V in {folder}/VDD.log")
    panels = []
    for net, is_ground in (("VDD", False), ("VSS", True)):
        nodes = read_nodes(f"{folder}/{net}.voltage.csv")
        width = int(max(node[0] for node in nodes) * PIXELS_PER_UM) + 2
        height = int(max(node[1] for node in nodes) * PIXELS_PER_UM) + 2
        pixels, worst = rail_image(nodes, supply, is_ground, limit_pct, width, height)
        panels.append(pixels)
        print(f"{net} worst drop {worst[0]:.2f}% at ({worst[1]:.1f}, {worst[2]:.1f}) um, "
              f"limit {limit_pct:g}%")

    height = max(len(panel) for panel in panels)
    rows = []
    for index in range(height):
        row = []
        for number, panel in enumerate(panels):
            if number:
                row.extend([(255, 255, 255)] * GAP)
            width = len(panel[0])
            row.extend(panel[index] if index < len(panel) else [(255, 255, 255)] * width)
        rows.append(row)

    # Scale bar along the bottom, no drop to the limit
    bar_width = len(rows[0])
    for _ in range(GAP):
        rows.append([(255, 255, 255)] * bar_width)
    for _ in range(10):
        rows.append([colour(column / (bar_width - 1)) for column in range(bar_width)])
    write_png(out_path, rows)


if __name__ == "__main__":
    main()
