import pytest

from pte_model.matcher import (Row, Matcher, condition, record_events, ANY, EVERY, NONE, ALWAYS,
                               EV_MARKER, EV_TS1, EV_PATTERN, EV_TRAIN)


def lanes_with(event, lanes):
    return [(1 << event) if lane in lanes else 0 for lane in range(8)]


@pytest.mark.parametrize("combine,held,expected", [
    (ANY, [], False), (ANY, [2], True), (ANY, [2, 5], True), (ANY, [6], False),
    (EVERY, [], False), (EVERY, [2], False), (EVERY, [2, 5], True), (EVERY, [2, 5, 6], True),
    (NONE, [], True), (NONE, [5], False), (NONE, [6], True),
    (ALWAYS, [], True), (ALWAYS, [2, 5], True),
])
def test_combine(combine, held, expected):
    row = Row(lane_mask=0b00100100, event=EV_MARKER, combine=combine)
    assert condition(row, lanes_with(EV_MARKER, held))[0] == expected


def test_empty_mask():
    events = lanes_with(EV_MARKER, range(8))
    assert not condition(Row(lane_mask=0, event=EV_MARKER, combine=ANY), events)[0]
    assert condition(Row(lane_mask=0, event=EV_MARKER, combine=EVERY), events)[0]
    assert condition(Row(lane_mask=0, event=EV_MARKER, combine=NONE), events)[0]


def test_other_event_does_not_match():
    row = Row(lane_mask=0xFF, event=EV_TS1, combine=ANY)
    assert not condition(row, lanes_with(EV_MARKER, range(8)))[0]


def test_row_layout():
    row = Row(next_match=0x12, next_expire=0xB4, limit=0xBEEF, lane_mask=0xA5, event=27, combine=2,
              trigger=True, count_matches=True, reserved=5)
    assert row.words() == [0xBEEFB412, 0x000BDBA5, 0, 0]
    assert vars(Row.unpack(row.pack())) == vars(row)


def test_count_cycles_then_expire():
    table = {0: Row(next_match=1, next_expire=2, limit=3, lane_mask=1, event=EV_MARKER, combine=ANY)}
    matcher = Matcher(table, 0)
    quiet = lanes_with(EV_MARKER, [])
    for _ in range(2):
        assert matcher.step(quiet) is None and matcher.state == 0
    assert matcher.step(quiet) is None
    assert matcher.state == 2


def test_match_enters_next_and_triggers():
    table = {0: Row(next_match=7, next_expire=2, limit=3, lane_mask=1, event=EV_MARKER, trigger=True)}
    matcher = Matcher(table, 0)
    matcher.step(lanes_with(EV_MARKER, []))
    assert matcher.step(lanes_with(EV_MARKER, [0])) == (7, [0])
    assert matcher.state == 7


def test_expiry_never_triggers():
    table = {0: Row(next_match=1, next_expire=5, limit=1, lane_mask=1, event=EV_MARKER, trigger=True)}
    matcher = Matcher(table, 0)
    assert matcher.step(lanes_with(EV_MARKER, [])) is None
    assert matcher.state == 5


def test_limit_zero_never_expires():
    table = {0: Row(next_match=1, next_expire=5, limit=0, lane_mask=1, event=EV_MARKER)}
    matcher = Matcher(table, 0)
    for _ in range(70000):
        matcher.step(lanes_with(EV_MARKER, []))
    assert matcher.state == 0


def test_count_matches_advances_on_limit():
    table = {0: Row(next_match=1, next_expire=3, limit=3, lane_mask=1, event=EV_TRAIN, trigger=True,
                    count_matches=True)}
    matcher = Matcher(table, 0)
    hit = lanes_with(EV_TRAIN, [0])
    assert matcher.step(hit) is None
    assert matcher.step(hit) is None
    assert matcher.step(hit) == (1, [0])


def test_count_matches_expires_on_a_miss():
    table = {0: Row(next_match=1, next_expire=3, limit=3, lane_mask=1, event=EV_TRAIN, count_matches=True)}
    matcher = Matcher(table, 0)
    matcher.step(lanes_with(EV_TRAIN, [0]))
    matcher.step(lanes_with(EV_TRAIN, []))
    assert matcher.state == 3


def test_same_state_restarts_count():
    table = {0: Row(next_match=0, next_expire=4, limit=3, lane_mask=1, event=EV_MARKER, trigger=True)}
    matcher = Matcher(table, 0)
    quiet = lanes_with(EV_MARKER, [])
    for _ in range(5):
        matcher.step(quiet)
        matcher.step(quiet)
        assert matcher.step(lanes_with(EV_MARKER, [0])) == (0, [0])
    assert matcher.state == 0


def test_zero_row_holds_its_state():
    matcher = Matcher({}, 9)
    for _ in range(100):
        assert matcher.step(lanes_with(0, range(8))) is None
    assert matcher.state == 9


def test_record_events():
    record = {"hit": 0b101, "os_end": True, "os_type": 4, "marker": True, "code_err": False,
              "disp_err": True, "k": True, "skp_removed": False}
    events = record_events(record)
    assert events == (1 | 1 << (EV_PATTERN) | 1 << (EV_PATTERN + 2) | 1 << 16 | 1 << 19 | 1 << 21 | 1 << 22)
