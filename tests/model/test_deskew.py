import pytest

from pte_model.deskew import Group, DEPTH, FULL

PERIOD = 150
FIRST_MARKER = 37


def record(content):
    return {"content": content, "marker": content % PERIOD == FIRST_MARKER}


def run(lags, cycles=1200, stop=None, skip=None, timeout=256, enabled=None):
    """Each lane sends content c at cycle c + lag, one record a cycle.

    stop: lane -> last cycle it sends. skip: lane -> (cycle, count) of content it skips there.
    """
    stop = stop or {}
    skip = skip or {}
    enabled = enabled or {lane: True for lane in lags}
    group = Group(list(lags), timeout=timeout)
    columns = []
    contents = {lane: 0 for lane in lags}
    for cycle in range(cycles):
        arrivals = {}
        for lane, lag in lags.items():
            if cycle < lag or cycle > stop.get(lane, cycles):
                continue
            if lane in skip and cycle == skip[lane][0]:
                contents[lane] += skip[lane][1]
            arrivals[lane] = [record(contents[lane])]
            contents[lane] += 1
        column = group.step(cycle, arrivals, enabled)
        if column:
            columns.append((cycle, column))
    return group, columns


@pytest.mark.parametrize("skew", range(-48, 49))
def test_alignment_for_every_skew(skew):
    lags = {0: 10 + max(-skew, 0), 1: 10 + max(skew, 0)}
    group, columns = run(lags)
    assert group.alignments
    offsets = group.alignments[-1][1]
    assert offsets == {0: max(-skew, 0), 1: max(skew, 0)}
    aligned = group.alignments[-1][0]
    both = [column for cycle, column in columns if cycle >= aligned]
    assert len(both) > 800
    assert all(column[0]["content"] == column[1]["content"] for column in both)
    assert both[0][0]["marker"] and both[0][1]["marker"]


def test_four_lanes():
    lags = {0: 12, 1: 0, 2: 48, 3: 30}
    group, columns = run(lags)
    assert group.alignments[-1][1] == {0: 12, 1: 0, 2: 48, 3: 30}
    aligned = group.alignments[-1][0]
    late = [column for cycle, column in columns if cycle >= aligned]
    assert len(late) > 800 and all(len(column) == 4 for column in late)
    assert all(len({r["content"] for r in column.values()}) == 1 for column in late)


def test_markers_disagree_and_realign():
    # Lane 1 skips three records, so its lag falls from 5 to 2.
    group, columns = run({0: 0, 1: 5}, cycles=1500, skip={1: (600, 3)})
    assert [reason for _, reason in group.realigns][-1] == "markers disagree"
    assert group.alignments[-1][1] == {0: 0, 1: 2}
    late = [column for cycle, column in columns if cycle > 900]
    assert late and all(column[0]["content"] == column[1]["content"] for column in late)


def test_overflow_flushes_and_realigns():
    group, columns = run({0: 0, 1: 3}, cycles=1500, stop={1: 500}, timeout=256)
    reasons = [reason for _, reason in group.realigns]
    assert "overflow" in reasons
    assert group.overflow_status == 0b01
    assert not group.members[1].present
    assert group.alignments[-1][1] == {0: 0}
    assert not group.overflow_event
    assert max(cycle for cycle, _ in columns) > 1400
    assert all(len(member.queue) < FULL for member in group.members.values())


def test_full_at_63_records():
    group = Group([0, 1], timeout=1000)
    longest = 0
    for cycle in range(400):
        arrivals = {0: [record(cycle)]}
        if cycle < 100:
            arrivals[1] = [record(cycle)]
        group.step(cycle, arrivals, {0: True, 1: True})
        if group.overflow_event:
            break
        longest = max(longest, len(group.members[0].queue))
    assert group.overflow_event
    assert FULL == DEPTH - 1 == 63
    assert longest == FULL - 1


def test_overflow_event_holds_until_alignment():
    group = Group([0, 1], timeout=1000)
    held = []
    for cycle in range(400):
        arrivals = {0: [record(cycle)]}
        if cycle < 100:
            arrivals[1] = [record(cycle)]
        group.step(cycle, arrivals, {0: True, 1: True})
        held.append(group.overflow_event)
    first = held.index(True)
    assert 150 < first < 200
    assert all(held[first:])


def test_timeout_drops_lane_and_rejoin_aligns():
    lags = {0: 0, 1: 4}
    group = Group([0, 1], timeout=50)
    present = []
    for cycle in range(1200):
        arrivals = {0: [record(cycle)]}
        if not 300 <= cycle < 400 and cycle >= 4:
            arrivals[1] = [record(cycle - lags[1])]
        group.step(cycle, arrivals, {0: True, 1: True})
        present.append(group.members[1].present)
    assert present[299 + 49] and not present[299 + 50]
    assert present[460]
    reasons = [reason for _, reason in group.realigns]
    assert reasons.count("present 1") == 2
    assert group.alignments[-1][1] == {0: 0, 1: 4}


def test_disabled_lane_never_present():
    group, columns = run({0: 0, 1: 7}, enabled={0: True, 1: False})
    assert not group.members[1].present
    assert group.alignments[-1][1] == {0: 0}
    assert all(list(column) == [0] for _, column in columns)
