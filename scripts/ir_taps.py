#!/usr/bin/env python3
# ============================================================================
# ir_taps.py    Current through each supply tap at the virus load
# ============================================================================

# scripts/ir_taps.py IR_FOLDER [--limits signoff/maltase_rect.limits.toml]
# The sign-off's IR analysis feeds each rail only at the locked landing
# points, each an 8 x 8 um pin around its point. A tap's current is the sum of
# the currents of the grid segments that leave that pin: one node inside the
# box, the other outside. The segments' currents in NET.current.csv carry no
# direction, so the sum is the tap's current only while all of them flow
# away from the tap, which holds at a source; the sum over a rail's taps is
# printed beside the rail's current into its rails and macro pins for a
# cross-check. Exit status 2 on an unreadable file or a tap with no segment.

import argparse
import os
import sys
import tomllib

from ir_rails import InputError, guarded, open_table

RAILS = ("VDD", "VSS")
HALF_BOX = 4.0


def read_sources(path):
    if not os.path.isfile(path):
        raise InputError(f"{path} not found")
    with open(path, "rb") as handle:
        limits = tomllib.load(handle)
    try:
        sources = limits["power"]["sources"]
        return {rail: [(entry[0], float(entry[1]), float(entry[2])) for entry in sources[rail]] for rail in RAILS}
    except (KeyError, IndexError, TypeError, ValueError) as error:
        raise InputError(f"{path}: no readable [power] sources for VDD and VSS ({error})")


def tap_currents(path, taps):
    columns = ("Node0 Layer", "Node0 X location", "Node0 Y location",
               "Node1 Layer", "Node1 X location", "Node1 Y location", "Current")
    handle, reader = open_table(path, columns)
    sums = [0.0] * len(taps)
    counts = [0] * len(taps)
    segments = 0

    def inside(tap, layer, x, y):
        return layer == tap[0] and abs(x - tap[1]) <= HALF_BOX and abs(y - tap[2]) <= HALF_BOX

    with handle:
        for row in reader:
            if len(row) != len(columns):
                raise InputError(f"{path}:{reader.line_num}: {len(row)} fields, expected {len(columns)}")
            try:
                x0, y0, x1, y1, amperes = (float(row[index]) for index in (1, 2, 4, 5, 6))
            except ValueError:
                raise InputError(f"{path}:{reader.line_num}: unreadable number")
            segments += 1
            for index, tap in enumerate(taps):
                if inside(tap, row[0], x0, y0) != inside(tap, row[3], x1, y1):
                    sums[index] += abs(amperes)
                    counts[index] += 1
    if segments == 0:
        raise InputError(f"{path} holds no segments")
    return sums, counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("ir_folder", help="signoff's ir folder with VDD.current.csv and VSS.current.csv")
    parser.add_argument("--limits", default="signoff/maltase_rect.limits.toml", help="locked limits with the sources")
    arguments = parser.parse_args()

    def body():
        sources = read_sources(arguments.limits)
        for rail in RAILS:
            taps = sources[rail]
            sums, counts = tap_currents(os.path.join(arguments.ir_folder, f"{rail}.current.csv"), taps)
            print(f"{rail}: tap (um)              segments  current_mA")
            for tap, amperes, count in zip(taps, sums, counts):
                if count == 0:
                    raise InputError(f"{rail} tap at ({tap[1]}, {tap[2]}) on {tap[0]}: no grid segment leaves it")
                print(f"{rail}: ({tap[1]:7.1f}, {tap[2]:7.1f}) {tap[0]:<10} {count:>5} {1000 * amperes:>10.1f}")
            print(f"{rail}: total {1000 * sum(sums):.1f} mA")
        return 0

    return guarded("ir_taps", body, (tomllib.TOMLDecodeError,))


if __name__ == "__main__":
    sys.exit(main())
