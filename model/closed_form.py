"""Cell areas by the closed form that the area unit computes, for comparison with the clipping model."""

from sdb_model import CELL, CUT_NW, CUT_SE, CUT_SW, SHAPE_RECTANGLE, WINDOW_CELLS, cell_value

WINDOW_SPAN = CELL * WINDOW_CELLS


def mirror(low, high, flip):
    if flip:
        return WINDOW_SPAN - high, WINDOW_SPAN - low
    return low, high


def positive_square(value):
    return max(value, 0) ** 2


def cell_doubled_area(ow, oh, d):
    return positive_square(d) - positive_square(d - ow) - positive_square(d - oh) + positive_square(d - ow - oh)


def window_doubled_areas(shape, cut, x, y, w, h):
    """Twice the overlap with each window cell, as {(column, row): 2A} in tile cell coordinates."""
    origin_column = x >> 8
    origin_row = y >> 8
    u0 = x & 255
    v0 = y & 255
    flip_u = cut in (CUT_NW, CUT_SW)
    flip_v = cut in (CUT_SW, CUT_SE)
    shot_u0, shot_u1 = mirror(u0, u0 + w, flip_u)
    shot_v0, shot_v1 = mirror(v0, v0 + h, flip_v)
    k = shot_u1 + shot_v1 - min(w, h)

    areas = {}
    for j in range(WINDOW_CELLS):
        for i in range(WINDOW_CELLS):
            a_lo, a_hi = mirror(CELL * i, CELL * i + CELL, flip_u)
            b_lo, b_hi = mirror(CELL * j, CELL * j + CELL, flip_v)
            a0 = max(shot_u0, a_lo)
            a1 = min(shot_u1, a_hi)
            b0 = max(shot_v0, b_lo)
            b1 = min(shot_v1, b_hi)
            ow = max(a1 - a0, 0)
            oh = max(b1 - b0, 0)
            if ow == 0 or oh == 0:
                doubled = 0
            elif shape == SHAPE_RECTANGLE:
                doubled = 2 * ow * oh
            else:
                d = min(max(k - a0 - b0, 0), ow + oh)
                doubled = cell_doubled_area(ow, oh, d)
            areas[(origin_column + i, origin_row + j)] = doubled
    return areas


def window_values(shape, cut, x, y, w, h):
    areas = window_doubled_areas(shape, cut, x, y, w, h)
    return {cell: cell_value(doubled) for cell, doubled in areas.items()}
