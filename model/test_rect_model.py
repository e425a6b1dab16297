#!/usr/bin/env python3
# ============================================================================
# test_rect_model.py    Property checks of the reference model
# ============================================================================

import argparse
import math
import os
import random
import subprocess
import sys
import tempfile
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import rect_model as model

WEIGHT_BITS = (5, 6, 7)
HEIGHT      = 13
failures    = []


def check(condition, message):
    if not condition:
        failures.append(message)
        print(f"FAIL {message}")


def offsets_at(grid, row, weight_bits, table, columns=range(model.WIDTH)):
    passed = model.vertical_pass(grid, row, weight_bits, table)
    return {column: model.horizontal_pass(passed, column, table) for column in columns}


# ----------------------------------------------------------------------------
# Weight table
# ----------------------------------------------------------------------------

def check_weights(table):
    for f in range(model.GRID_SPACING):
        check(sum(table[f]) == 1 << model.WEIGHT_SCALE,
              f"weights of f={f} sum to {sum(table[f])}")
    check(table[0] == (0, 1 << model.WEIGHT_SCALE, 0, 0), "weights of f=0 are not a unit tap")
    for f in range(1, model.GRID_SPACING):
        mirrored = tuple(reversed(table[model.GRID_SPACING - f]))
        check(table[f] == mirrored, f"weights of f={f} are not the mirror of f={64 - f}")


# ----------------------------------------------------------------------------
# Bilinear filter
# ----------------------------------------------------------------------------

def check_bilinear(weight_bits):
    one = 1 << weight_bits
    for value in (0, 1, 127, 255):
        for ax in range(one):
            for ay in range(one):
                result = model.bilinear(value, value, value, value, ax, ay, weight_bits)
                if result != value:
                    check(False, f"WB={weight_bits} flat taps {value} at ({ax},{ay}) give {result}")
                    return
    check(model.bilinear(0, 255, 0, 255, one // 2, 0, weight_bits) == 128,
          f"WB={weight_bits} half-way tap does not round up")


# ----------------------------------------------------------------------------
# Identity and whole-pixel shifts
# ----------------------------------------------------------------------------

def check_identity(weight_bits, table, generator):
    frame = model.noise_image(generator, HEIGHT)
    grid = model.identity_grid()
    result = model.rectify_eye(grid, frame, HEIGHT, weight_bits, table)
    check(result.rows == frame, f"WB={weight_bits} identity grid changes the image")
    check(not result.row_clamped, f"WB={weight_bits} identity grid flags a row clamp")


def check_shift(weight_bits, table, generator):
    frame = model.noise_image(generator, HEIGHT)
    for shift_x, shift_y in ((1, 0), (-3, 2), (7, -4), (-2, 5), (0, -1)):
        grid = model.shift_grid(shift_x * model.GRID_SPACING, shift_y * model.GRID_SPACING)
        result = model.rectify_eye(grid, frame, HEIGHT, weight_bits, table)
        expected = []
        for row in range(HEIGHT):
            source_row = frame[min(max(row + shift_y, 0), HEIGHT - 1)]
            expected.append([source_row[min(max(x + shift_x, 0), model.LAST_COLUMN)]
                             for x in range(model.WIDTH)])
        check(result.rows == expected,
              f"WB={weight_bits} shift ({shift_x},{shift_y}) is not a shifted image")
        check(not result.row_clamped,
              f"WB={weight_bits} shift ({shift_x},{shift_y}) flags a row clamp")


def check_clamps(weight_bits, table, generator):
    frame = model.noise_image(generator, HEIGHT)

    grid = model.shift_grid(model.GRID_SPACING // 2, 0)
    result = model.rectify_eye(grid, frame, HEIGHT, weight_bits, table)
    expected = [[(row[x] + row[min(x + 1, model.LAST_COLUMN)] + 1) >> 1
                 for x in range(model.WIDTH)] for row in frame]
    check(result.rows == expected, f"WB={weight_bits} half-pixel shift is wrong at some column")

    grid = model.shift_grid(0, model.GRID_SPACING // 2)
    result = model.rectify_eye(grid, frame, HEIGHT, weight_bits, table)
    expected = [[(frame[r][x] + frame[min(r + 1, HEIGHT - 1)][x] + 1) >> 1
                 for x in range(model.WIDTH)] for r in range(HEIGHT)]
    check(result.rows == expected, f"WB={weight_bits} half-row shift is wrong at some row")

    for shift_y, limit in ((-288, lambda r: max(0, r - 4)), (352, lambda r: min(HEIGHT - 1, r + 5))):
        grid = model.shift_grid(0, shift_y)
        result = model.rectify_eye(grid, frame, HEIGHT, weight_bits, table)
        expected = [frame[limit(r)] for r in range(HEIGHT)]
        check(result.rows == expected, f"WB={weight_bits} row shift {shift_y}/64 is not clamped to the window")
        check(result.row_clamped, f"WB={weight_bits} row shift {shift_y}/64 does not flag a row clamp")


# ----------------------------------------------------------------------------
# Rounding against the textbook basis
# ----------------------------------------------------------------------------

def textbook_weights(f):
    t = Fraction(f, model.GRID_SPACING)
    return ((-t ** 3 + 2 * t ** 2 - t) / 2,
            (3 * t ** 3 - 5 * t ** 2 + 2) / 2,
            (-3 * t ** 3 + 4 * t ** 2 + t) / 2,
            (t ** 3 - t ** 2) / 2)


def nearest(value):
    return math.floor(value + Fraction(1, 2))


def check_rounding(weight_bits, table, generator):
    grid = model.random_grid(generator, 32767, 32767)
    scale = 1 << weight_bits
    for row in generator.sample(range(model.MAX_HEIGHT), 12):
        columns = model.vertical_pass(grid, row, weight_bits, table)
        weights = textbook_weights(row & 63)
        for i in range(model.GRID_COLUMNS):
            points = [model.split_word(grid[model.grid_address(i, (row >> 6) + k)]) for k in range(4)]
            for component in (0, 1):
                exact = sum(w * p[component] for w, p in zip(weights, points)) * scale / 64
                if columns[i][component] != nearest(exact):
                    check(False, f"WB={weight_bits} vertical pass misrounds at row {row}, column {i}")
                    return
        for column in generator.sample(range(model.WIDTH), 64):
            offsets = model.horizontal_pass(columns, column, table)
            weights = textbook_weights(column & 63)
            for component in (0, 1):
                exact = sum(w * columns[(column >> 6) + k][component] for k, w in enumerate(weights))
                if offsets[component] != nearest(exact):
                    check(False, f"WB={weight_bits} horizontal pass misrounds at ({column},{row})")
                    return


# ----------------------------------------------------------------------------
# Linear ramp of grid offsets
# ----------------------------------------------------------------------------

def ramp_offset(i, j):
    return 37 * i - 53 * j + 101, -11 * i + 29 * j - 300


def check_ramp(weight_bits, table):
    grid = model.grid_from_function(ramp_offset)
    scale = 1 << (2 * model.GRID_BITS)

    for j in range(1, model.GRID_ROWS - 3):
        row = model.GRID_SPACING * (j - 1)
        offsets = offsets_at(grid, row, weight_bits, table)
        for column, (offset_x, offset_y) in offsets.items():
            i_position = column + model.GRID_SPACING
            # Exact ramp value in 2^-WB pixel, as a fraction over 64 * 64
            exact_x = (37 * i_position - 53 * model.GRID_SPACING * j
                       + 101 * model.GRID_SPACING) << weight_bits
            exact_y = (-11 * i_position + 29 * model.GRID_SPACING * j
                       - 300 * model.GRID_SPACING) << weight_bits
            if column % model.GRID_SPACING == 0:
                point_x, point_y = ramp_offset(column // model.GRID_SPACING + 1, j)
                want_x = (point_x << weight_bits) + 32 >> model.GRID_BITS
                want_y = (point_y << weight_bits) + 32 >> model.GRID_BITS
                if (offset_x, offset_y) != (want_x, want_y):
                    check(False, f"WB={weight_bits} ramp at grid point ({column},{row}) "
                                 f"gives {offset_x},{offset_y} for {want_x},{want_y}")
                    return
            if abs(offset_x * scale - exact_x) > scale or abs(offset_y * scale - exact_y) > scale:
                check(False, f"WB={weight_bits} ramp at ({column},{row}) is off by more than 1 lsb")
                return


# ----------------------------------------------------------------------------
# Overshoot of alternating grids
# ----------------------------------------------------------------------------

def pair_sign(index):
    return 1 if index % 4 in (1, 2) else -1


def check_overshoot(weight_bits, table):
    amplitude = 32767
    grid = model.grid_from_function(
        lambda i, j: (pair_sign(i) * pair_sign(j) * amplitude, -pair_sign(i) * pair_sign(j) * amplitude))
    bound = (amplitude * 25 << weight_bits) // (16 << model.GRID_BITS)
    width_limit = 1 << (10 + weight_bits)

    largest = 0
    for row in range(0, 12 * model.GRID_SPACING, 8):
        columns = model.vertical_pass(grid, row, weight_bits, table)
        for c_x, c_y in columns:
            if not (-width_limit <= c_x < width_limit and -width_limit <= c_y < width_limit):
                check(False, f"WB={weight_bits} column value outside {11 + weight_bits} bits")
                return
        for column in range(0, model.WIDTH, 8):
            offset_x, offset_y = model.horizontal_pass(columns, column, table)
            largest = max(largest, abs(offset_x), abs(offset_y))
    check(largest <= bound + 2, f"WB={weight_bits} overshoot {largest} beyond 1.5625 x ({bound})")

    peak_x, _ = offsets_at(grid, 32, weight_bits, table, (32,))[32]
    check(abs(peak_x - bound) <= 2, f"WB={weight_bits} peak {peak_x} at (32,32), expected {bound}")


def check_row_window(weight_bits, table, generator):
    frame = model.noise_image(generator, 80)
    for amplitude, clamped in ((160, False), (170, True)):
        grid = model.grid_from_function(
            lambda i, j: (0, pair_sign(i) * pair_sign(j) * amplitude))
        result = model.rectify_eye(grid, frame, 80, weight_bits, table)
        check(result.row_clamped == clamped,
              f"WB={weight_bits} alternating rows of {amplitude}/64 give row clamp "
              f"{result.row_clamped}")


def check_virus(weight_bits):
    limit = model.VIRUS_COLUMN << weight_bits
    left = model.virus_grid(weight_bits)
    right = [model.make_word(-x, -y) for x, y in map(model.split_word, left)]
    for grid in (left, right):
        for row in range(2 * model.GRID_SPACING):
            offsets = offsets_at(grid, row, weight_bits, model.WEIGHT_TABLE,
                                 range(model.VIRUS_COLUMN + 1))
            for column, (offset_x, offset_y) in offsets.items():
                source = (column << weight_bits) + offset_x
                if not 0 <= source <= limit:
                    check(False, f"WB={weight_bits} virus source column leaves 0..1275 "
                                 f"at ({column},{row})")
                    return
                if abs(offset_y) > model.VIRUS_ROWS << weight_bits >> model.GRID_BITS:
                    check(False, f"WB={weight_bits} virus row offset beyond 2.5 rows "
                                 f"at ({column},{row})")
                    return


# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------

def check_case_files():
    with tempfile.TemporaryDirectory() as folder:
        model.main([folder, "--height", "3", "--grid", "virus", "--seed", "7"])
        lines = {}
        for name in ("grid_left", "grid_right", "input_left", "input_right", "expected"):
            with open(os.path.join(folder, name + ".hex")) as stream:
                lines[name] = stream.read().split()
        check(len(lines["grid_left"]) == model.GRID_POINTS, "case grid has the wrong length")
        check(len(lines["expected"]) == 3 * model.WIDTH, "case output has the wrong length")

        grids = [[int(word, 16) for word in lines[name]] for name in ("grid_left", "grid_right")]
        frames = []
        for name in ("input_left", "input_right"):
            pixels = [int(word, 16) for word in lines[name]]
            frames.append([pixels[y * model.WIDTH:(y + 1) * model.WIDTH] for y in range(3)])
        output = model.rectify_frame(grids[0], grids[1], frames[0], frames[1], 3)
        expected = [int(word, 16) for word in lines["expected"]]
        check([p for row in output.pixels for p in row] == expected,
              "case files do not reproduce their own output")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bad-weights", action="store_true",
                        help="run with one weight off by one, which must fail")
    arguments = parser.parse_args()

    table = list(model.WEIGHT_TABLE)
    if arguments.bad_weights:
        w0, w1, w2, w3 = table[21]
        table[21] = (w0, w1 + 1, w2, w3)
    table = tuple(table)

    generator = random.Random(2024)
    check_weights(table)
    for weight_bits in WEIGHT_BITS:
        check_bilinear(weight_bits)
        check_identity(weight_bits, table, generator)
        check_shift(weight_bits, table, generator)
        check_clamps(weight_bits, table, generator)
        check_rounding(weight_bits, table, generator)
        check_ramp(weight_bits, table)
        check_overshoot(weight_bits, table)
        check_row_window(weight_bits, table, generator)
        check_virus(weight_bits)

    if not arguments.bad_weights:
        check_case_files()
        # The checks must be able to fail, so a wrong table is run once as well
        run = subprocess.run([sys.executable, os.path.abspath(__file__), "--bad-weights"],
                             stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
        check(run.returncode != 0, "a wrong weight table passed the checks")

    if failures:
        print(f"model checks: {len(failures)} failed")
        return 1
    print("model checks: all passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
