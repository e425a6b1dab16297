#!/usr/bin/env python3
# ============================================================================
# ir_hotspots.py    Static IR hot spots by tile, with clock buffers
# ============================================================================

# scripts/ir_hotspots.py IR_FOLDER ROUTED_DEF [--tile 100] [--top 10]
# The current files list each grid segment with the current through it, in
# A and without its direction. A tile's cell current is taken as the current
# of the via stacks down to its Metal1 rails. Near a tap the rails also carry
# current on to the next stacks, so there it overstates the tile's own draw.
# Current into macro pins is left out, since their Metal4 pins carry current
# past the macro as well as into it.
# With --power (sign-off's power/instances.tsv of the same run), each hot box
# also gets the power of its cells at the virus load and the clock buffers'
# share of that power, which is their share of the box's current.

import argparse
import csv
import fnmatch
import os
import re
import sys

from ir_rails import InputError, guarded, open_table

RAILS = ("VDD", "VSS")
CLOCK_NAMES = ("clkbuf_*", "clk_trunk_*", "clk_tap_*", "*_pad*")


def read_number(path, reader, text):
    try:
        return float(text)
    except ValueError:
        raise InputError(f"{path}:{reader.line_num}: unreadable number {text!r}")


# ----------------------------------------------------------------------------
# Sign-off files
# ----------------------------------------------------------------------------

def read_drops(path, rail, supply):
    columns = ("Instance", "Terminal", "Layer", "X location", "Y location", "Voltage")
    handle, reader = open_table(path, columns)
    points = []
    with handle:
        for row in reader:
            if len(row) != len(columns):
                raise InputError(f"{path}:{reader.line_num}: {len(row)} fields, expected {len(columns)}")
            x = read_number(path, reader, row[3])
            y = read_number(path, reader, row[4])
            voltage = read_number(path, reader, row[5])
            drop = supply - voltage if rail == "VDD" else voltage
            points.append((x, y, drop, row[0]))
    if not points:
        raise InputError(f"{path} holds no points")
    return points


# Each stack from Metal2 down to a rail appears as one Metal1 to Metal2
# segment, so the current of those segments is what the rails deliver.
def read_stack_currents(path):
    columns = ("Node0 Layer", "Node0 X location", "Node0 Y location",
               "Node1 Layer", "Node1 X location", "Node1 Y location", "Current")
    handle, reader = open_table(path, columns)
    stacks = []
    segments = 0
    with handle:
        for row in reader:
            if len(row) != len(columns):
                raise InputError(f"{path}:{reader.line_num}: {len(row)} fields, expected {len(columns)}")
            current = read_number(path, reader, row[6])
            segments += 1
            if {row[0], row[3]} == {"Metal1", "Metal2"}:
                x = read_number(path, reader, row[4] if row[3] == "Metal2" else row[1])
                y = read_number(path, reader, row[5] if row[3] == "Metal2" else row[2])
                stacks.append((x, y, abs(current)))
    if segments == 0:
        raise InputError(f"{path} holds no segments")
    if not stacks:
        raise InputError(f"{path} holds no Metal1 to Metal2 segment")
    return stacks


# ----------------------------------------------------------------------------
# Routed DEF
# ----------------------------------------------------------------------------

def def_statements(path, section):
    inside = False
    statement = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if not inside:
                if stripped.startswith(section + " "):
                    inside = True
                continue
            if stripped.startswith("END " + section):
                return
            statement.append(stripped)
            if stripped.endswith(";"):
                yield " ".join(statement)
                statement = []
    raise InputError(f"{path}: no complete {section} section")


def read_def(path):
    if not os.path.isfile(path):
        raise InputError(f"{path} not found")
    units = None
    die = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                die = [int(value) for value in match.groups()]
            if line.startswith("COMPONENTS"):
                break
    if units is None or die is None:
        raise InputError(f"{path}: no UNITS or DIEAREA")

    instances = {}
    placed = re.compile(r"^- (\S+) (\S+) .*\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)")
    for statement in def_statements(path, "COMPONENTS"):
        match = placed.match(statement)
        if match:
            name, master, x, y = match.groups()
            instances[name.replace("\\", "")] = (master, int(x) / units, int(y) / units)
        elif not re.match(r"^- \S+ \S+ .*;$", statement):
            raise InputError(f"{path}: unreadable component {statement[:80]}")
    if not instances:
        raise InputError(f"{path}: no placed components")

    clock_instances = set()
    for statement in def_statements(path, "NETS"):
        head = statement.split(" + ", 1)
        if not re.search(r"\+ USE CLOCK\b", statement):
            continue
        for instance, _ in re.findall(r"\( (\S+) (\S+) \)", head[0]):
            if instance != "PIN":
                clock_instances.add(instance.replace("\\", ""))
    return [value / units for value in die], instances, clock_instances


def read_power(path, instances):
    columns = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
    handle, reader = open_table(path, columns, delimiter="\t")
    power = {}
    unknown = 0
    with handle:
        for row in reader:
            if len(row) != len(columns):
                raise InputError(f"{path}:{reader.line_num}: {len(row)} fields, expected {len(columns)}")
            name = row[0].replace("\\", "")
            watts = read_number(path, reader, row[5])
            if name in instances:
                power[name] = watts
            else:
                unknown += 1
    if not power:
        raise InputError(f"{path}: no instance of the DEF")
    return power, unknown


def is_clock_buffer(name, master, clock_instances):
    if not master.startswith("sg13g2_buf_"):
        return False
    return name in clock_instances or any(fnmatch.fnmatchcase(name, pattern) for pattern in CLOCK_NAMES)


# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------

def tile_of(x, y, die, tile):
    return int((x - die[0]) // tile), int((y - die[1]) // tile)


def hot_clusters(worst, threshold):
    hot = {key for key, value in worst.items() if value[0] >= threshold}
    clusters = []
    while hot:
        seed = hot.pop()
        members = [seed]
        frontier = [seed]
        while frontier:
            column, row = frontier.pop()
            for step_x in (-1, 0, 1):
                for step_y in (-1, 0, 1):
                    neighbour = (column + step_x, row + step_y)
                    if neighbour in hot:
                        hot.remove(neighbour)
                        members.append(neighbour)
                        frontier.append(neighbour)
        clusters.append(members)
    return sorted(clusters, key=lambda members: -max(worst[key][0] for key in members))


def report_rail(rail, points, stacks, die, instances, clock_instances, power, arguments):
    tile = arguments.tile
    worst = {}
    for x, y, drop, name in points:
        key = tile_of(x, y, die, tile)
        if key not in worst or drop > worst[key][0]:
            worst[key] = (drop, x, y, name)
    current = {}
    for x, y, amperes in stacks:
        key = tile_of(x, y, die, tile)
        current[key] = current.get(key, 0.0) + amperes
    cells = {}
    clocks = {}
    for name, (master, x, y) in instances.items():
        if master.startswith(("sg13g2_fill_", "sg13g2_decap_", "sg13g2_antenna")):
            continue
        key = tile_of(x, y, die, tile)
        cells[key] = cells.get(key, 0) + 1
        if is_clock_buffer(name, master, clock_instances):
            clocks.setdefault(key, []).append(master)

    rail_worst = max(value[0] for value in worst.values())
    total_current = sum(amperes for _, _, amperes in stacks)
    print(f"{rail}: worst {1000 * rail_worst:.2f} mV ({100 * rail_worst / arguments.supply:.3f}%), "
          f"{len(points)} pins, {1000 * total_current:.1f} mA into the rails, {tile:g} um tiles")
    print(f"{'tile_um':<22} {'drop_mV':>7} {'worst_at_um':>15} {'cell_mA':>7} {'cells':>6} "
          f"{'clkbuf':>6} {'share_%':>7} {'buf_16':>6}  worst pin")

    def row(key):
        drop, x, y, name = worst[key]
        x0 = die[0] + key[0] * tile
        y0 = die[1] + key[1] * tile
        region = f"{x0:.0f},{y0:.0f}-{x0 + tile:.0f},{y0 + tile:.0f}"
        count = cells.get(key, 0)
        buffers = clocks.get(key, [])
        share = 100.0 * len(buffers) / count if count else 0.0
        large = sum(1 for master in buffers if master == "sg13g2_buf_16")
        print(f"{region:<22} {1000 * drop:>7.2f} {f'({x:.0f}, {y:.0f})':>15} {1000 * current.get(key, 0.0):>7.2f} "
              f"{count:>6} {len(buffers):>6} {share:>7.1f} {large:>6}  {name}")

    for key in sorted(worst, key=lambda key: -worst[key][0])[:arguments.top]:
        row(key)

    threshold = arguments.hot_fraction * rail_worst
    print(f"{rail} hot spots, tiles at {100 * arguments.hot_fraction:.0f}% of the worst drop or more:")
    for members in hot_clusters(worst, threshold):
        columns = [key[0] for key in members]
        rows = [key[1] for key in members]
        x0 = die[0] + min(columns) * tile
        y0 = die[1] + min(rows) * tile
        x1 = die[0] + (max(columns) + 1) * tile
        y1 = die[1] + (max(rows) + 1) * tile
        peak = max(worst[key][0] for key in members)
        amperes = sum(current.get(key, 0.0) for key in members)
        count = sum(cells.get(key, 0) for key in members)
        buffers = sum(len(clocks.get(key, [])) for key in members)
        share = 100.0 * buffers / count if count else 0.0
        print(f"  box {x0:.0f} {y0:.0f} {x1:.0f} {y1:.0f}  {len(members)} tiles, peak {1000 * peak:.2f} mV, "
              f"{1000 * amperes:.2f} mA, {buffers} clock buffers of {count} cells ({share:.1f}%)")
        if power is not None:
            keys = set(members)
            box_w = 0.0
            clock_w = 0.0
            for name, watts in power.items():
                master, x, y = instances[name]
                if tile_of(x, y, die, tile) not in keys:
                    continue
                box_w += watts
                if is_clock_buffer(name, master, clock_instances):
                    clock_w += watts
            part = 100.0 * clock_w / box_w if box_w else 0.0
            print(f"    power {1000 * box_w:.2f} mW ({1000 * box_w / arguments.supply:.2f} mA), "
                  f"clock buffers {1000 * clock_w:.2f} mW ({part:.1f}%)")
    print()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("ir_folder", help="signoff's ir folder")
    parser.add_argument("def_file", help="routed DEF of the same database")
    parser.add_argument("--tile", type=float, default=100.0, help="tile size in um")
    parser.add_argument("--top", type=int, default=10, help="tiles listed per rail")
    parser.add_argument("--hot-fraction", type=float, default=0.85,
                        help="share of the rail's worst drop from which a tile is hot")
    parser.add_argument("--supply", type=float, default=1.2)
    parser.add_argument("--power", help="sign-off's power/instances.tsv of the same run")
    arguments = parser.parse_args()

    def body():
        die, instances, clock_instances = read_def(arguments.def_file)
        power = None
        if arguments.power:
            power, unknown = read_power(arguments.power, instances)
            print(f"power: {len(power)} instances, {1000 * sum(power.values()):.2f} mW, "
                  f"{unknown} names not in the DEF")
        for rail in RAILS:
            points = read_drops(os.path.join(arguments.ir_folder, f"{rail}.voltage.csv"), rail, arguments.supply)
            stacks = read_stack_currents(os.path.join(arguments.ir_folder, f"{rail}.current.csv"))
            report_rail(rail, points, stacks, die, instances, clock_instances, power, arguments)
        return 0

    return guarded("ir_hotspots", body)


if __name__ == "__main__":
    sys.exit(main())
