#!/usr/bin/env python3
"""Static IR drop map

Draws the sign-off's node voltages of both rails as a heat map (PNG), one
panel per rail, on a scale from no drop (blue) to the limit (red), with the
bump feed points in white. Prints the worst drop of each rail for the run
record. The limit itself is judged by the sign-off's ir check, not here.
"""
import argparse
import csv
import struct
import sys
import tomllib
import zlib


def colour(fraction):
    fraction = max(0.0, min(1.0, fraction))
    stops = [(0.0, (20, 40, 160)), (0.33, (30, 170, 200)), (0.6, (240, 220, 40)), (1.0, (220, 20, 20))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            mix = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * mix) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def read_drops(path, supply, ground):
    drops = []
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        for row in reader:
            volts = float(row["Voltage"])
            drop = volts if ground else supply - volts
            drops.append((float(row["X location"]), float(row["Y location"]), drop, row["Instance"]))
    if not drops:
        raise SystemExit(f"ir_map: no nodes in {path}")
    return drops


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(channel for pixel in row for channel in pixel) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir", required=True, help="folder with VDD.voltage.csv and VSS.voltage.csv")
    parser.add_argument("--config", required=True, help="sign-off configuration with power.sources")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--limit-pct", type=float, default=2.4, help="drop drawn in red")
    parser.add_argument("--die", type=float, nargs=2, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--pixel", type=float, default=0.5, help="um per pixel")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.config, "rb") as handle:
        sources = tomllib.load(handle).get("power", {}).get("sources", {})
    limit = args.supply * args.limit_pct / 100.0
    columns = int(args.die[0] / args.pixel) + 1
    rows = int(args.die[1] / args.pixel) + 1
    gap = 8
    pixels = [[(60, 60, 60)] * (2 * columns + gap) for _ in range(rows)]

    # Draw each rail's worst drop per pixel
    for panel, net in enumerate(("VDD", "VSS")):
        drops = read_drops(f"{args.ir}/{net}.voltage.csv", args.supply, net == "VSS")
        worst = [[None] * columns for _ in range(rows)]
        for x, y, drop, _ in drops:
            column, row = int(x / args.pixel), int(y / args.pixel)
            if 0 <= column < columns and 0 <= row < rows:
                if worst[row][column] is None or drop > worst[row][column]:
                    worst[row][column] = drop
        offset = panel * (columns + gap)
        for row in range(rows):
            for column in range(columns):
                if worst[row][column] is not None:
                    pixels[rows - 1 - row][offset + column] = colour(worst[row][column] / limit)
        for _, x, y in sources.get(net, []):
            column, row = int(x / args.pixel), int(y / args.pixel)
            if 0 <= column < columns and 0 <= row < rows:
                pixels[rows - 1 - row][offset + column] = (255, 255, 255)
        top = max(drops, key=lambda item: item[2])
        ordered = sorted(item[2] for item in drops)
        percentile = ordered[int(0.99 * (len(ordered) - 1))]
        print(f"ir_map: {net} worst {100 * top[2] / args.supply:.3f}% ({1000 * top[2]:.1f} mV) at "
              f"{top[3]} ({top[0]:.2f}, {top[1]:.2f}) um, 99th percentile {100 * percentile / args.supply:.3f}%, "
              f"{len(drops)} nodes")

    write_png(args.out, 2 * columns + gap, rows, pixels)
    print(f"ir_map: wrote {args.out} ({2 * columns + gap} x {rows} pixels, VDD left, VSS right)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
