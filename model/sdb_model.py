"""Reference model of the shot density binner, from input beats to drained tiles and counters."""

import argparse
import sys
from dataclasses import dataclass, field

CELL = 256
TILE_CELLS = 64
WINDOW_CELLS = 4
MAX_SIZE = 768
CELL_MAX = 65535
TILE_BEATS = 256

OPCODE_EMPTY = 0
OPCODE_SHOT = 1
OPCODE_MARKER = 2
OPCODE_RESERVED = 3

SHAPE_RECTANGLE = 0
SHAPE_TRAPEZOID = 1
SHAPE_TRIANGLE = 2
SHAPE_RESERVED = 3

CUT_NE = 0
CUT_NW = 1
CUT_SW = 2
CUT_SE = 3

SLOT_MASK = (1 << 64) - 1


@dataclass(frozen=True)
class Slot:
    opcode: int
    shape: int
    cut: int
    x: int
    y: int
    w: int
    h: int

    @classmethod
    def decode(cls, bits):
        return cls(
            opcode=bits & 0x3,
            shape=(bits >> 2) & 0x3,
            cut=(bits >> 4) & 0x3,
            x=(bits >> 6) & 0x3FFF,
            y=(bits >> 20) & 0x3FFF,
            w=(bits >> 34) & 0x3FF,
            h=(bits >> 44) & 0x3FF,
        )


def encode_slot(opcode, shape=0, cut=0, x=0, y=0, w=0, h=0, reserved=0):
    return (
        (opcode & 0x3)
        | (shape & 0x3) << 2
        | (cut & 0x3) << 4
        | (x & 0x3FFF) << 6
        | (y & 0x3FFF) << 20
        | (w & 0x3FF) << 34
        | (h & 0x3FF) << 44
        | (reserved & 0x3FF) << 54
    )


def encode_beat(slot0, slot1):
    return (slot1 & SLOT_MASK) << 64 | (slot0 & SLOT_MASK)


def shot_is_legal(slot):
    if slot.shape == SHAPE_RESERVED:
        return False
    if not 1 <= slot.w <= MAX_SIZE or not 1 <= slot.h <= MAX_SIZE:
        return False
    if slot.shape == SHAPE_TRIANGLE and slot.w != slot.h:
        return False
    return True


# Shot polygon and clipping

def shot_polygon(shape, cut, x, y, w, h):
    """Vertices in 1/256 cell, counter-clockwise with y pointing north."""
    x1 = x + w
    y1 = y + h
    if shape == SHAPE_RECTANGLE:
        points = [(x, y), (x1, y), (x1, y1), (x, y1)]
    else:
        c = min(w, h)
        if cut == CUT_NE:
            points = [(x, y), (x1, y), (x1, y1 - c), (x1 - c, y1), (x, y1)]
        elif cut == CUT_NW:
            points = [(x, y), (x1, y), (x1, y1), (x + c, y1), (x, y1 - c)]
        elif cut == CUT_SW:
            points = [(x + c, y), (x1, y), (x1, y1), (x, y1), (x, y + c)]
        else:
            points = [(x, y), (x1 - c, y), (x1, y + c), (x1, y1), (x, y1)]
    return drop_repeats(points)


def drop_repeats(points):
    kept = []
    for point in points:
        if not kept or kept[-1] != point:
            kept.append(point)
    while len(kept) > 1 and kept[0] == kept[-1]:
        kept.pop()
    return kept


def crossing(start, end, axis, bound):
    """Point where the edge start-end meets the line coordinate[axis] == bound."""
    other = 1 - axis
    run = end[axis] - start[axis]
    rise = (end[other] - start[other]) * (bound - start[axis])
    # Shot edges are axis-parallel or at 45 degrees, so every crossing lies on integers.
    assert rise % run == 0, (start, end, axis, bound)
    point = [0, 0]
    point[axis] = bound
    point[other] = start[other] + rise // run
    return tuple(point)


def clip_half_plane(points, axis, bound, keep_below):
    def inside(point):
        return point[axis] <= bound if keep_below else point[axis] >= bound

    clipped = []
    for index, end in enumerate(points):
        start = points[index - 1]
        if inside(end):
            if not inside(start):
                clipped.append(crossing(start, end, axis, bound))
            clipped.append(end)
        elif inside(start):
            clipped.append(crossing(start, end, axis, bound))
    return drop_repeats(clipped)


def clip_to_square(points, left, bottom, size):
    for axis, bound, keep_below in ((0, left, False), (0, left + size, True), (1, bottom, False), (1, bottom + size, True)):
        if not points:
            break
        points = clip_half_plane(points, axis, bound, keep_below)
    return points


def doubled_area(points):
    """Twice the enclosed area, summed edge by edge over the boundary (counter-clockwise gives a positive result)."""
    total = 0
    for index, (x_end, y_end) in enumerate(points):
        x_start, y_start = points[index - 1]
        total += (x_end - x_start) * (y_start + y_end)
    return -total


def cell_value(doubled):
    return (doubled + 2) >> 2


def window_doubled_areas(shape, cut, x, y, w, h):
    """Twice the overlap with each window cell, as {(column, row): 2A} in tile cell coordinates."""
    polygon = shot_polygon(shape, cut, x, y, w, h)
    origin_column = x >> 8
    origin_row = y >> 8
    areas = {}
    for j in range(WINDOW_CELLS):
        for i in range(WINDOW_CELLS):
            column = origin_column + i
            row = origin_row + j
            piece = clip_to_square(polygon, column * CELL, row * CELL, CELL)
            areas[(column, row)] = doubled_area(piece) if len(piece) >= 3 else 0
    return areas


def window_values(shape, cut, x, y, w, h):
    areas = window_doubled_areas(shape, cut, x, y, w, h)
    return {cell: cell_value(doubled) for cell, doubled in areas.items()}


# Block behaviour

@dataclass
class Counters:
    shots_in: int = 0
    shots_dropped: int = 0
    clipped_shots: int = 0
    tiles_done: int = 0

    def as_list(self):
        return [self.shots_in, self.shots_dropped, self.clipped_shots, self.tiles_done]


def screen_beat(beat):
    """Returns (is_marker, accepted shots in order, dropped slot count) for one input beat."""
    slot0 = Slot.decode(beat & SLOT_MASK)
    slot1 = Slot.decode(beat >> 64 & SLOT_MASK)

    if slot0.opcode == OPCODE_MARKER:
        if slot1.opcode == OPCODE_EMPTY:
            return True, [], 0
        return False, [], 2

    shots = []
    dropped = 0
    for position, slot in enumerate((slot0, slot1)):
        if slot.opcode == OPCODE_EMPTY:
            continue
        if slot.opcode == OPCODE_SHOT and shot_is_legal(slot):
            shots.append(slot)
            continue
        assert slot.opcode != OPCODE_MARKER or position == 1
        dropped += 1
    return False, shots, dropped


@dataclass
class Binner:
    counters: Counters = field(default_factory=Counters)
    tile: list = field(default_factory=lambda: [[0] * TILE_CELLS for _ in range(TILE_CELLS)])
    tiles: list = field(default_factory=list)

    def add_shot(self, slot):
        values = window_values(slot.shape, slot.cut, slot.x, slot.y, slot.w, slot.h)
        clipped = False
        for (column, row), value in values.items():
            if column >= TILE_CELLS or row >= TILE_CELLS:
                clipped = clipped or value != 0
                continue
            self.tile[row][column] = min(self.tile[row][column] + value, CELL_MAX)
        self.counters.shots_in += 1
        self.counters.clipped_shots += clipped

    def close_tile(self):
        self.tiles.append(self.tile)
        self.tile = [[0] * TILE_CELLS for _ in range(TILE_CELLS)]
        self.counters.tiles_done += 1

    def take_beat(self, beat):
        is_marker, shots, dropped = screen_beat(beat)
        self.counters.shots_dropped += dropped
        for slot in shots:
            self.add_shot(slot)
        if is_marker:
            self.close_tile()


def drain_beats(tile):
    """The 256 output beats of one closed tile, dens_data as integers."""
    beats = []
    for k in range(TILE_BEATS):
        word_column = k % 16
        first_row = 4 * (k // 16)
        data = 0
        for r in range(4):
            for c in range(4):
                data |= tile[first_row + r][4 * word_column + c] << (64 * r + 16 * c)
        beats.append(data)
    return beats


def bank_location(column, row):
    """(bank, address, lane) of a tile cell."""
    word_column = column >> 2
    bank = (row % 4) * 2 + (word_column % 2)
    address = (row >> 2) * 8 + (word_column >> 1)
    return bank, address, column & 3


def run(beats):
    binner = Binner()
    for beat in beats:
        binner.take_beat(beat)
    output = [data for tile in binner.tiles for data in drain_beats(tile)]
    return output, binner.counters


# Hex files

def read_hex(path):
    values = []
    with open(path) as stream:
        for line in stream:
            text = line.split("//")[0].strip()
            if text:
                values.append(int(text.replace("_", ""), 16))
    return values


def write_hex(path, header, values, digits):
    with open(path, "w") as stream:
        stream.write(f"// {header}\n")
        for value in values:
            stream.write(f"{value:0{digits}x}\n")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Bin a file of 128-bit shot beats into expected density beats.")
    parser.add_argument("shots", help="input beats, 32 hex digits a line")
    parser.add_argument("--beats", required=True, help="expected output beats, 64 hex digits a line")
    parser.add_argument("--counters", required=True, help="SHOTS_IN, SHOTS_DROPPED, CLIPPED_SHOTS, TILES_DONE")
    arguments = parser.parse_args(argv)

    output, counters = run(read_hex(arguments.shots))
    source = f"expected by model/sdb_model.py from {arguments.shots}"
    write_hex(arguments.beats, source + ", one 256-bit dens_data beat a line", output, 64)
    write_hex(arguments.counters, source + ", SHOTS_IN SHOTS_DROPPED CLIPPED_SHOTS TILES_DONE",
              [value & 0xFFFFFFFF for value in counters.as_list()], 8)
    return 0


if __name__ == "__main__":
    sys.exit(main())
