#!/usr/bin/env python3
"""Shot vectors and expected pack-register contents for the pipe unit bench."""

import argparse
import random
from fractions import Fraction
from pathlib import Path

RECORD_BITS = 632
NE, NW, SW, SE = 0, 1, 2, 3
RECT, TRAPEZOID, TRIANGLE = 0, 1, 2


def shot_word(shape, cut, x, y, w, h):
    return shape | cut << 2 | x << 4 | y << 18 | w << 32 | h << 42


# shot outline in tile units of 1/256 cell, counter-clockwise
def outline(shape, cut, x, y, w, h):
    x1 = x + w
    y1 = y + h
    if shape == RECT:
        return [(x, y), (x1, y), (x1, y1), (x, y1)]
    c = min(w, h)
    if cut == NE:
        return [(x, y), (x1, y), (x1, y1 - c), (x1 - c, y1), (x, y1)]
    if cut == NW:
        return [(x, y), (x1, y), (x1, y1), (x + c, y1), (x, y1 - c)]
    if cut == SW:
        return [(x + c, y), (x1, y), (x1, y1), (x, y1), (x, y + c)]
    return [(x, y), (x1 - c, y), (x1, y + c), (x1, y1), (x, y1)]


def clip(polygon, inside, cross):
    result = []
    for k, current in enumerate(polygon):
        previous = polygon[k - 1]
        if inside(current):
            if not inside(previous):
                result.append(cross(previous, current))
            result.append(current)
        elif inside(previous):
            result.append(cross(previous, current))
    return result


def cross_x(edge):
    def cross(p, q):
        t = Fraction(edge - p[0], q[0] - p[0])
        return (Fraction(edge), p[1] + t * (q[1] - p[1]))
    return cross


def cross_y(edge):
    def cross(p, q):
        t = Fraction(edge - p[1], q[1] - p[1])
        return (p[0] + t * (q[0] - p[0]), Fraction(edge))
    return cross


# twice the overlap of the outline with one cell, by clipping and the shoelace sum
def twice_area_clipped(polygon, column, row):
    left = 256 * column
    bottom = 256 * row
    right = left + 256
    top = bottom + 256
    polygon = clip(polygon, lambda p: p[0] >= left, cross_x(left))
    polygon = clip(polygon, lambda p: p[0] <= right, cross_x(right))
    polygon = clip(polygon, lambda p: p[1] >= bottom, cross_y(bottom))
    polygon = clip(polygon, lambda p: p[1] <= top, cross_y(top))
    total = 0
    for k, current in enumerate(polygon):
        previous = polygon[k - 1]
        total += previous[0] * current[1] - current[0] * previous[1]
    assert total >= 0 and Fraction(total).denominator == 1
    return int(total)


# the closed form that the RTL implements, per window cell
def twice_area_closed(shape, cut, x, y, w, h, i, j):
    u0 = x & 255
    v0 = y & 255
    u1 = u0 + w
    v1 = v0 + h
    mirror_u = cut in (NW, SW)
    mirror_v = cut in (SW, SE)
    if mirror_u:
        u0, u1 = 1024 - u1, 1024 - u0
    if mirror_v:
        v0, v1 = 1024 - v1, 1024 - v0
    k = u1 + v1 - min(w, h)
    a_low = 256 * (3 - i) if mirror_u else 256 * i
    b_low = 256 * (3 - j) if mirror_v else 256 * j
    a0 = max(u0, a_low)
    a1 = min(u1, a_low + 256)
    b0 = max(v0, b_low)
    b1 = min(v1, b_low + 256)
    ow = max(a1 - a0, 0)
    oh = max(b1 - b0, 0)
    if ow == 0 or oh == 0:
        return 0
    d = ow + oh if shape == RECT else min(max(k - a0 - b0, 0), ow + oh)
    return d * d - max(d - ow, 0) ** 2 - max(d - oh, 0) ** 2 + max(d - ow - oh, 0) ** 2


def window_values(shape, cut, x, y, w, h):
    polygon = [(Fraction(p[0]), Fraction(p[1])) for p in outline(shape, cut, x, y, w, h)]
    origin_x = x >> 8
    origin_y = y >> 8
    values = {}
    for j in range(4):
        for i in range(4):
            clipped = twice_area_clipped(polygon, origin_x + i, origin_y + j)
            closed = twice_area_closed(shape, cut, x, y, w, h, i, j)
            if clipped != closed:
                raise SystemExit(f"closed form {closed} != clipped {clipped} for "
                                 f"shape {shape} cut {cut} x {x} y {y} w {w} h {h} cell ({i},{j})")
            values[(origin_x + i, origin_y + j)] = (clipped + 2) >> 2
    return values


# expected pack register: mask, address and data per bank, clipped flag
def pack(shot):
    shape, cut, x, y, w, h = shot
    values = window_values(*shot)
    origin_x = x >> 8
    origin_y = y >> 8
    mask = 0
    clipped = 0
    address = [0] * 8
    data = [0] * 8
    for row in range(origin_y, origin_y + 4):
        for word_column in (origin_x >> 2, (origin_x >> 2) + 1):
            word = 0
            for lane in range(4):
                word |= values.get((4 * word_column + lane, row), 0) << (16 * lane)
            bank = (row % 4) * 2 + word_column % 2
            if word_column >= 16 or row >= 64:
                clipped |= word != 0
                continue
            if word:
                mask |= 1 << bank
                address[bank] = (row >> 2) * 8 + (word_column >> 1)
                data[bank] = word
    return mask, address, data, clipped


def record(marker, shot_bits, mask, address, data, clipped):
    address_bits = sum(a << (7 * b) for b, a in enumerate(address))
    data_bits = sum(d << (64 * b) for b, d in enumerate(data))
    value = marker << 629 | shot_bits << 577 | clipped << 576 | mask << 568 | address_bits << 512 | data_bits
    return f"{value:0{RECORD_BITS // 4}x}"


# directed shots
def directed():
    shots = []

    # full cells and rectangles on cell lines
    shots.append((RECT, NE, 10 * 256, 5 * 256, 768, 768))
    shots.append((RECT, SW, 3 * 256, 7 * 256, 256, 512))
    shots.append((RECT, NE, 0, 0, 1, 1))
    shots.append((TRIANGLE, NE, 0, 0, 1, 1))
    shots.append((TRIANGLE, SE, 255, 255, 1, 1))

    # trapezoid whose mirrored right edge lands on 1024
    shots.append((TRAPEZOID, NW, 512, 300, 600, 400))

    # every edge on or next to a cell line, every orientation
    starts = (0, 1, 128, 255)
    for shape in (RECT, TRAPEZOID, TRIANGLE):
        for cut in (NE, NW, SW, SE):
            for u0 in starts:
                widths = sorted({256 * n - u0 for n in (1, 2, 3)} | {768, 1})
                for v0 in starts:
                    heights = sorted({256 * n - v0 for n in (1, 2, 3)} | {768, 1})
                    for w in widths:
                        for h in heights:
                            if not 1 <= w <= 768 or not 1 <= h <= 768:
                                continue
                            if shape == TRIANGLE and w != h:
                                continue
                            shots.append((shape, cut, 20 * 256 + u0, 30 * 256 + v0, w, h))

    # every place within a word, on all four tile edges
    for shape in (RECT, TRAPEZOID, TRIANGLE):
        for cut in (NE, NW, SW, SE):
            for origin_x in (0, 1, 2, 3, 60, 61, 62, 63):
                for origin_y in (0, 1, 2, 3, 60, 61, 62, 63):
                    for fraction, size in ((0, 768), (200, 200), (10, 100), (255, 513)):
                        shots.append((shape, cut, origin_x * 256 + fraction, origin_y * 256 + fraction,
                                      size, size))
    return shots


def random_shot(rng):
    shape = rng.choice((RECT, RECT, TRAPEZOID, TRIANGLE))
    cut = rng.randrange(4)
    x = rng.randrange(1 << 14)
    y = rng.randrange(1 << 14)
    if rng.random() < 0.2:
        x &= ~255
    if rng.random() < 0.2:
        y &= ~255
    w = rng.randint(1, 768)
    h = w if shape == TRIANGLE else rng.randint(1, 768)
    if rng.random() < 0.2:
        w = max(1, min(768, 256 * rng.randint(1, 3) - (x & 255)))
        h = w if shape == TRIANGLE else h
    if rng.random() < 0.2 and shape != TRIANGLE:
        h = max(1, min(768, 256 * rng.randint(1, 3) - (y & 255)))
    return shape, cut, x, y, w, h


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--random", type=int, default=20000)
    args = parser.parse_args()

    # the example cell of the 1024-edge trapezoid
    assert window_values(TRAPEZOID, NW, 512, 300, 600, 400)[(2, 1)] == 15900

    rng = random.Random(args.seed)
    shots = directed() + [random_shot(rng) for _ in range(args.random)]
    lines = []
    for shot in shots:
        if rng.random() < 0.03:
            lines.append(record(1, 0, 0, [0] * 8, [0] * 8, 0))
        mask, address, data, clipped = pack(shot)
        lines.append(record(0, shot_word(*shot), mask, address, data, clipped))

    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "vectors.hex").write_text("\n".join(lines) + "\n")
    print(f"{len(lines)} vectors")


if __name__ == "__main__":
    main()
