ANY, EVERY, NONE, ALWAYS = range(4)

EV_RECORD = 0
EV_PATTERN = 1  # slots 0 to 11 are events 1 to 12
EV_TS1, EV_TS2 = 13, 14
EV_TPS1 = 15  # TPS1 to TPS4 are events 15 to 18
EV_MARKER = 19
EV_CODE_ERR = 20
EV_DISP_ERR = 21
EV_K = 22
EV_SKP = 23
EV_ABSENT = 24
EV_TRAIN = 25
EV_OVERFLOW = 26
EV_UNLOCKED = 27


class Row:
    def __init__(self, next_match=0, next_expire=0, limit=0, lane_mask=0, event=0, combine=ANY,
                 trigger=False, count_matches=False, reserved=0):
        self.next_match = next_match
        self.next_expire = next_expire
        self.limit = limit
        self.lane_mask = lane_mask
        self.event = event
        self.combine = combine
        self.trigger = trigger
        self.count_matches = count_matches
        self.reserved = reserved

    def pack(self):
        value = (self.next_match & 0xFF) | (self.next_expire & 0xFF) << 8 | (self.limit & 0xFFFF) << 16
        value |= (self.lane_mask & 0xFF) << 32 | (self.event & 0x1F) << 40 | (self.combine & 3) << 45
        value |= int(self.trigger) << 47 | int(self.count_matches) << 48 | self.reserved << 49
        return value

    @classmethod
    def unpack(cls, value):
        return cls(value & 0xFF, (value >> 8) & 0xFF, (value >> 16) & 0xFFFF, (value >> 32) & 0xFF,
                   (value >> 40) & 0x1F, (value >> 45) & 3, bool((value >> 47) & 1),
                   bool((value >> 48) & 1), value >> 49)

    def words(self):
        value = self.pack()
        return [(value >> (32 * word)) & 0xFFFFFFFF for word in range(4)]


def record_events(record):
    """Event bits 0 to 23 of one lane's record."""
    events = 1 << EV_RECORD
    events |= (record["hit"] & 0xFFF) << EV_PATTERN
    if record["os_end"]:
        events |= 1 << (EV_TS1 + record["os_type"] - 1)
    if record["marker"]:
        events |= 1 << EV_MARKER
    if record["code_err"]:
        events |= 1 << EV_CODE_ERR
    if record["disp_err"]:
        events |= 1 << EV_DISP_ERR
    if record["k"]:
        events |= 1 << EV_K
    if record["skp_removed"]:
        events |= 1 << EV_SKP
    return events


def condition(row, lane_events):
    """lane_events: eight event words. Returns (holds, lanes whose event held)."""
    held = [lane for lane in range(8) if (row.lane_mask >> lane) & 1 and (lane_events[lane] >> row.event) & 1]
    masked = [lane for lane in range(8) if (row.lane_mask >> lane) & 1]
    if row.combine == ANY:
        return bool(held), held
    if row.combine == EVERY:
        return len(held) == len(masked), held
    if row.combine == NONE:
        return not held, []
    return True, []


class Matcher:
    def __init__(self, table, start):
        self.table = table  # state -> Row; a missing row reads 0
        self.state = start
        self.count = 0

    def step(self, lane_events):
        """One core cycle. Returns (state entered, lanes that held) when it triggers, else None."""
        row = self.table.get(self.state, Row())
        holds, held = condition(row, lane_events)
        fired = None
        if not row.count_matches:
            if holds:
                fired = self._enter(row.next_match, row.trigger, held)
            else:
                self.count = (self.count + 1) & 0xFFFF
                if row.limit and self.count == row.limit:
                    self._enter(row.next_expire, False, held)
        elif holds:
            self.count = (self.count + 1) & 0xFFFF
            if row.limit and self.count == row.limit:
                fired = self._enter(row.next_match, row.trigger, held)
        elif row.limit:
            self._enter(row.next_expire, False, held)
        return fired

    def _enter(self, state, trigger, held):
        self.state = state
        self.count = 0
        return (state, held) if trigger else None
