import math
import random

from . import lane as lane_model
from .deskew import Group
from .matcher import (Matcher, record_events, EV_ABSENT, EV_TRAIN, EV_OVERFLOW, EV_UNLOCKED,
                      ANY, EVERY)

CORE_NS = 1.0 / 1.125
EB_SYNC = 3  # core cycles from the lane_clk edge to the EB read side
RECORD_TO_DESKEW = 6
LANE_ENABLE_SYNC = 2  # lane_clk cycles from the enable to the first word taken


class LaneSetup:
    def __init__(self, serial, config, period_fs, start_ps=0, spread_ppm=0, spread_ns=33000):
        self.serial = serial
        self.config = config
        self.period_fs = period_fs
        self.start_ps = start_ps
        self.spread_ppm = spread_ppm
        self.spread_ns = spread_ns

    @property
    def words(self):
        return self.serial.words

    def row_times(self, start_shift_ns=0.0):
        """Time in ns of the edge that presents each row."""
        period = self.period_fs * 1e-6
        time = self.start_ps * 1e-3 + start_shift_ns
        times = []
        for _ in self.words:
            times.append(time)
            depth = 0.0
            if self.spread_ppm:
                phase = (time % self.spread_ns) / self.spread_ns
                depth = 2 * phase if phase < 0.5 else 2 * (1 - phase)
            time += period / (1 - self.spread_ppm * 1e-6 * depth)
        return times


class Perturbation:
    """Timing that the interface leaves free, drawn from a seed. Seed None gives the nominal case."""

    def __init__(self, seed=None):
        rng = random.Random(seed)
        nominal = seed is None
        self.sync = [1 if nominal else rng.randint(0, 2) for _ in range(8)]
        self.start_shift = [0.0 if nominal else rng.uniform(-0.5, 0.5) for _ in range(8)]
        self.access_ns = 100.0 if nominal else rng.uniform(40.0, 200.0)
        self.column_stall = 0 if nominal else rng.randint(0, 1)


class Result:
    def __init__(self):
        self.triggers = []
        self.groups = {}
        self.records = {}
        self.uncertain_hits = {}
        self.final_state = None
        self.offsets = {}
        self.overflow = 0
        self.alignments = []


def simulate(setups, groups, table, start, enables, end_ns, auto=True, timeout=256,
             realign_ns=(), offsets=None, perturbation=None):
    """setups: lane -> LaneSetup. enables: lane -> (lane, row) that the enable write waits for, or
    None for an enable before GO. Returns a Result."""
    perturbation = perturbation or Perturbation()
    result = Result()
    end_cycle = int(end_ns / CORE_NS)

    # LANE TIMING
    times = {lane: setup.row_times(perturbation.start_shift[lane]) for lane, setup in setups.items()}
    enable_ns = {}
    for lane, wait in enables.items():
        if wait is None:
            enable_ns[lane] = -1000.0
        else:
            wait_lane, wait_row = wait
            enable_ns[lane] = times[wait_lane][wait_row] + perturbation.access_ns

    arrivals = {}
    trains = {}
    for lane, setup in setups.items():
        if lane not in enable_ns:
            continue
        period_ns = setup.period_fs * 1e-6
        first_time = enable_ns[lane] + LANE_ENABLE_SYNC * period_ns
        first_row = next((row for row, time in enumerate(times[lane]) if time >= first_time),
                         len(setup.words))
        front = lane_model.FrontEnd(setup.config)
        written = []
        train_changes = []
        state = False
        for row in range(first_row, len(setup.words)):
            train, symbols = front.word(row, setup.words[row])
            written.extend(symbols)
            if train != state:
                train_changes.append((_cycle(times[lane][row]) + EB_SYNC, train))
                state = train
        trains[lane] = train_changes

        records, uncertain = lane_model.deliver(setup.config, written)
        result.uncertain_hits[lane] = uncertain
        read = -1
        for record in records:
            available = _cycle(times[lane][record["row"]]) + EB_SYNC + perturbation.sync[lane]
            read = max(read + 1, available)
            record["read"] = read
            record["time"] = read & 0x3FF
            record["lane"] = lane
            record["sent_row"] = record["last_bit"] // 20
            record["index"] = setup.serial.symbol_at(record["last_bit"])
            arrivals.setdefault(read + RECORD_TO_DESKEW, {}).setdefault(lane, []).append(record)
        result.records[lane] = records

    # GROUPS
    group_lanes = {}
    for lane in enable_ns:
        group_lanes.setdefault(groups.get(lane, 0), []).append(lane)
    deskew = {group: Group(lanes, auto, timeout, offsets) for group, lanes in group_lanes.items()}
    result.groups = deskew
    realign_cycles = {_cycle(time + perturbation.access_ns) for time in realign_ns}

    # CYCLES
    matcher = Matcher(table, start)
    train_state = {lane: False for lane in enable_ns}
    train_next = {lane: 0 for lane in enable_ns}
    stall = 0
    for cycle in range(end_cycle):
        enabled = {lane: cycle * CORE_NS >= enable_ns[lane] for lane in enable_ns}
        here = arrivals.get(cycle, {})
        column = {}
        stall = (stall + 1) % 16
        for group, state in deskew.items():
            here_group = {lane: here.get(lane, []) for lane in state.members}
            # One read in sixteen is held back when perturbed, as a late synchronizer would.
            read_enable = not (perturbation.column_stall and stall == 0)
            read = state.step(cycle, here_group, enabled, cycle in realign_cycles, read_enable)
            if read:
                column.update(read)

        for lane in enable_ns:
            changes = trains[lane]
            while train_next[lane] < len(changes) and changes[train_next[lane]][0] <= cycle:
                train_state[lane] = changes[train_next[lane]][1]
                train_next[lane] += 1

        events = [0] * 8
        for lane in range(8):
            if lane in column:
                events[lane] = record_events(column[lane])
            if lane not in enable_ns or not enabled[lane]:
                events[lane] |= 1 << EV_UNLOCKED
                continue
            group = deskew[groups.get(lane, 0)]
            member = group.members[lane]
            if not member.present:
                events[lane] |= 1 << EV_ABSENT
            if train_state[lane]:
                events[lane] |= 1 << EV_TRAIN
            if group.overflow_event:
                events[lane] |= 1 << EV_OVERFLOW
            if not member.seen_record:
                events[lane] |= 1 << EV_UNLOCKED

        row = table.get(matcher.state)
        fired = matcher.step(events)
        if fired:
            result.triggers.append(_trigger(cycle, fired, row, column, groups))

    result.final_state = matcher.state
    for group in deskew.values():
        result.overflow |= group.overflow_status
        result.alignments.extend(group.alignments)
        for lane, member in group.members.items():
            result.offsets[lane] = member.offset
    return result


def _cycle(time_ns):
    return int(math.ceil(time_ns / CORE_NS))


def _trigger(cycle, fired, row, column, groups):
    state, held = fired
    trigger = {"cycle": cycle, "state": state, "lane": None, "index": None, "rows": {}}
    if row.event > 23 or row.combine not in (ANY, EVERY):
        return trigger
    candidates = [lane for lane in held if lane in column]
    if not candidates:
        return trigger
    lane = max(candidates, key=lambda item: (column[item]["sent_row"], -item))
    trigger["lane"] = lane
    trigger["index"] = column[lane]["index"]
    group = groups.get(lane, 0)
    trigger["rows"] = {other: record["sent_row"] for other, record in column.items()
                       if groups.get(other, 0) == group}
    return trigger
