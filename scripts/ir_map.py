#!/usr/bin/env python3
# ============================================================================
# ir_map.py    Static IR drop map from the sign-off voltages
# ============================================================================

import argparse
import csv
import struct
import sys
import zlib

import numpy


def read_drop(path, supply, ground):
    points = []
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            voltage = float(row["Voltage"])
            drop = supply - voltage if not ground else voltage
            points.append((float(row["X location"]), float(row["Y location"]), drop))
    if not points:
        sys.exit(f"ir_map: no points in {path}")
    return numpy.array(points)


def colour(values):
    # Blue through green and yellow to red
    stops = numpy.array([[0, 0, 160], [0, 170, 80], [240, 220, 0], [220, 0, 0]], dtype=float)
    position = numpy.clip(values, 0.0, 1.0) * (len(stops) - 1)
    low = numpy.floor(position).astype(int).clip(0, len(stops) - 2)
    fraction = (position - low)[..., None]
    return (stops[low] * (1 - fraction) + stops[low + 1] * fraction).astype(numpy.uint8)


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
    parser = argparse.ArgumentParser()
    parser.add_argument("voltages", help="VDD.voltage.csv or VSS.voltage.csv from signoff's ir folder")
    parser.add_argument("picture")
    parser.add_argument("--supply", type=float, default=1.2)
    parser.add_argument("--ground", action="store_true", help="the file holds a ground net")
    parser.add_argument("--pixel", type=float, default=10.0, help="um per pixel")
    parser.add_argument("--red-mv", type=float, help="drop drawn red, so that maps share one scale "
                        "(default: the map's own worst drop)")
    arguments = parser.parse_args()

    points = read_drop(arguments.voltages, arguments.supply, arguments.ground)
    x, y, drop = points[:, 0], points[:, 1], points[:, 2]
    width = int(numpy.ceil(x.max() / arguments.pixel)) + 1
    height = int(numpy.ceil(y.max() / arguments.pixel)) + 1

    # Worst drop in each pixel; pixels without a rail point stay dark grey
    worst = numpy.full((height, width), numpy.nan)
    columns = (x / arguments.pixel).astype(int)
    rows = height - 1 - (y / arguments.pixel).astype(int)
    order = numpy.argsort(drop)
    worst[rows[order], columns[order]] = drop[order]

    scale = numpy.nanmax(worst) if arguments.red_mv is None else arguments.red_mv / 1000.0
    if scale <= 0:
        sys.exit(f"ir_map: scale {scale} V is not positive")
    image = numpy.full((height, width, 3), 40, dtype=numpy.uint8)
    filled = ~numpy.isnan(worst)
    image[filled] = colour(worst[filled] / scale)
    write_png(arguments.picture, image)

    index = int(numpy.argmax(drop))
    print(f"ir_map: {len(drop)} points, worst drop {1000 * drop[index]:.2f} mV "
          f"({100 * drop[index] / arguments.supply:.3f}% of {arguments.supply} V) "
          f"at ({x[index]:.1f}, {y[index]:.1f}) um; red is {1000 * scale:.2f} mV")


if __name__ == "__main__":
    main()
