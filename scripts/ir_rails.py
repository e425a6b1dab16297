#!/usr/bin/env python3
# ============================================================================
# ir_rails.py    Worst static drop of each supply rail
# ============================================================================

# scripts/ir_rails.py IR_FOLDER [--max-mv VDD=9.3 --max-mv VSS=9.3]
# Exit status 1 when a rail is over its limit, 2 when an input can't be read.
# Both files must end in a newline and list the same instances, so that a
# file cut short fails even where the cut falls between two lines.
# The sign-off figure ir_drop_mv names only the worse rail, so this script
# holds each rail to its own limit.

import argparse
import csv
import os
import sys

RAILS = ("VDD", "VSS")
COLUMNS = ("Instance", "Terminal", "Layer", "X location", "Y location", "Voltage")


class InputError(Exception):
    pass


def open_table(path, columns, delimiter=","):
    if not os.path.isfile(path):
        raise InputError(f"{path} not found")
    with open(path, "rb") as handle:
        handle.seek(0, os.SEEK_END)
        if handle.tell() > 0:
            handle.seek(-1, os.SEEK_END)
            if handle.read(1) != b"\n":
                raise InputError(f"{path} ends inside a line")
    handle = open(path, newline="")
    reader = csv.reader(handle, delimiter=delimiter)
    header = next(reader, None)
    if header is None:
        raise InputError(f"{path} is empty")
    if tuple(column.strip() for column in header) != columns:
        raise InputError(f"{path}: unexpected header {header}")
    return handle, reader


def worst_drop(path, rail, supply):
    worst = None
    points = 0
    instances = set()
    handle, reader = open_table(path, COLUMNS)
    with handle:
        for row in reader:
            line = reader.line_num
            if len(row) != len(COLUMNS):
                raise InputError(f"{path}:{line}: {len(row)} fields, expected {len(COLUMNS)}")
            try:
                x = float(row[3])
                y = float(row[4])
                voltage = float(row[5])
            except ValueError:
                raise InputError(f"{path}:{line}: unreadable number in {row}")
            if not 0.0 <= voltage <= supply:
                raise InputError(f"{path}:{line}: voltage {voltage} outside 0 to {supply} V")
            drop = supply - voltage if rail == "VDD" else voltage
            points += 1
            instances.add(row[0])
            if worst is None or drop > worst[0]:
                worst = (drop, row[0], row[1], x, y)
    if points == 0:
        raise InputError(f"{path} holds no points")
    return worst, points, instances


def parse_limits(entries):
    limits = {}
    for entry in entries:
        rail, _, value = entry.partition("=")
        if rail not in RAILS or not value:
            raise InputError(f"--max-mv {entry}: expected RAIL=MV with RAIL one of {', '.join(RAILS)}")
        try:
            limits[rail] = float(value)
        except ValueError:
            raise InputError(f"--max-mv {entry}: {value} is not a number")
    return limits


# The IR scripts' common exit: body() returns the status; an unreadable or
# missing input prints NAME: ERROR and gives status 2.
def guarded(name, body, errors=()):
    try:
        return body()
    except (InputError, OSError, csv.Error, *errors) as error:
        print(f"{name}: ERROR {error}")
        return 2


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("ir_folder", help="signoff's ir folder with VDD.voltage.csv and VSS.voltage.csv")
    parser.add_argument("--supply", type=float, default=1.2, help="supply voltage in V")
    parser.add_argument("--max-mv", action="append", default=[], metavar="RAIL=MV",
                        help="limit of one rail's worst drop in mV")
    arguments = parser.parse_args()

    try:
        limits = parse_limits(arguments.max_mv)
        results = {}
        for rail in RAILS:
            path = os.path.join(arguments.ir_folder, f"{rail}.voltage.csv")
            results[rail] = worst_drop(path, rail, arguments.supply)
        unmatched = results["VDD"][2] ^ results["VSS"][2]
        if unmatched:
            raise InputError(f"{len(unmatched)} instances are in one rail's file only, "
                             f"such as {sorted(unmatched)[0]}")
    except (InputError, OSError, csv.Error) as error:
        print(f"ir_rails: ERROR {error}")
        return 2

    misses = 0
    print(f"{'rail':<4} {'points':>7} {'drop_mV':>8} {'drop_%':>7} {'limit_mV':>8} {'x_um':>8} {'y_um':>8}  at")
    for rail in RAILS:
        (drop, instance, terminal, x, y), points, _ = results[rail]
        millivolts = 1000.0 * drop
        limit = limits.get(rail)
        verdict = ""
        if limit is not None:
            verdict = "  pass" if millivolts <= limit else "  MISS"
            misses += millivolts > limit
        print(f"{rail:<4} {points:>7} {millivolts:>8.2f} {100.0 * drop / arguments.supply:>7.3f} "
              f"{'-' if limit is None else f'{limit:.2f}':>8} {x:>8.1f} {y:>8.1f}  {instance}/{terminal}{verdict}")
    if misses:
        print(f"ir_rails: FAIL, {misses} rail(s) over the limit")
        return 1
    if limits:
        print("ir_rails: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
