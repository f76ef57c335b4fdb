#!/usr/bin/env python3
"""Search for the virus's two shot forms: the pair of legal shots whose pipe registers differ in the most bits.

The registers of decode, clip, depth, square and area are computed here as the RTL computes them, for a
window that starts on a word column. A form must send all four words of its window and cover at least 12
of its 16 cells. The search climbs from random pairs with a fixed seed, so it repeats.
"""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "model"))
import sdb_model  # noqa: E402

SHAPE_NAMES = ("SHAPE_RECTANGLE", "SHAPE_TRAPEZOID", "SHAPE_TRIANGLE")
CUT_NAMES = ("CUT_NE", "CUT_NW", "CUT_SW", "CUT_SE")
MIN_CELLS = 12


def low(value, width):
    return value & ((1 << width) - 1)


def signed12(value):
    value = low(value, 12)
    return value - 4096 if value & 2048 else value


def pipe_registers(shape, cut, x, y, w, h):
    """Register words of one shot in decode, clip, depth, square and area, and the 16 cell values."""
    words = []

    # decode
    mirror_u = (cut >> 1) ^ (cut & 1)
    mirror_v = cut >> 1
    near_u = (mirror_u << 9) | (mirror_u << 8) | ((x & 255) ^ (255 * mirror_u))
    near_v = (mirror_v << 9) | (mirror_v << 8) | ((y & 255) ^ (255 * mirror_v))
    width_ahead, width_behind = (0, w) if mirror_u else (w, 0)
    height_ahead, height_behind = (0, h) if mirror_v else (h, 0)
    u0 = low(near_u + mirror_u - width_behind, 11)
    u1 = low(near_u + mirror_u + width_ahead, 11)
    v0 = low(near_v + mirror_v - height_behind, 11)
    v1 = low(near_v + mirror_v + height_ahead, 11)
    base = near_u + near_v + mirror_u + mirror_v
    if w < h:
        cut_line = low(base + height_ahead - width_behind, 11)
    else:
        cut_line = low(base + width_ahead - height_behind, 11)
    rect = int(shape == sdb_model.SHAPE_RECTANGLE)
    words += [(rect, 1), (mirror_u, 1), (mirror_v, 1), (u0, 11), (u1, 11), (v0, 11), (v1, 11), (cut_line, 11),
              (x >> 8, 6), (y >> 8, 6)]

    # clip
    columns = []
    rows = []
    for i in range(4):
        column_low = 256 * (3 - i) if mirror_u else 256 * i
        start = max(u0, column_low)
        end = min(u1, column_low + 256)
        columns.append((int(end > start), low(end - start, 9), low(cut_line - start, 12), low(cut_line - end, 12)))
        row_low = 256 * (3 - i) if mirror_v else 256 * i
        start = max(v0, row_low)
        end = min(v1, row_low + 256)
        rows.append((int(end > start), low(end - start, 9), start, end))
    for column_open, column_width, near_line, far_line in columns:
        words += [(column_open, 1), (column_width, 9), (near_line, 12), (far_line, 12)]
    for row_open, row_height, row_near, row_far in rows:
        words += [(row_open, 1), (row_height, 9), (row_near, 11), (row_far, 11)]

    # depth
    depths = {}
    for j in range(4):
        for i in range(4):
            column_open, column_width, near_line, far_line = columns[i]
            row_open, row_height, row_near, row_far = rows[j]
            reach_sw = signed12(near_line - row_near)
            reach_se = signed12(far_line - row_near)
            reach_nw = signed12(near_line - row_far)
            reach_ne = signed12(far_line - row_far)
            if not (column_open and row_open):
                depth = (0, 0, 0)
            elif rect or reach_ne >= 0:
                depth = (low(column_width + row_height, 9), row_height, column_width)
            else:
                depth = tuple(low(reach, 9) if reach > 0 else 0 for reach in (reach_sw, reach_se, reach_nw))
            depths[j, i] = depth
            words += [(value, 9) for value in depth]

    # quarter squares and area
    cells = {}
    for (j, i), (depth, over_width, over_height) in depths.items():
        depth_square = low((depth * depth) >> 2, 16)
        width_square = ((over_width >> 8) << 14) | low(((over_width & 255) ** 2) >> 2, 14)
        height_square = ((over_height >> 8) << 14) | low(((over_height & 255) ** 2) >> 2, 14)
        difference = low((depth_square & 255) - (width_square & 255) - (height_square & 255), 10)
        words += [(depth_square >> 8, 8), (width_square >> 8, 7), (height_square >> 8, 7), (difference, 10)]
        borrow = low(((-1 if difference & 512 else 0) << 2) | (difference >> 8), 8)
        high = low((depth_square >> 8) - (width_square >> 8) - (height_square >> 8) + borrow, 8)
        cells[j, i] = (high << 8) | (difference & 255)
    # the area register, and the pack register that holds the same values as bank words
    for _ in range(2):
        words += [(cells[key], 16) for key in sorted(cells)]
    return words, cells


def flips(first, second):
    return sum(bin(a[0] ^ b[0]).count("1") for a, b in zip(first, second))


def form_words(form):
    """Register words of a form at a fixed word-column window, or None if it is not a full window."""
    shape, cut, fraction_x, fraction_y, w, h = form
    words, cells = pipe_registers(shape, cut, 4 * 256 + fraction_x, 8 * 256 + fraction_y, w, h)
    every_row = all(any(cells[j, i] for i in range(4)) for j in range(4))
    if not every_row or sum(1 for value in cells.values() if value) < MIN_CELLS:
        return None
    return words


def random_form(rng):
    while True:
        shape = rng.choice([0, 1, 2])
        cut = rng.randrange(4)
        form = (shape, cut, rng.randint(0, 255), rng.randint(0, 255), rng.randint(1, 768), rng.randint(1, 768))
        if shape == sdb_model.SHAPE_TRIANGLE:
            form = form[:5] + (form[4],)
        words = form_words(form)
        if words:
            return form, words


def mutate(rng, form):
    shape, cut, fraction_x, fraction_y, w, h = form
    for _ in range(rng.randint(1, 2)):
        field = rng.randrange(6)
        if field == 0:
            shape = rng.choice([0, 1, 2])
        elif field == 1:
            cut = rng.randrange(4)
        elif field == 2:
            fraction_x = min(255, max(0, fraction_x + rng.randint(-40, 40)))
        elif field == 3:
            fraction_y = min(255, max(0, fraction_y + rng.randint(-40, 40)))
        elif field == 4:
            w = min(768, max(1, w + rng.randint(-60, 60)))
        else:
            h = min(768, max(1, h + rng.randint(-60, 60)))
    if shape == sdb_model.SHAPE_TRIANGLE:
        h = w
    return (shape, cut, fraction_x, fraction_y, w, h)


def search(seed, starts, steps):
    rng = random.Random(seed)
    best = None
    for _ in range(starts):
        (first, first_words), (second, second_words) = random_form(rng), random_form(rng)
        score = flips(first_words, second_words)
        for _ in range(steps):
            move_first = rng.random() < 0.5
            candidate = mutate(rng, first if move_first else second)
            words = form_words(candidate)
            if not words:
                continue
            new_score = flips(words, second_words) if move_first else flips(first_words, words)
            if new_score < score:
                continue
            score = new_score
            if move_first:
                first, first_words = candidate, words
            else:
                second, second_words = candidate, words
        if best is None or score > best[0]:
            best = (score, first, second, len(first_words) and sum(width for _, width in first_words))
    return best


def rate_model_flips(seed, count=2000):
    """Mean flipped bits from one shot to the next for shots of the sustained workload's rate model."""
    rng = random.Random(seed)
    previous = None
    total = 0
    for _ in range(count):
        w = rng.randint(16, 768)
        h = rng.randint(16, 768)
        pick = rng.randrange(4)
        shape = 0 if pick < 2 else (1 if pick == 2 else 2)
        if shape == 2:
            h = w
        words, _ = pipe_registers(shape, rng.randrange(4), rng.randint(0, 16383), rng.randint(0, 16383), w, h)
        if previous:
            total += flips(previous, words)
        previous = words
    return total / (count - 1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--starts", type=int, default=40)
    parser.add_argument("--steps", type=int, default=4000)
    arguments = parser.parse_args()

    score, first, second, bits = search(arguments.seed, arguments.starts, arguments.steps)
    for name, (shape, cut, fraction_x, fraction_y, w, h) in (("first", first), ("second", second)):
        print(f"{name:6} {SHAPE_NAMES[shape]} {CUT_NAMES[cut]} x +{fraction_x} y +{fraction_y} w {w} h {h}")
    print(f"{score} of {bits} register bits flip between the two forms")
    print(f"{rate_model_flips(arguments.seed):.0f} flip on average between shots of the rate model")


if __name__ == "__main__":
    main()
