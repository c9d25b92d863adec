#!/usr/bin/env python3
"""Render the global router's congestion dump (gui::dump_heatmap Routing) as a PNG."""
import argparse
import csv
import struct
import zlib


def color(value):
    # Usage in percent: white at 0, yellow at 50, red at 90, dark red over 100.
    if value > 100.0:
        return (110, 0, 0)
    stops = [(0.0, (255, 255, 255)), (50.0, (250, 220, 60)), (90.0, (220, 40, 20)), (100.0, (150, 0, 0))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if value <= high:
            t = (value - low) / (high - low)
            return tuple(int(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(v for rgb in row for v in rgb) for row in pixels)

    def chunk(tag, data):
        body = tag + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                  + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("csv")
    parser.add_argument("png")
    parser.add_argument("--scale", type=float, default=4.0, help="pixels per micron")
    args = parser.parse_args()

    boxes = []
    with open(args.csv) as handle:
        for row in csv.reader(handle):
            try:
                x0, y0, x1, y1, value = (float(field) for field in row[:5])
            except ValueError:
                continue
            boxes.append((x0, y0, x1, y1, value))
    if not boxes:
        raise SystemExit(f"{args.csv}: no congestion data")

    left = min(b[0] for b in boxes)
    bottom = min(b[1] for b in boxes)
    width = int(round((max(b[2] for b in boxes) - left) * args.scale))
    height = int(round((max(b[3] for b in boxes) - bottom) * args.scale))
    pixels = [[(255, 255, 255)] * width for _ in range(height)]
    for x0, y0, x1, y1, value in boxes:
        rgb = color(value)
        for y in range(int((y0 - bottom) * args.scale), min(height, int((y1 - bottom) * args.scale))):
            row = pixels[height - 1 - y]
            for x in range(int((x0 - left) * args.scale), min(width, int((x1 - left) * args.scale))):
                row[x] = rgb
    write_png(args.png, pixels, width, height)
    values = [b[4] for b in boxes]
    print(f"congestion_picture: {len(boxes)} gcells, usage max {max(values):.1f}%, "
          f"{sum(v > 100.0 for v in values)} over 100%, {args.png} {width}x{height}")


if __name__ == "__main__":
    main()
