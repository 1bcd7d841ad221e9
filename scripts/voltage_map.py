#!/usr/bin/env python3
# Voltage map of one rail from sign-off's IR report

import argparse
import csv
import struct
import sys
import zlib

import numpy as np


def read_points(path):
    xs, ys, volts = [], [], []
    with open(path) as handle:
        for row in csv.DictReader(handle):
            xs.append(float(row["X location"]))
            ys.append(float(row["Y location"]))
            volts.append(float(row["Voltage"]))
    if not volts:
        sys.exit(f"voltage_map: no points in {path}")
    return np.array(xs), np.array(ys), np.array(volts)


def colour(fraction):
    """Blue for no drop through green and yellow to red for the largest."""
    stops = np.array([[0, 0, 160], [0, 160, 255], [0, 200, 0], [255, 230, 0], [220, 0, 0]], float)
    position = np.clip(fraction, 0.0, 1.0) * (len(stops) - 1)
    low = np.floor(position).astype(int).clip(0, len(stops) - 2)
    weight = (position - low)[..., None]
    return (stops[low] * (1 - weight) + stops[low + 1] * weight).astype(np.uint8)


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Draw a rail's static drop as a PNG, worst drop in red.")
    parser.add_argument("voltages", help="NET.voltage.csv of sign-off's ir check")
    parser.add_argument("--supply", type=float, default=1.2, help="nominal supply in volts")
    parser.add_argument("--ground", action="store_true", help="the rail is a ground: drop is the rise")
    parser.add_argument("--width", type=int, default=600, help="picture width in pixels")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    xs, ys, volts = read_points(args.voltages)
    drops = volts if args.ground else args.supply - volts
    span_x, span_y = xs.max() - xs.min(), ys.max() - ys.min()
    height = max(1, int(args.width * span_y / max(span_x, 1e-9)))
    columns = ((xs - xs.min()) / max(span_x, 1e-9) * (args.width - 1)).astype(int)
    rows = (height - 1 - (ys - ys.min()) / max(span_y, 1e-9) * (height - 1)).astype(int)

    # Keep the worst drop that falls on each pixel
    worst = np.full((height, args.width), np.nan)
    order = np.argsort(drops)
    worst[rows[order], columns[order]] = drops[order]
    largest = np.nanmax(worst)
    image = np.zeros((height, args.width, 3), np.uint8)
    filled = ~np.isnan(worst)
    image[filled] = colour(worst[filled] / largest if largest > 0 else worst[filled] * 0)
    write_png(args.output, image)
    print(f"voltage_map: {len(drops)} points, worst drop {largest * 1000:.2f} mV "
          f"({largest / args.supply * 100:.3f}%), {args.width} x {height} pixels in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
