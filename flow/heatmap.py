"""Draw the global router's congestion table as a PNG, worst layer per bin."""

import argparse
import csv
import struct
import sys
import zlib


def colour(value):
    """Blue at 0%, green at 50%, yellow at 80%, red at 100% and beyond."""
    stops = [(0.0, (20, 30, 120)), (50.0, (40, 170, 60)), (80.0, (240, 220, 40)), (100.0, (220, 30, 30))]
    if value >= stops[-1][0]:
        return stops[-1][1]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if value <= high:
            share = (value - low) / (high - low)
            return tuple(round(a + share * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return stops[0][1]


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        png.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="CSV from gui::dump_heatmap: x0, y0, x1, y1 in um and the usage in percent")
    parser.add_argument("--out", required=True)
    parser.add_argument("--pixels-per-um", type=float, default=4.0)
    args = parser.parse_args()

    bins = []
    with open(args.table) as table:
        rows = csv.reader(table)
        header = next(rows, None)
        if not header or header[0].strip() != "x0":
            sys.exit(f"{args.table} is not a heat map table")
        for row in rows:
            try:
                x0, y0, x1, y1, value = (float(field) for field in row[:5])
            except ValueError:
                sys.exit(f"unreadable row in {args.table}: {row}")
            bins.append((x0, y0, x1, y1, value))
    if not bins:
        sys.exit(f"no congestion bins in {args.table}")

    left = min(b[0] for b in bins)
    bottom = min(b[1] for b in bins)
    width = max(1, round((max(b[2] for b in bins) - left) * args.pixels_per_um))
    height = max(1, round((max(b[3] for b in bins) - bottom) * args.pixels_per_um))
    rows = [bytearray(3 * width) for _ in range(height)]
    for x0, y0, x1, y1, value in bins:
        rgb = bytes(colour(value))
        first = round((x0 - left) * args.pixels_per_um)
        last = max(first + 1, round((x1 - left) * args.pixels_per_um))
        for y in range(round((y0 - bottom) * args.pixels_per_um), max(1, round((y1 - bottom) * args.pixels_per_um))):
            if 0 <= y < height:
                rows[height - 1 - y][3 * first:3 * min(last, width)] = rgb * (min(last, width) - first)
    write_png(args.out, width, height, rows)

    worst = max(b[4] for b in bins)
    over = sum(1 for b in bins if b[4] > 100.0)
    print(f"{len(bins)} bins, worst {worst:.1f}%, {over} over 100%, map {args.out}")


if __name__ == "__main__":
    main()
