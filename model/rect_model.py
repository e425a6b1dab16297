#!/usr/bin/env python3
# ============================================================================
# rect_model.py    Bit-exact reference model of the rectifier
# ============================================================================

import argparse
import os
import random
import sys
from typing import NamedTuple

WIDTH        = 1280
MAX_HEIGHT   = 800
GRID_COLUMNS = 23
GRID_ROWS    = 16
GRID_POINTS  = GRID_COLUMNS * GRID_ROWS
GRID_SPACING = 64
GRID_BITS    = 6
WEIGHT_SCALE = 19
WINDOW_ABOVE = 4
WINDOW_BELOW = 5
LAST_COLUMN  = WIDTH - 1
VIRUS_COLUMN = 1275
VIRUS_ROWS   = 160


# ----------------------------------------------------------------------------
# Catmull-Rom weights
# ----------------------------------------------------------------------------

def catmull_rom_weights(f):
    cube = f * f * f
    square = f * f
    return (-cube + 128 * square - 4096 * f,
            3 * cube - 320 * square + 524288,
            -3 * cube + 256 * square + 4096 * f,
            cube - 64 * square)


WEIGHT_TABLE = tuple(catmull_rom_weights(f) for f in range(GRID_SPACING))


# ----------------------------------------------------------------------------
# Grid words
# ----------------------------------------------------------------------------

def to_signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def split_word(word):
    return to_signed16(word), to_signed16(word >> 16)


def make_word(offset_x, offset_y):
    return ((offset_y & 0xFFFF) << 16) | (offset_x & 0xFFFF)


def grid_address(i, j):
    return GRID_COLUMNS * j + i


def grid_from_function(offsets):
    words = [0] * GRID_POINTS
    for j in range(GRID_ROWS):
        for i in range(GRID_COLUMNS):
            offset_x, offset_y = offsets(i, j)
            words[grid_address(i, j)] = make_word(offset_x, offset_y)
    return words


# ----------------------------------------------------------------------------
# Spline passes
# ----------------------------------------------------------------------------

def vertical_pass(grid_words, row, weight_bits, table=WEIGHT_TABLE):
    weights = table[row & 63]
    ky = row >> 6
    shift = 25 - weight_bits
    half = 1 << (shift - 1)

    columns = []
    for i in range(GRID_COLUMNS):
        sum_x = 0
        sum_y = 0
        for k in range(4):
            offset_x, offset_y = split_word(grid_words[grid_address(i, ky + k)])
            sum_x += weights[k] * offset_x
            sum_y += weights[k] * offset_y
        columns.append(((sum_x + half) >> shift, (sum_y + half) >> shift))
    return columns


def horizontal_pass(columns, column, table=WEIGHT_TABLE):
    weights = table[column & 63]
    kx = column >> 6
    sum_x = 0
    sum_y = 0
    for k in range(4):
        sum_x += weights[k] * columns[kx + k][0]
        sum_y += weights[k] * columns[kx + k][1]
    half = 1 << (WEIGHT_SCALE - 1)
    return (sum_x + half) >> WEIGHT_SCALE, (sum_y + half) >> WEIGHT_SCALE


# ----------------------------------------------------------------------------
# Clamps and taps
# ----------------------------------------------------------------------------

class Taps(NamedTuple):
    x0: int
    x1: int
    ax: int
    y0: int
    y1: int
    ay: int
    row_clamped: bool


def source_taps(column, row, offset_x, offset_y, height, weight_bits):
    one = 1 << weight_bits
    source_x = column * one + offset_x
    source_y = row * one + offset_y
    row_clamped = (source_y < (row - WINDOW_ABOVE) * one
                   or source_y > (row + WINDOW_BELOW) * one)

    row_low = max(0, row - WINDOW_ABOVE)
    row_high = min(height - 1, row + WINDOW_BELOW)
    source_x = min(max(source_x, 0), LAST_COLUMN * one)
    source_y = min(max(source_y, row_low * one), row_high * one)

    x0 = source_x >> weight_bits
    y0 = source_y >> weight_bits
    x1 = x0 if x0 == LAST_COLUMN else x0 + 1
    y1 = y0 if y0 == row_high else y0 + 1
    return Taps(x0, x1, source_x & (one - 1), y0, y1, source_y & (one - 1),
                row_clamped)


def bilinear(p00, p01, p10, p11, ax, ay, weight_bits):
    one = 1 << weight_bits
    total = (p00 * (one - ax) * (one - ay)
             + p01 * ax * (one - ay)
             + p10 * (one - ax) * ay
             + p11 * ax * ay)
    return (total + (1 << (2 * weight_bits - 1))) >> (2 * weight_bits)


# ----------------------------------------------------------------------------
# Frames
# ----------------------------------------------------------------------------

class EyeFrame(NamedTuple):
    rows: list
    row_clamped: bool


class OutputFrame(NamedTuple):
    pixels: list
    row_clamp_left: bool
    row_clamp_right: bool


def rectify_eye(grid_words, frame, height, weight_bits=6, table=WEIGHT_TABLE):
    if not 1 <= height <= MAX_HEIGHT:
        raise ValueError(f"frame height {height} outside 1..{MAX_HEIGHT}")
    if not 5 <= weight_bits <= 7:
        raise ValueError(f"weight bits {weight_bits} outside 5..7")

    rows = []
    row_clamped = False
    for row in range(height):
        columns = vertical_pass(grid_words, row, weight_bits, table)
        output_row = []
        for column in range(WIDTH):
            offset_x, offset_y = horizontal_pass(columns, column, table)
            taps = source_taps(column, row, offset_x, offset_y, height, weight_bits)
            row_clamped = row_clamped or taps.row_clamped
            upper = frame[taps.y0]
            lower = frame[taps.y1]
            output_row.append(bilinear(upper[taps.x0], upper[taps.x1],
                                       lower[taps.x0], lower[taps.x1],
                                       taps.ax, taps.ay, weight_bits))
        rows.append(output_row)
    return EyeFrame(rows, row_clamped)


def rectify_frame(grid_left, grid_right, frame_left, frame_right, height,
                  weight_bits=6, table=WEIGHT_TABLE):
    left = rectify_eye(grid_left, frame_left, height, weight_bits, table)
    right = rectify_eye(grid_right, frame_right, height, weight_bits, table)
    pixels = []
    for left_row, right_row in zip(left.rows, right.rows):
        pixels.append([(r << 8) | l for l, r in zip(left_row, right_row)])
    return OutputFrame(pixels, left.row_clamped, right.row_clamped)


# ----------------------------------------------------------------------------
# Case grids
# ----------------------------------------------------------------------------

def identity_grid():
    return [0] * GRID_POINTS


def shift_grid(offset_x, offset_y):
    return grid_from_function(lambda i, j: (offset_x, offset_y))


def random_grid(generator, range_x, range_y):
    return grid_from_function(lambda i, j: (generator.randint(-range_x, range_x),
                                            generator.randint(-range_y, range_y)))


def checker_sign(i, j):
    return 1 if (i + j) % 2 == 0 else -1


def virus_excess(magnitudes, rows, weight_bits):
    grid = grid_from_function(lambda i, j: (checker_sign(i, j) * magnitudes[i], 0))
    limit = VIRUS_COLUMN << weight_bits
    excess = {}
    for row in rows:
        columns = vertical_pass(grid, row, weight_bits)
        for column in range(VIRUS_COLUMN + 1):
            offset_x, _ = horizontal_pass(columns, column)
            source = (column << weight_bits) + offset_x
            over = max(-source, source - limit, 0)
            if over:
                excess[column] = max(excess.get(column, 0), over)
    return excess


def virus_grid(weight_bits):
    # Vertical offsets alternate +-2.5 rows, the most that can never leave the
    # row window. Horizontal magnitudes start from the room to the nearer image
    # edge and shrink where a source column of outputs 0..1275 leaves 0..1275.
    magnitudes = []
    for i in range(GRID_COLUMNS):
        position = GRID_SPACING * (i - 1)
        room = min(position, VIRUS_COLUMN - position)
        magnitudes.append(max(0, min(32767, room * GRID_SPACING)))

    for _ in range(1000):
        excess = virus_excess(magnitudes, (0, GRID_SPACING), weight_bits)
        if not excess:
            excess = virus_excess(magnitudes, range(2 * GRID_SPACING), weight_bits)
        if not excess:
            break
        steps = [0] * GRID_COLUMNS
        for column, over in excess.items():
            weights = WEIGHT_TABLE[column & 63]
            first = column >> 6
            shares = [abs(weights[k]) * magnitudes[first + k] for k in range(4)]
            total = sum(shares) or 1
            for k in range(4):
                if shares[k]:
                    step = (over * shares[k] << (GRID_BITS + WEIGHT_SCALE - weight_bits)) \
                        // (total * abs(weights[k])) + 1
                    steps[first + k] = max(steps[first + k], step)
        magnitudes = [max(0, m - step) for m, step in zip(magnitudes, steps)]
    else:
        raise RuntimeError("virus grid did not settle")

    return grid_from_function(lambda i, j: (checker_sign(i, j) * magnitudes[i],
                                            checker_sign(i, j) * VIRUS_ROWS))


# ----------------------------------------------------------------------------
# Case images
# ----------------------------------------------------------------------------

def noise_image(generator, height):
    return [[generator.randrange(256) for _ in range(WIDTH)] for _ in range(height)]


def ramp_image(height, phase):
    return [[(x + 3 * y + phase) & 0xFF for x in range(WIDTH)] for y in range(height)]


# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------

def write_hex(path, values, digits):
    with open(path, "w") as stream:
        for value in values:
            stream.write(f"{value:0{digits}x}\n")


def write_case(folder, grid_left, grid_right, frame_left, frame_right, height,
               weight_bits, description):
    os.makedirs(folder, exist_ok=True)
    output = rectify_frame(grid_left, grid_right, frame_left, frame_right,
                           height, weight_bits)

    write_hex(os.path.join(folder, "grid_left.hex"), grid_left, 8)
    write_hex(os.path.join(folder, "grid_right.hex"), grid_right, 8)
    write_hex(os.path.join(folder, "input_left.hex"),
              [p for row in frame_left[:height] for p in row], 2)
    write_hex(os.path.join(folder, "input_right.hex"),
              [p for row in frame_right[:height] for p in row], 2)
    write_hex(os.path.join(folder, "expected.hex"),
              [p for row in output.pixels for p in row], 4)

    with open(os.path.join(folder, "case.txt"), "w") as stream:
        for key, value in description.items():
            stream.write(f"{key} {value}\n")
        stream.write(f"height {height}\n")
        stream.write(f"weight_bits {weight_bits}\n")
        stream.write(f"row_clamp_left {int(output.row_clamp_left)}\n")
        stream.write(f"row_clamp_right {int(output.row_clamp_right)}\n")
    return output


def main(argv=None):
    parser = argparse.ArgumentParser(
        description="Write one rectifier case as hex files for a testbench.",
        epilog="Files: grid_left.hex and grid_right.hex (368 words, point (i, j) "
               "at line 23j+i), input_left.hex and input_right.hex (H x 1280 "
               "pixels by rows), expected.hex (H x 1280 match_pixel words, "
               "right eye in bits 15:8), case.txt (height, weight_bits and "
               "expected row_clamp flags).")
    parser.add_argument("folder")
    parser.add_argument("--height", type=int, default=16)
    parser.add_argument("--weight-bits", type=int, default=6, choices=(5, 6, 7))
    parser.add_argument("--grid", default="random",
                        choices=("identity", "shift", "random", "virus"))
    parser.add_argument("--shift-x", type=int, default=0,
                        help="shift grid x offset, 1/64 pixel")
    parser.add_argument("--shift-y", type=int, default=0,
                        help="shift grid y offset, 1/64 pixel")
    parser.add_argument("--range-x", type=int, default=64 * 64,
                        help="random grid x offsets, 1/64 pixel")
    parser.add_argument("--range-y", type=int, default=VIRUS_ROWS,
                        help="random grid y offsets, 1/64 pixel")
    parser.add_argument("--image", default="noise", choices=("noise", "ramp"))
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args(argv)

    generator = random.Random(arguments.seed)
    if arguments.grid == "identity":
        grid_left = identity_grid()
        grid_right = identity_grid()
    elif arguments.grid == "shift":
        grid_left = shift_grid(arguments.shift_x, arguments.shift_y)
        grid_right = shift_grid(-arguments.shift_x, arguments.shift_y)
    elif arguments.grid == "random":
        grid_left = random_grid(generator, arguments.range_x, arguments.range_y)
        grid_right = random_grid(generator, arguments.range_x, arguments.range_y)
    else:
        grid_left = virus_grid(arguments.weight_bits)
        grid_right = [make_word(-x, -y) for x, y in map(split_word, grid_left)]

    if arguments.image == "noise":
        frame_left = noise_image(generator, arguments.height)
        frame_right = noise_image(generator, arguments.height)
    else:
        frame_left = ramp_image(arguments.height, 0)
        frame_right = ramp_image(arguments.height, 128)

    description = {"grid": arguments.grid, "image": arguments.image,
                   "seed": arguments.seed}
    output = write_case(arguments.folder, grid_left, grid_right, frame_left,
                        frame_right, arguments.height, arguments.weight_bits,
                        description)
    print(f"wrote {arguments.folder}: {arguments.height} rows, "
          f"row_clamp {int(output.row_clamp_left)} {int(output.row_clamp_right)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
