from dataclasses import dataclass, fields

import numpy as np
from numpy.lib.stride_tricks import sliding_window_view

BEAT_HDR = 1
BEAT_SRC = 2
BEAT_REC = 3

COARSE_W = 16
NO_SAD = 0xFFFF

WINDOW_WIDTH = 256
WINDOW_HEIGHT = 64
CTU = 64
BLOCK = 16
LAST_X = WINDOW_WIDTH - BLOCK
LAST_Y = WINDOW_HEIGHT - BLOCK


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def row_to_int(samples):
    return int.from_bytes(np.asarray(samples, np.uint8).tobytes(), "little")


def int_to_row(data):
    return np.frombuffer(data.to_bytes(16, "little"), np.uint8).copy()


def average_2x2(rows):
    rows = rows.astype(np.int32)
    total = rows[0::2, 0::2] + rows[0::2, 1::2] + rows[1::2, 0::2] + rows[1::2, 1::2]
    return ((total + 2) >> 2).astype(np.uint8)


# header fields as (name, low bit, width, signed)
HEADER_LAYOUT = (
    ("slot", 0, 2, False),
    ("row_tag", 2, 1, False),
    ("bx", 3, 2, False),
    ("by", 5, 2, False),
    ("first_ctu", 7, 1, False),
    ("first_row", 8, 1, False),
    ("rec_valid", 9, 1, False),
    ("rec_slot", 10, 2, False),
    ("rec_row_tag", 12, 1, False),
    ("rec_bx", 13, 2, False),
    ("rec_by", 15, 2, False),
    ("pred_x", 17, 9, True),
    ("pred_y", 26, 7, True),
    ("pred_valid", 33, 1, False),
)


@dataclass(frozen=True)
class Header:
    slot: int = 0
    row_tag: int = 0
    bx: int = 0
    by: int = 0
    first_ctu: int = 0
    first_row: int = 0
    rec_valid: int = 0
    rec_slot: int = 0
    rec_row_tag: int = 0
    rec_bx: int = 0
    rec_by: int = 0
    pred_x: int = 0
    pred_y: int = 0
    pred_valid: int = 0

    @classmethod
    def unpack(cls, data):
        values = {}
        for name, low, width, is_signed in HEADER_LAYOUT:
            raw = (data >> low) & ((1 << width) - 1)
            values[name] = to_signed(raw, width) if is_signed else raw
        return cls(**values)

    def pack(self, ignored=0):
        data = ignored << 34
        for name, low, width, is_signed in HEADER_LAYOUT:
            value = getattr(self, name)
            lowest, highest = (-(1 << (width - 1)), (1 << (width - 1)) - 1) if is_signed else (0, (1 << width) - 1)
            if not lowest <= value <= highest:
                raise ValueError(f"{name} = {value} does not fit {width} bits")
            data |= (value & ((1 << width) - 1)) << low
        return data


assert [f.name for f in fields(Header)] == [entry[0] for entry in HEADER_LAYOUT]


@dataclass(frozen=True)
class Choice:
    sad: int
    x: int
    y: int


def pack_choice(choice, header):
    if choice is None:
        return NO_SAD << 16
    vector_x = choice.x - 192 - BLOCK * header.bx
    vector_y = choice.y - BLOCK * header.by
    return (vector_x & 0x1FF) | ((vector_y & 0x7F) << 9) | (choice.sad << 16)


def pack_result(best, second, header):
    return pack_choice(best, header) | (pack_choice(second, header) << 32)


def unpack_result(result):
    pair = []
    for half in (result & 0xFFFFFFFF, result >> 32):
        pair.append((to_signed(half, 9), to_signed(half >> 9, 7), half >> 16))
    return tuple(pair)


class Engine:
    def __init__(self, coarse_w=COARSE_W):
        self.coarse_w = coarse_w

        # search memory by slot, as the banks hold it
        self.full = np.zeros((4, CTU, CTU), np.uint8)
        self.average = np.zeros((4, CTU // 2, CTU // 2), np.uint8)
        self.valid = np.zeros((4, 4, 4), bool)

        self.position = 0
        self.header = None
        self.source = np.zeros((BLOCK, BLOCK), np.uint8)
        self.rec_rows = np.zeros((BLOCK, BLOCK), np.uint8)
        self.rec_write = False

        self.beats = 0
        self.errors = 0
        self.results = []

    def expected_type(self):
        if self.position == 0:
            return BEAT_HDR
        if self.position <= BLOCK:
            return BEAT_SRC
        return BEAT_REC

    def feed(self, beat_type, data):
        self.beats += 1
        if beat_type != self.expected_type():
            self.errors += 1
            return None

        if beat_type == BEAT_HDR:
            self.header = Header.unpack(data)
            self.position = 1
            return None

        if beat_type == BEAT_SRC:
            self.source[self.position - 1] = int_to_row(data)
            self.position += 1
            return None

        # the header takes effect as its first REC row is let in, after the previous search
        row = self.position - 1 - BLOCK
        if row == 0:
            self.take_effect()
        self.write_rec(row, int_to_row(data))
        self.position += 1
        if row < BLOCK - 1:
            return None

        self.position = 0
        if self.rec_write:
            header = self.header
            self.valid[header.rec_slot, header.rec_by, header.rec_bx] = True
        result = self.search()
        self.results.append(result)
        return result

    def take_effect(self):
        header = self.header
        if header.first_row:
            self.valid[:] = False
        elif header.first_ctu:
            self.valid[header.slot] = False
        self.rec_write = bool(header.rec_valid) and header.rec_row_tag == header.row_tag

    def write_rec(self, row, samples):
        self.rec_rows[row] = samples
        if not self.rec_write:
            return
        header = self.header
        slot = header.rec_slot
        y = BLOCK * header.rec_by + row
        x = BLOCK * header.rec_bx
        self.full[slot, y, x:x + BLOCK] = samples

        # pair mean after the odd row
        if row % 2 == 1:
            pair = self.rec_rows[row - 1:row + 1]
            self.average[slot, y // 2, x // 2:x // 2 + BLOCK // 2] = average_2x2(pair)[0]

    def window_slots(self, slot):
        return [(slot + 1 + column) % 4 for column in range(4)]

    def window(self, slot):
        order = self.window_slots(slot)
        full = np.concatenate([self.full[s] for s in order], axis=1)
        average = np.concatenate([self.average[s] for s in order], axis=1)
        grid = np.concatenate([self.valid[s] for s in order], axis=1)
        return full, average, grid

    @staticmethod
    def position_mask(grid):
        ys = np.arange(LAST_Y + 1)
        xs = np.arange(LAST_X + 1)
        top, bottom = ys // BLOCK, (ys + BLOCK - 1) // BLOCK
        left, right = xs // BLOCK, (xs + BLOCK - 1) // BLOCK

        # a 16x16 block touches at most two grid rows and two grid columns
        mask = grid[np.ix_(top, left)] & grid[np.ix_(top, right)]
        mask &= grid[np.ix_(bottom, left)] & grid[np.ix_(bottom, right)]
        return mask

    def coarse_search(self, average, mask):
        source = average_2x2(self.source).astype(np.int32)
        blocks = sliding_window_view(average.astype(np.int32), (8, 8))
        sads = np.abs(blocks - source).sum(axis=(2, 3))

        ranked = []
        valid_py, valid_px = np.nonzero(mask[0::2, 0::2])
        for py, px in zip(valid_py.tolist(), valid_px.tolist()):
            ranked.append((int(sads[py, px]), px // self.coarse_w, py, px))
        ranked.sort()
        return [(2 * px, 2 * py) for _, _, py, px in ranked[:3]]

    def fine_search(self, full, mask, candidates):
        source = self.source.astype(np.int32)
        held = []
        for cx, cy in candidates:
            for dy in (-1, 0, 1):
                for dx in (-1, 0, 1):
                    x = cx + dx
                    y = cy + dy
                    if not (0 <= x <= LAST_X and 0 <= y <= LAST_Y and mask[y, x]):
                        continue
                    if any(choice.x == x and choice.y == y for choice in held):
                        continue
                    block = full[y:y + BLOCK, x:x + BLOCK].astype(np.int32)
                    sad = int(np.abs(block - source).sum())

                    # stable sort, so the earlier of equal SADs stays ahead
                    held.append(Choice(sad, x, y))
                    held = sorted(held, key=lambda choice: choice.sad)[:2]
        return held + [None] * (2 - len(held))

    def search(self):
        header = self.header
        full, average, grid = self.window(header.slot)
        mask = self.position_mask(grid)

        candidates = self.coarse_search(average, mask)
        if header.pred_valid:
            candidates.append((192 + BLOCK * header.bx + header.pred_x, BLOCK * header.by + header.pred_y))

        best, second = self.fine_search(full, mask, candidates)
        return pack_result(best, second, header)


# March C- elements as (direction, operations)
MARCH_C_MINUS = (
    (+1, ("w0",)),
    (+1, ("r0", "w1")),
    (+1, ("r1", "w0")),
    (-1, ("r0", "w1")),
    (-1, ("r1", "w0")),
    (+1, ("r0",)),
)

MACRO_WORDS = (256,) * 4 + (128,) * 4 + (64,) * 2
ENGINES = 8
MACROS = len(MACRO_WORDS)


@dataclass(frozen=True)
class MarchFault:
    fail_map: int
    first_fail: int
    fail_count: int
    failing_elements: tuple

    @property
    def fail_map_words(self):
        return self.fail_map & 0xFFFFFFFF, (self.fail_map >> 32) & 0xFFFFFFFF, self.fail_map >> 64


def march_stuck_at(engine, macro, address, stuck_value):
    if not 0 <= engine < ENGINES or not 0 <= macro < MACROS:
        raise ValueError("no such macro")
    if not 0 <= address < MACRO_WORDS[macro]:
        raise ValueError(f"macro {macro} has no word {address}")

    # only reads of the faulty word fail, each counted once: a stuck-at-0 bit fails the
    # two r1 reads (elements 2 and 4), a stuck-at-1 bit the three r0 reads (1, 3 and 5)
    failing = []
    for element, (_, operations) in enumerate(MARCH_C_MINUS):
        for operation in operations:
            if operation[0] == "r" and int(operation[1]) != stuck_value:
                failing.append(element)

    first_element = failing[0]
    first_fail = address | (macro << 8) | (engine << 12) | (first_element << 16) | (1 << 31)
    return MarchFault(
        fail_map=1 << (MACROS * engine + macro),
        first_fail=first_fail,
        fail_count=len(failing),
        failing_elements=tuple(failing),
    )
