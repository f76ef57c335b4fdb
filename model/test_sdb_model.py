import random

import pytest

import closed_form
import gen_cases
import sdb_model as model
from sdb_model import CUT_NE, CUT_NW, CUT_SE, CUT_SW, SHAPE_RECTANGLE, SHAPE_TRAPEZOID, SHAPE_TRIANGLE


def nonzero(values):
    return {cell: value for cell, value in values.items() if value}


def shot_beat(shape, cut, x, y, w, h, reserved=0):
    return model.encode_beat(model.encode_slot(1, shape, cut, x, y, w, h, reserved), 0)


MARKER = model.encode_beat(model.encode_slot(2), 0)


# Rectangle

def test_rectangle_with_odd_areas():
    # x = 5*256 + 99 and y = 7*256 + 199, so the window starts at cell (5, 7).
    # Columns overlap 256 - 99 = 157 and 400 - 256 = 144, rows 256 - 199 = 57 and 350 - 256 = 94.
    # (5, 7): 157*57 = 8949, 2A = 17898, (17898 + 2) >> 2 = 4475 (4474.5 rounds up)
    # (6, 7): 144*57 = 8208, 2A = 16416, value 4104
    # (5, 8): 157*94 = 14758, 2A = 29516, value 7379
    # (6, 8): 144*94 = 13536, 2A = 27072, value 6768
    # The four areas add up to 301*151 = 45451.
    values = model.window_values(SHAPE_RECTANGLE, 0, 1379, 1991, 301, 151)
    assert nonzero(values) == {(5, 7): 4475, (6, 7): 4104, (5, 8): 7379, (6, 8): 6768}
    assert len(values) == 16


# Trapezoid in four orientations

# Rectangle u 128..512, v 64..320 in window (0, 0), cut legs min(384, 256) = 256, area 384*256 - 256*256/2 = 65536.
# Column overlaps 128 and 256, row overlaps 192 and 64.
TRAPEZOID_CASES = [
    # NE: keep u + v <= 512 + 320 - 256 = 576.
    # (0,0) u+v at most 512, full 128*192 = 24576
    # (1,0) box 256*192 = 49152 less the corner above the line, legs 192: 18432, so 30720
    # (0,1) u+v at most 576, full 128*64 = 8192
    # (1,1) triangle below the line from (256,320) to (320,256), legs 64: 2048
    (CUT_NE, {(0, 0): 12288, (1, 0): 15360, (0, 1): 4096, (1, 1): 1024}),
    # NW: line from (128,64) to (384,320), keep v <= u - 64.
    # (0,0) triangle (128,64) (256,64) (256,192), legs 128: 8192
    # (1,0) 49152 less the triangle (256,192) (256,256) (320,256), legs 64: 47104
    # (0,1) needs u >= 320, empty
    # (1,1) 256*64 = 16384 less the trapezoid left of the line, widths 64 and 128: 6144, so 10240
    (CUT_NW, {(0, 0): 4096, (1, 0): 23552, (1, 1): 5120}),
    # SW: line from (128,320) to (384,64), keep u + v >= 448.
    # (0,0) triangle (192,256) (256,256) (256,192), legs 64: 2048
    # (1,0) 49152 less the triangle (256,64) (384,64) (256,192), legs 128: 40960
    # (0,1) 8192 less the triangle (128,256) (192,256) (128,320), legs 64: 6144
    # (1,1) u+v at least 512, full 16384
    (CUT_SW, {(0, 0): 1024, (1, 0): 20480, (0, 1): 3072, (1, 1): 8192}),
    # SE: line from (256,64) to (512,320), keep v >= u - 192.
    # (0,0) full 24576
    # (1,0) triangle (256,64) (256,256) (448,256), legs 192: 18432
    # (0,1) full 8192
    # (1,1) trapezoid with widths 192 and 256 over a height of 64: 14336
    (CUT_SE, {(0, 0): 12288, (1, 0): 9216, (0, 1): 4096, (1, 1): 7168}),
]


@pytest.mark.parametrize("cut, expected", TRAPEZOID_CASES)
def test_trapezoid_orientations(cut, expected):
    values = model.window_values(SHAPE_TRAPEZOID, cut, 128, 64, 384, 256)
    assert nonzero(values) == expected
    assert sum(model.window_doubled_areas(SHAPE_TRAPEZOID, cut, 128, 64, 384, 256).values()) == 2 * 65536


# Triangle in four orientations

# x = 320, y = 160, w = h = 320: window at cell (1, 0), local u 64..384, v 160..480, area 320*320/2 = 51200.
# Local column overlaps 192 and 128, row overlaps 96 and 224. Tile cells are local cells plus (1, 0).
TRIANGLE_CASES = [
    # NE: keep u + v <= 544.
    # (0,0) full 192*96 = 18432
    # (1,0) trapezoid, widths 128 and 32 over 96: 7680
    # (0,1) trapezoid, heights 224 and 32 over 192: 24576
    # (1,1) triangle (256,256) (288,256) (256,288), legs 32: 512
    (CUT_NE, {(1, 0): 9216, (2, 0): 3840, (1, 1): 12288, (2, 1): 256}),
    # NW: keep v <= u + 96.
    # (0,0) 18432 less the triangle (64,160) (64,256) (160,256), legs 96: 13824
    # (1,0) full 128*96 = 12288
    # (0,1) triangle (160,256) (256,256) (256,352), legs 96: 4608
    # (1,1) trapezoid, heights 96 and 224 over 128: 20480
    (CUT_NW, {(1, 0): 6912, (2, 0): 6144, (1, 1): 2304, (2, 1): 10240}),
    # SW: keep u + v >= 544.
    # (0,0) u+v at most 512, empty
    # (1,0) triangle (288,256) (384,256) (384,160), legs 96: 4608
    # (0,1) triangle (256,288) (256,480) (64,480), legs 192: 18432
    # (1,1) 128*224 = 28672 less the triangle at (256,256), legs 32: 28160
    (CUT_SW, {(2, 0): 2304, (1, 1): 9216, (2, 1): 14080}),
    # SE: keep v >= u + 96.
    # (0,0) triangle (64,160) (64,256) (160,256), legs 96: 4608
    # (1,0) needs v >= 352, empty
    # (0,1) 192*224 = 43008 less the triangle (160,256) (256,256) (256,352), legs 96: 38400
    # (1,1) triangle (256,352) (256,480) (384,480), legs 128: 8192
    (CUT_SE, {(1, 0): 2304, (1, 1): 19200, (2, 1): 4096}),
]


@pytest.mark.parametrize("cut, expected", TRIANGLE_CASES)
def test_triangle_orientations(cut, expected):
    values = model.window_values(SHAPE_TRIANGLE, cut, 320, 160, 320, 320)
    assert nonzero(values) == expected
    assert sum(model.window_doubled_areas(SHAPE_TRIANGLE, cut, 320, 160, 320, 320).values()) == 2 * 51200


# Rounding

@pytest.mark.parametrize("shape, w, h, doubled, value", [
    (SHAPE_TRIANGLE, 1, 1, 1, 0),   # 0.25 rounds down
    (SHAPE_RECTANGLE, 1, 1, 2, 1),  # 0.5 rounds up
    (SHAPE_TRIANGLE, 2, 2, 4, 1),
    (SHAPE_RECTANGLE, 1, 3, 6, 2),  # 1.5 rounds up
    (SHAPE_TRIANGLE, 3, 3, 9, 2),   # 2.25 rounds down
    (SHAPE_RECTANGLE, 256, 256, 131072, 32768),
])
def test_rounding(shape, w, h, doubled, value):
    areas = model.window_doubled_areas(shape, CUT_NE, 0, 0, w, h)
    assert areas[(0, 0)] == doubled
    assert model.window_values(shape, CUT_NE, 0, 0, w, h)[(0, 0)] == value


# Edges on cell lines

def test_nw_trapezoid_with_edge_on_cell_line():
    # x = 512 has no fraction, so the mirrored right edge lands on 1024.
    # Local u 0..600, v 44..444, cut legs 400, keep v <= u + 44.
    # (2,1) triangle of legs 212 plus 44*212: 22472 + 9328 = 31800, value 15900
    # (3,1) u+44 above 256, full 256*212 = 54272
    # (4,1) full 88*212 = 18656
    # (2,2) triangle (212,256) (256,256) (256,300), legs 44: 968
    # (3,2) 256*188 = 48128 less the triangle (256,300) (256,444) (400,444), legs 144: 37760
    # (4,2) full 88*188 = 16544
    values = model.window_values(SHAPE_TRAPEZOID, CUT_NW, 512, 300, 600, 400)
    assert nonzero(values) == {(2, 1): 15900, (3, 1): 27136, (4, 1): 9328, (2, 2): 484, (3, 2): 18880, (4, 2): 8272}


# Triangle u 0..512, v 0..512 in window (1, 1): the hypotenuse runs corner to corner through two cells.
ALIGNED_TRIANGLE_CASES = [
    (CUT_NE, {(1, 1): 32768, (2, 1): 16384, (1, 2): 16384}),
    (CUT_NW, {(1, 1): 16384, (2, 1): 32768, (2, 2): 16384}),
    (CUT_SW, {(2, 1): 16384, (1, 2): 16384, (2, 2): 32768}),
    (CUT_SE, {(1, 1): 16384, (1, 2): 32768, (2, 2): 16384}),
]


@pytest.mark.parametrize("cut, expected", ALIGNED_TRIANGLE_CASES)
def test_triangle_on_cell_lines(cut, expected):
    assert nonzero(model.window_values(SHAPE_TRIANGLE, cut, 256, 256, 512, 512)) == expected


@pytest.mark.parametrize("cut", [CUT_NE, CUT_NW, CUT_SW, CUT_SE])
@pytest.mark.parametrize("shape", [SHAPE_RECTANGLE, SHAPE_TRAPEZOID, SHAPE_TRIANGLE])
def test_three_cell_shot_on_cell_lines(shape, cut):
    values = model.window_values(shape, cut, 768, 1024, 768, 768)
    assert values == closed_form.window_values(shape, cut, 768, 1024, 768, 768)
    assert all(value == 0 for (column, row), value in values.items() if column == 6 or row == 7)


# Clipping model against the closed form

def random_shot(rng):
    shape = rng.choice([SHAPE_RECTANGLE, SHAPE_TRAPEZOID, SHAPE_TRIANGLE])
    size_choices = [1, 2, 255, 256, 257, 511, 512, 767, 768]
    w = rng.choice(size_choices) if rng.random() < 0.3 else rng.randint(1, 768)
    h = rng.choice(size_choices) if rng.random() < 0.3 else rng.randint(1, 768)
    if shape == SHAPE_TRIANGLE:
        h = w
    fraction_choices = [0, 1, 128, 254, 255]
    x = rng.randrange(64) * 256 + (rng.choice(fraction_choices) if rng.random() < 0.3 else rng.randrange(256))
    y = rng.randrange(64) * 256 + (rng.choice(fraction_choices) if rng.random() < 0.3 else rng.randrange(256))
    return shape, rng.randrange(4), x, y, w, h


def test_random_shots_against_closed_form():
    rng = random.Random(20240611)
    for _ in range(6000):
        shot = random_shot(rng)
        shape, _, _, _, w, h = shot
        areas = model.window_doubled_areas(*shot)
        assert areas == closed_form.window_doubled_areas(*shot), shot
        cut_area = min(w, h) ** 2 if shape != SHAPE_RECTANGLE else 0
        assert sum(areas.values()) == 2 * w * h - cut_area, shot


# Screen and counters

def counters_after(beats):
    binner = model.Binner()
    for beat in beats:
        binner.take_beat(beat)
    return binner


@pytest.mark.parametrize("slot", gen_cases.MALFORMED_SLOTS)
@pytest.mark.parametrize("position", [0, 1])
def test_malformed_slot_dropped(slot, position):
    beat = model.encode_beat(slot, 0) if position == 0 else model.encode_beat(0, slot)
    binner = counters_after([beat, MARKER])
    assert binner.counters.as_list() == [0, 1, 0, 1]
    assert not any(any(row) for row in binner.tiles[0])


def test_marker_in_slot_one_dropped_and_slot_zero_kept():
    beat = model.encode_beat(model.encode_slot(1, 0, 0, 0, 0, 256, 256), model.encode_slot(2))
    binner = counters_after([beat])
    assert binner.counters.as_list() == [1, 1, 0, 0]
    assert binner.tile[0][0] == 32768


@pytest.mark.parametrize("slot1_opcode", [1, 2, 3])
def test_marker_with_busy_slot_one_drops_whole_beat(slot1_opcode):
    beat = model.encode_beat(model.encode_slot(2), model.encode_slot(slot1_opcode, 0, 0, 0, 0, 256, 256))
    binner = counters_after([beat])
    assert binner.counters.as_list() == [0, 2, 0, 0]
    assert binner.tile[0][0] == 0


def test_empty_slots_and_reserved_bits_ignored():
    empty_with_fields = model.encode_slot(0, 3, 3, 5000, 5000, 0, 0, reserved=0x3FF)
    shot = model.encode_slot(1, 0, 3, 0, 0, 256, 256, reserved=0x2AA)
    marker = model.encode_slot(2, 3, 3, 1, 1, 1, 1, reserved=0x155)
    binner = counters_after([
        model.encode_beat(empty_with_fields, empty_with_fields),
        model.encode_beat(empty_with_fields, shot),
        model.encode_beat(marker, empty_with_fields),
    ])
    assert binner.counters.as_list() == [1, 0, 0, 1]
    assert binner.tiles[0][0][0] == 32768


def test_clipped_shots_count_nonzero_cells_only():
    # A 2x1 rectangle across column 64 leaves a value of 1 outside the tile.
    across = shot_beat(SHAPE_RECTANGLE, 0, 16383, 0, 2, 1)
    # The window reaches past column 63, but the shot stays inside.
    inside = shot_beat(SHAPE_RECTANGLE, 0, 63 * 256, 63 * 256, 256, 256)
    # A triangle of legs 2 at x = 16383 leaves 2A = 1 outside, which rounds to 0.
    sliver = shot_beat(SHAPE_TRIANGLE, CUT_NE, 16383, 100, 2, 2)
    binner = counters_after([across, inside, sliver, MARKER])
    assert binner.counters.as_list() == [3, 0, 1, 1]
    assert binner.tiles[0][0][63] == 1 + 1
    assert binner.tiles[0][63][63] == 32768


def test_saturation():
    full = shot_beat(SHAPE_RECTANGLE, 0, 0, 0, 256, 256)
    most = shot_beat(SHAPE_RECTANGLE, 0, 0, 0, 256, 255)
    beats = [full, most, shot_beat(SHAPE_RECTANGLE, 0, 0, 0, 254, 1)]
    assert counters_after(beats).tile[0][0] == 32768 + 32640 + 127
    beats[-1] = shot_beat(SHAPE_RECTANGLE, 0, 0, 0, 252, 1)
    assert counters_after(beats).tile[0][0] == 65534
    beats[-1] = shot_beat(SHAPE_RECTANGLE, 0, 0, 0, 256, 1)
    assert counters_after(beats).tile[0][0] == 65535
    assert counters_after([full] * 5).tile[0][0] == 65535


# Tiles and drain

def test_drain_beat_layout():
    # Cell (13, 22) is in word column 3 and block row 5, so beat 5*16 + 3 = 83, row 2, lane 1.
    output, counters = model.run([shot_beat(SHAPE_RECTANGLE, 0, 13 * 256, 22 * 256, 256, 256), MARKER])
    assert len(output) == 256
    assert output[83] == 32768 << (64 * 2 + 16 * 1)
    assert all(beat == 0 for index, beat in enumerate(output) if index != 83)
    assert counters.tiles_done == 1


def test_tiles_in_order_and_empty_tile():
    shot = shot_beat(SHAPE_RECTANGLE, 0, 0, 0, 256, 256)
    output, counters = model.run([shot, MARKER, MARKER, shot, shot, MARKER, shot])
    assert len(output) == 3 * 256
    assert output[0] == 32768
    assert not any(output[256:512])
    assert output[512] == 65535
    assert counters.as_list() == [4, 0, 0, 3]


def test_window_words_hit_eight_banks():
    for origin_column in range(61):
        for origin_row in range(61):
            words = {(column >> 2, row)
                     for column in range(origin_column, origin_column + 4)
                     for row in range(origin_row, origin_row + 4)}
            banks = [model.bank_location(4 * word_column, row)[0] for word_column, row in words]
            assert len(banks) == len(set(banks))


# Generated cases

def test_generated_cases_are_current(tmp_path):
    gen_cases.main(["--out", str(tmp_path)])
    for name in ("model_shots.hex", "model_beats.hex", "model_counters.hex"):
        assert (tmp_path / name).read_text() == (gen_cases.CASES / name).read_text(), name


def test_generated_saturation_boundary():
    binner = counters_after(gen_cases.stimulus())
    assert len(binner.tiles) == 4
    assert [binner.tiles[2][40][column] for column in (40, 41, 42)] == [65535, 65535, 65534]
    assert len(gen_cases.stimulus()) < 2000
