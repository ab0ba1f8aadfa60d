import pathlib
import sys

import numpy as np
import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import cases  # noqa: E402
from ibc_model import (  # noqa: E402
    BEAT_HDR,
    BEAT_REC,
    BEAT_SRC,
    Engine,
    Header,
    average_2x2,
    march_stuck_at,
    row_to_int,
    unpack_result,
)

NOTHING = 0xFFFF0000FFFF0000


def texture(seed):
    return np.random.default_rng(seed).integers(0, 256, size=(16, 16)).astype(np.uint8)


def block_beats(header, source, rec_rows=None):
    if rec_rows is None:
        rec_rows = np.zeros((16, 16), np.uint8)
    beats = [(BEAT_HDR, header.pack())]
    beats += [(BEAT_SRC, row_to_int(row)) for row in source]
    beats += [(BEAT_REC, row_to_int(row)) for row in rec_rows]
    return beats


def run_block(engine, header, source, rec_rows=None):
    results = [engine.feed(*beat) for beat in block_beats(header, source, rec_rows)]
    assert results[:-1] == [None] * 32
    return results[-1]


def fill(engine, slot, bx, by, rows, tag=0, **flags):
    header = Header(slot=slot, row_tag=tag, rec_valid=1, rec_slot=slot, rec_row_tag=tag,
                    rec_bx=bx, rec_by=by, **flags)
    return run_block(engine, header, np.zeros((16, 16), np.uint8), rows)


def place(engine, slot, x, y, patch):
    # write a patch at a grid-aligned window position of a block in the given slot
    ctu_slot = (slot + 1 + x // 64) % 4
    fill(engine, ctu_slot, x % 64 // 16, y // 16, patch)
    assert engine.valid[ctu_slot, y // 16, x % 64 // 16]


# averaging

def test_average_rounds_half_up():
    groups = np.array([[0, 0, 1, 1, 0, 1, 255, 255],
                       [0, 1, 0, 0, 2, 2, 255, 255]], np.uint8)

    # sums 1, 2, 5 and 1020
    assert average_2x2(groups).tolist() == [[0, 1, 1, 255]]


def test_average_bank_written_from_rec_pairs():
    rows = np.zeros((16, 16), np.uint8)
    rows[0, 0:2] = (1, 1)
    rows[1, 0:2] = (1, 2)
    rows[14, 14:16] = (10, 11)
    rows[15, 14:16] = (11, 11)
    engine = Engine()
    fill(engine, 2, 3, 1, rows)

    # sums 5 and 43
    assert engine.average[2, 8, 24] == 1
    assert engine.average[2, 15, 31] == 11
    assert engine.full[2, 31, 63] == 11


# search results

def test_nothing_valid_reads_ffff():
    engine = Engine()
    header = Header(slot=1, bx=2, by=3, pred_valid=1, pred_x=-16, pred_y=0)
    assert run_block(engine, header, texture(1)) == NOTHING


def test_exact_match_vector_and_packing():
    engine = Engine()
    patch = texture(2)
    fill(engine, 2, 0, 1, patch)

    # window (192, 16) from block (2, 1): vector (-32, 0), nothing else valid
    result = run_block(engine, Header(slot=2, bx=2, by=1), patch)
    assert result == 0xFFFF0000000001E0
    assert unpack_result(result) == ((-32, 0, 0), (0, 0, 0xFFFF))


def test_negative_y_packing():
    engine = Engine()
    patch = texture(3)
    fill(engine, 0, 3, 0, patch)

    # window (240, 0) from block (0, 3): vector (48, -48)
    result = run_block(engine, Header(slot=0, bx=0, by=3), patch)
    assert result & 0xFFFFFFFF == (0x30 | (0x50 << 9))


def test_header_ignores_high_bits():
    header = Header(slot=3, row_tag=1, bx=2, by=1, pred_x=-256, pred_y=63, pred_valid=1)
    assert Header.unpack(header.pack(ignored=(1 << 94) - 1)) == header


# tie order

def test_coarse_tie_strip_before_row():
    patch = texture(4)
    results = {}
    for width in (16, 18):
        engine = Engine(coarse_w=width)
        place(engine, 3, 16, 32, patch)
        place(engine, 3, 32, 0, patch)
        results[width] = unpack_result(run_block(engine, Header(slot=3), patch))

    # px 8 and 16 lie in strips 0 and 1 at 16, but share strip 0 at 18
    assert results[16] == ((-176, 32, 0), (-160, 0, 0))
    assert results[18] == ((-160, 0, 0), (-176, 32, 0))


def test_coarse_tie_within_cycle_lower_x():
    patch = texture(5)
    engine = Engine()
    place(engine, 3, 48, 16, patch)
    place(engine, 3, 32, 16, patch)
    assert unpack_result(run_block(engine, Header(slot=3), patch)) == ((-160, 16, 0), (-144, 16, 0))


def test_fine_tie_follows_coarse_rank():
    base = (texture(6) // 4) * 4
    single = base.copy()
    single[4:6, 6:8] += 1
    spread = base.copy()
    spread[0, 0] += 1
    spread[2, 2] += 1
    spread[4, 4] += 1
    spread[6, 6] += 1

    engine = Engine()
    place(engine, 3, 0, 48, single)
    place(engine, 3, 64, 0, spread)

    # spread keeps every mean (coarse 0), single moves one (coarse 1), both 4 at full resolution
    assert unpack_result(run_block(engine, Header(slot=3), base)) == ((-128, 0, 4), (-192, 48, 4))


def test_held_position_not_taken_again():
    patch = texture(7)
    engine = Engine()
    place(engine, 1, 128, 16, patch)
    header = Header(slot=1, bx=2, by=1, pred_valid=1, pred_x=-96, pred_y=0)
    assert run_block(engine, header, patch) == (0xFFFF << 48) | 0x1A0


def test_predictor_beats_coarse_decoys():
    base = (texture(8) // 4) * 4
    decoy = base.copy()
    decoy[0, 0] += 1
    decoy[2, 2] += 1
    decoy[4, 4] += 1
    decoy[6, 6] += 1

    engine = Engine()
    for x in (0, 16, 32):
        place(engine, 0, x, 0, decoy)

    # the exact copy sits at the odd x = 97, across grid blocks 6 and 7
    region = np.zeros((16, 32), np.uint8)
    region[:, 1:17] = base
    fill(engine, 2, 2, 0, region[:, :16])
    fill(engine, 2, 3, 0, region[:, 16:])

    # the decoys take all three coarse ranks (SAD 0) and refine to 4, the predictor finds 0
    header = Header(slot=0, bx=1, by=1, pred_valid=1, pred_x=-111, pred_y=-16)
    assert unpack_result(run_block(engine, header, base)) == ((-111, -16, 0), (-208, -16, 4))


def test_ranked_copy_moves_means_both_ways():
    rng = np.random.default_rng(9)
    patch = rng.integers(40, 216, size=(16, 16)).astype(np.uint8)
    copy = cases.ranked_copy(rng, patch, 14, 330)
    moved = average_2x2(copy).astype(int) - average_2x2(patch)
    assert np.abs(moved).sum() == 14
    assert (moved > 0).any() and (moved < 0).any()
    assert np.abs(copy.astype(int) - patch).sum() == 330


def test_coarse_rank_keeps_near_equal_sums():
    stream = cases.rank_stream(600, 2, 16)
    engine = stream.engine
    average = engine.window(3)[1].astype(int)
    rows = [data for _, data in stream.beats[33 * 15 + 1:33 * 15 + 17]]
    patch = np.array([np.frombuffer(row.to_bytes(16, "little"), np.uint8) for row in rows])
    source = average_2x2(patch).astype(int)

    # once every copy is valid, copies 10 to 13 hold the four lowest coarse sums, 4 down to 1
    sums = {}
    for px in range(121):
        sums[px] = int(np.abs(average[16:24, px:px + 8] - source).sum())
    lowest = sorted(sums, key=sums.get)[:4]
    assert lowest == [9 * 13, 9 * 12, 9 * 11, 9 * 10]
    assert [sums[px] for px in lowest] == [1, 2, 3, 4]

    # the kept three are copies 11 to 13, and the result is the older two
    last = cases.z_position(0, 3, 15)
    best, second = unpack_result(engine.results[15])
    assert best[:2] == cases.vector(last, 18 * 11, 32)
    assert second[:2] == cases.vector(last, 18 * 12, 32)

    # after slot 0 is cleared, copy 10 is found exactly
    assert unpack_result(engine.results[16])[0] == (*cases.vector(cases.z_position(0, 4, 0), 116, 32), 0)


# window memory

@pytest.mark.parametrize("slot", range(4))
def test_slot_mapping(slot):
    window_slots = {0: (1, 2, 3, 0), 1: (2, 3, 0, 1), 2: (3, 0, 1, 2), 3: (0, 1, 2, 3)}[slot]
    for column, ctu_slot in enumerate(window_slots):
        patch = texture(10 + column)
        engine = Engine()
        header = Header(slot=slot, rec_valid=1, rec_slot=ctu_slot, rec_bx=1, rec_by=2)
        run_block(engine, header, np.zeros((16, 16), np.uint8), patch)

        # x = 64 column + 16 from block (3, 0)
        result = run_block(engine, Header(slot=slot, bx=3), patch)
        assert unpack_result(result)[0] == (64 * column - 224, 32, 0)


def test_row_tag_rule():
    patch = texture(20)
    engine = Engine()
    header = Header(slot=2, row_tag=1, rec_valid=1, rec_slot=2, rec_row_tag=0, rec_bx=1)
    run_block(engine, header, patch, patch)
    assert run_block(engine, Header(slot=2, row_tag=1, bx=2), patch) == NOTHING

    header = Header(slot=2, row_tag=0, rec_valid=1, rec_slot=2, rec_row_tag=0, rec_bx=1)
    run_block(engine, header, patch, patch)
    assert unpack_result(run_block(engine, Header(slot=2, bx=2), patch))[0] == (-16, 0, 0)


def test_rec_valid_clear_writes_nothing():
    patch = texture(21)
    engine = Engine()
    run_block(engine, Header(slot=0, rec_slot=0, rec_bx=1), patch, patch)
    assert not engine.full.any()
    assert run_block(engine, Header(slot=0, bx=2), patch) == NOTHING


def test_clear_before_own_rec():
    patch = texture(22)
    engine = Engine()
    fill(engine, 1, 0, 0, texture(23))
    fill(engine, 2, 0, 0, texture(24))

    # first_ctu of slot 2 clears slot 2 only, then writes its own REC
    fill(engine, 2, 1, 0, patch, first_ctu=1)
    assert engine.valid.sum() == 2
    assert engine.valid[1, 0, 0] and engine.valid[2, 0, 1]

    # first_row clears all four slots, then writes its own REC
    fill(engine, 0, 3, 3, patch, first_row=1)
    assert engine.valid.sum() == 1 and engine.valid[0, 3, 3]


# protocol errors

def test_protocol_errors_keep_position():
    patch = texture(30)
    beats = block_beats(Header(slot=1, rec_valid=1, rec_slot=1, rec_bx=2), patch, patch)
    beats += block_beats(Header(slot=1, bx=3), patch)
    bad_header = Header(slot=1, bx=1, first_row=1).pack()
    inserts = {
        0: [(BEAT_SRC, 0), (BEAT_REC, 0), (0, 0)],
        5: [(BEAT_HDR, bad_header), (4, 0), (BEAT_REC, 7)],
        17: [(BEAT_SRC, 1), (5, 0)],
        30: [(BEAT_HDR, bad_header), (6, 0), (7, 0)],
        33: [(BEAT_REC, 0)],
        40: [(BEAT_HDR, bad_header)],
    }

    engine = Engine()
    for index, beat in enumerate(beats):
        for bad in inserts.get(index, ()):
            assert engine.feed(*bad) is None
        engine.feed(*beat)

    assert engine.errors == 13
    assert engine.beats == 66 + 13
    assert len(engine.results) == 2
    assert unpack_result(engine.results[1])[0] == (-16, 0, 0)


# MBIST

def test_march_stuck_at_zero():
    fault = march_stuck_at(3, 5, 100, 0)
    assert fault.fail_map == 1 << 35
    assert fault.fail_count == 2
    assert fault.failing_elements == (2, 4)
    assert fault.first_fail == (1 << 31) | (2 << 16) | (3 << 12) | (5 << 8) | 100


def test_march_stuck_at_one():
    fault = march_stuck_at(7, 9, 63, 1)
    assert fault.fail_map == 1 << 79
    assert fault.fail_count == 3
    assert fault.failing_elements == (1, 3, 5)
    assert fault.first_fail == 0x8001793F


def test_march_short_macro_has_no_high_words():
    with pytest.raises(ValueError):
        march_stuck_at(0, 4, 128, 0)
    with pytest.raises(ValueError):
        march_stuck_at(0, 8, 64, 1)


# committed cases

def test_cases_reproduce(tmp_path):
    cases.generate(tmp_path)
    generated = sorted(path.relative_to(tmp_path) for path in tmp_path.rglob("*") if path.is_file())
    folders = {name.parts[0] for name in generated}
    committed = sorted(path.relative_to(cases.CASES) for folder in folders
                       for path in (cases.CASES / folder).rglob("*") if path.is_file())
    assert committed == generated
    for name in committed:
        assert (cases.CASES / name).read_bytes() == (tmp_path / name).read_bytes(), name
