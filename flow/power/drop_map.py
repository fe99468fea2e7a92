#!/usr/bin/env python3
"""Drop map of one supply net from the sign-off run's voltage table, as a PPM picture."""

import argparse
import csv
import sys

import numpy


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--voltages", required=True, help="NET.voltage.csv of the ir check")
    parser.add_argument("--supply", type=float, default=0.7, help="nominal supply in volts")
    parser.add_argument("--ground", action="store_true", help="the net is a ground, so the drop is its rise")
    parser.add_argument("--step", type=float, default=1.0, help="bin size in um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    points = []
    with open(args.voltages) as table:
        for row in csv.DictReader(table):
            points.append((float(row["X location"]), float(row["Y location"]), float(row["Voltage"])))
    if not points:
        sys.exit(f"no voltages in {args.voltages}")
    data = numpy.array(points)
    drop = data[:, 2] if args.ground else args.supply - data[:, 2]
    drop_pct = 100.0 * drop / args.supply

    # Worst drop in each bin, north up
    columns = int(data[:, 0].max() / args.step) + 1
    rows = int(data[:, 1].max() / args.step) + 1
    worst = numpy.full((rows, columns), numpy.nan)
    for x, y, value in zip(data[:, 0], data[:, 1], drop_pct):
        row, column = rows - 1 - int(y / args.step), int(x / args.step)
        if numpy.isnan(worst[row, column]) or value > worst[row, column]:
            worst[row, column] = value

    # Green at no drop, red at the worst, black where nothing is connected
    top = numpy.nanmax(worst)
    scale = numpy.nan_to_num(worst / top, nan=-1.0)
    picture = numpy.zeros((rows, columns, 3), dtype=numpy.uint8)
    known = scale >= 0
    picture[..., 0] = numpy.where(known, 255 * numpy.clip(2 * scale, 0, 1), 0)
    picture[..., 1] = numpy.where(known, 255 * numpy.clip(2 - 2 * scale, 0, 1), 0)
    with open(args.out, "wb") as out:
        out.write(f"P6 {columns} {rows} 255\n".encode())
        out.write(picture.tobytes())
    print(f"worst drop {top:.2f}% of {args.supply} V, {len(points)} points, {columns} x {rows} bins")


if __name__ == "__main__":
    main()
