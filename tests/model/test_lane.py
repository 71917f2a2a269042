import random

import pytest

from pte_model import codec
from pte_model.lane import (USB, DISPLAYPORT, LaneConfig, FrontEnd, deliver, pack_record, unpack_record,
                            K28_1, K28_5, K28_0, D10_2, D5_2, TPS2, TPS3, TPS4, OS_TS1, OS_TS2,
                            OS_TPS1, OS_TPS2, OS_TPS3, OS_TPS4)
from pte_model.traffic import Stream

SYM = codec.symbol


def run(stream, config, phase=0, rd=codec.NEGATIVE):
    # A tail of filler lets the last symbols through the aligner's one-word delay, and records from
    # it are dropped.
    length = len(stream)
    stream.add([SYM("D21.5")] * 4)
    serial = stream.build(phase, rd)
    front = FrontEnd(config)
    written = []
    trains = []
    for row, word in enumerate(serial.words):
        train, symbols = front.word(row, word)
        trains.append(train)
        written.extend(symbols)
    records, _ = deliver(config, written)
    for record in records:
        record["index"] = serial.symbol_at(record["last_bit"])
    records = [record for record in records if record["index"] < length]
    return records, trains, front


def values(records):
    return [(int(r["k"]) << 8) | r["data"] for r in records]


def data(rng, count):
    return [rng.randrange(256) for _ in range(count)]


# ALIGNMENT AND DECODING

@pytest.mark.parametrize("phase", range(20))
def test_lock_at_every_bit_phase(phase):
    rng = random.Random(phase)
    payload = data(rng, 40)
    stream = Stream(DISPLAYPORT)
    stream.add(data(rng, 7) + [K28_5] + payload)
    records, _, front = run(stream, LaneConfig(DISPLAYPORT), phase)
    assert values(records) == [K28_5] + payload
    assert records[0]["index"] == 7
    assert not any(r["code_err"] or r["disp_err"] for r in records[1:])
    assert front.offset == (phase + 70 + 19) % 20


def test_comma_word_is_delivered_with_negative_start():
    stream = Stream(USB)
    stream.add([0x00] * 4 + [K28_5] * 4 + [0x11, 0x22])
    records, _, _ = run(stream, LaneConfig(USB), 3)
    assert values(records)[:6] == [K28_5] * 4 + [0x11, 0x22]
    assert not records[0]["disp_err"]


def test_first_comma_of_positive_disparity_gives_disparity_error():
    stream = Stream(DISPLAYPORT)
    stream.add([K28_5, 0x00])
    records, _, _ = run(stream, LaneConfig(DISPLAYPORT), rd=codec.POSITIVE)
    assert values(records) == [K28_5, 0x00]
    assert [r["disp_err"] for r in records] == [True, False]


def test_lock_drops_after_error_limit():
    rng = random.Random(5)
    stream = Stream(DISPLAYPORT)
    stream.add([K28_5] + data(rng, 200))
    stream.slip(101, 1)
    records, _, front = run(stream, LaneConfig(DISPLAYPORT, err_limit=8))
    errors = [r for r in records if r["code_err"]]
    assert 8 <= len(errors) <= 9
    assert not front.locked
    assert all(r["index"] < 101 + 40 for r in records)


def test_error_limit_zero_keeps_lock():
    rng = random.Random(5)
    stream = Stream(DISPLAYPORT)
    stream.add([K28_5] + data(rng, 200))
    stream.slip(101, 1)
    records, _, front = run(stream, LaneConfig(DISPLAYPORT, err_limit=0))
    assert front.locked
    assert sum(r["code_err"] for r in records) > 20


def test_clean_run_clears_error_count():
    # Seven single errors 64 clean symbols apart never reach a limit of two.
    rng = random.Random(6)
    symbols = [K28_5] + data(rng, 600)
    stream = Stream(DISPLAYPORT)
    stream.add(symbols)
    serial = stream.build(0)
    bits = serial.bits
    for number in range(7):
        start = serial.starts[20 + 80 * number]
        bits[start:start + 10] = [0] * 10
    words = [sum(bits[20 * row + bit] << bit for bit in range(20)) for row in range(len(bits) // 20)]
    front = FrontEnd(LaneConfig(DISPLAYPORT, err_limit=2))
    for row, word in enumerate(words):
        front.word(row, word)
    assert front.locked


def test_train_needs_eight_words():
    stream = Stream(DISPLAYPORT)
    stream.add([D10_2] * 40 + [K28_5] + [0] * 20)
    _, trains, _ = run(stream, LaneConfig(DISPLAYPORT))
    assert trains[:7] == [False] * 7
    assert all(trains[7:20])
    assert not trains[21]


# SKP REMOVAL AND MARKERS

def test_skp_pair_removed_and_marked():
    stream = Stream(USB)
    stream.add([K28_5, 0x01, 0x02, K28_1, K28_1, 0x03, K28_1, 0x04, K28_1, K28_1, K28_1, K28_1, 0x05])
    records, _, _ = run(stream, LaneConfig(USB), 11)
    assert values(records) == [K28_5, 0x01, 0x02, 0x03, K28_1, 0x04, 0x05]
    marked = [r["data"] for r in records if r["skp_removed"]]
    assert marked == [0x03, 0x05]
    assert [r["marker"] for r in records] == [r["skp_removed"] for r in records]


def test_displayport_keeps_skp():
    stream = Stream(DISPLAYPORT)
    stream.add([K28_5, K28_1, K28_1, 0x03])
    records, _, _ = run(stream, LaneConfig(DISPLAYPORT))
    assert values(records) == [K28_5, K28_1, K28_1, 0x03]


@pytest.mark.parametrize("gap,marker", [(95, False), (96, True), (150, True)])
def test_displayport_marker_gap(gap, marker):
    rng = random.Random(gap)
    stream = Stream(DISPLAYPORT)
    stream.add([K28_5] + data(rng, 200) + [K28_5] + data(rng, gap) + [K28_0] + data(rng, 3))
    records, _, _ = run(stream, LaneConfig(DISPLAYPORT))
    sr = [r for r in records if r["k"] and r["data"] == 0x1C]
    assert len(sr) == 1 and sr[0]["marker"] == marker


def test_tps2_gives_no_marker():
    # BS every 10 symbols in TPS2 and TPS3 never follows 96 symbols without BS or SR.
    rng = random.Random(3)
    stream = Stream(DISPLAYPORT)
    stream.add(TPS2 * 40 + TPS3 * 40 + data(rng, 50) + TPS2 * 3)
    records, _, _ = run(stream, LaneConfig(DISPLAYPORT))
    assert not any(r["marker"] for r in records)


def test_only_first_of_a_marker_set():
    rng = random.Random(4)
    stream = Stream(DISPLAYPORT)
    stream.add([K28_5] + data(rng, 120) + TPS4 + data(rng, 120) + [K28_5, K28_5] + data(rng, 5))
    records, _, _ = run(stream, LaneConfig(DISPLAYPORT))
    markers = [r["index"] for r in records if r["marker"]]
    assert markers == [121, 245]


# ORDERED SETS

def ts(tail, extra=(0x4A, 0x00)):
    return [K28_5] * 4 + list(extra) + [tail] * 10


def ends(records):
    return [(r["index"], r["os_type"]) for r in records if r["os_end"]]


def test_ts1_and_ts2():
    stream = Stream(USB)
    stream.add(ts(D10_2) * 2 + ts(D5_2) + ts(D5_2, (K28_5, 0x00)))
    records, _, _ = run(stream, LaneConfig(USB))
    assert ends(records) == [(15, OS_TS1), (31, OS_TS1), (47, OS_TS2)]


def test_tps1_counts_afresh():
    stream = Stream(DISPLAYPORT)
    stream.add([K28_5] + [D10_2] * 25 + [0x00] + [D10_2] * 9)
    records, _, _ = run(stream, LaneConfig(DISPLAYPORT))
    assert ends(records) == [(10, OS_TPS1), (20, OS_TPS1)]


def test_tps2_tps3_tps4():
    stream = Stream(DISPLAYPORT)
    stream.add(TPS2 * 2 + TPS3 + TPS4)
    records, _, _ = run(stream, LaneConfig(DISPLAYPORT))
    assert ends(records) == [(9, OS_TPS2), (19, OS_TPS2), (29, OS_TPS3), (33, OS_TPS4)]


def test_usb_does_not_flag_displayport_sets():
    stream = Stream(USB)
    stream.add(TPS2 * 2 + [D10_2] * 20 + TPS4)
    records, _, _ = run(stream, LaneConfig(USB))
    assert ends(records) == []


# DESCRAMBLING

@pytest.mark.parametrize("proto,reset", [(USB, K28_5), (DISPLAYPORT, K28_0)])
def test_descrambled_bytes(proto, reset):
    rng = random.Random(proto)
    plain = data(rng, 300)
    stream = Stream(proto)
    stream.add([K28_5, K28_5, reset])
    stream.add(plain[:150], scramble=True)
    stream.add([SYM("K28.2")])
    stream.add(plain[150:], scramble=True)
    records, _, _ = run(stream, LaneConfig(proto, descramble=True))
    delivered = [r for r in records if r["index"] >= 3]
    assert [r["data"] for r in delivered if not r["k"]] == plain
    assert all(r["scr_active"] for r in delivered if not r["k"])
    assert not any(r["scr_active"] for r in records if r["k"])


def test_training_sets_seen_through_descrambler():
    stream = Stream(USB)
    stream.add(ts(D10_2) * 2)
    records, _, _ = run(stream, LaneConfig(USB, descramble=True))
    assert ends(records) == [(15, OS_TS1), (31, OS_TS1)]
    assert records[-1]["data"] != 0x4A


# PATTERNS

def test_pattern_hits_with_mask_and_k_bit():
    config = LaneConfig(DISPLAYPORT)
    config.set_pattern(0, [(v, 0x1FF) for v in (1, 2, 3, 4, 5, 6, 7, 8)])
    config.set_pattern(3, [(K28_5, 0x1FF)] + [(0, 0x100)] * 7)
    config.patterns[5] = [(1, 0x1FF)] * 8  # not enabled
    stream = Stream(DISPLAYPORT)
    stream.add([K28_5, 1, 2, 3, 4, 5, 6, 7, 8, K28_5, 9, 9, 9, 9, 9, 9, SYM("K28.2")])
    records, _, _ = run(stream, config)
    hits = [(r["index"], r["hit"]) for r in records if r["hit"]]
    assert hits == [(7, 1 << 3), (8, 1 << 0)]


def test_pattern_needs_eight_symbols():
    config = LaneConfig(DISPLAYPORT)
    config.set_pattern(1, [(0, 0)] * 8)
    stream = Stream(DISPLAYPORT)
    stream.add([K28_5] + [0] * 10)
    records, _, _ = run(stream, config)
    assert [r["index"] for r in records if r["hit"]] == list(range(7, 11))


# RECORD

def test_record_layout():
    record = {"code": 0x3FF, "data": 0, "k": 0, "code_err": 0, "disp_err": 0, "rd": 0, "hit": 0,
              "os_type": 0, "os_end": 0, "marker": 1, "skp_removed": 0, "scr_active": 0, "locked": 0,
              "time": 0}
    assert pack_record(record) == 0x3FF | 1 << 38
    record.update(code=0, marker=0, time=0x3FF, hit=0x800, os_type=6, k=1)
    assert pack_record(record) == 0x3FF << 42 | 1 << 33 | 6 << 34 | 1 << 18
    word = 0xF_FFFF_FFFF_FFFF
    assert pack_record(unpack_record(word)) == word


def test_record_rejects_wide_field():
    with pytest.raises(ValueError):
        pack_record({**unpack_record(0), "os_type": 8})
