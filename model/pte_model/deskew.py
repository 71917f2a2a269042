from collections import deque

DEPTH = 64
FULL = DEPTH - 1  # one entry stays free for the read in flight
MAX_SKEW = 48
SYNC_MARGIN = 3  # records of synchronizer jitter between members on top of the skew


class Member:
    def __init__(self, lane, offset=0):
        self.lane = lane
        self.queue = deque()
        self.present = False
        self.seen_record = False
        self.last_record = None
        self.dropped = 0
        self.found = False
        self.found_at = {}
        self.to_skip = 0
        self.offset = offset  # DESKEW_OFFSET register


class Group:
    """One deskew group, stepped once per core cycle."""

    def __init__(self, lanes, auto=True, timeout=256, offsets=None):
        offsets = offsets or {}
        self.members = {lane: Member(lane, offsets.get(lane, 0)) for lane in lanes}
        self.auto = auto
        self.timeout = timeout
        self.aligning = False
        self.running = False
        self.overflow_event = False
        self.overflow_status = 0
        self.alignments = []  # (cycle, {lane: offset})
        self.realigns = []  # (cycle, reason)

    def present_lanes(self):
        return [m for m in self.members.values() if m.present]

    def step(self, cycle, arrivals, enabled, realign=False, read_enable=True):
        """arrivals: lane -> records written this cycle. enabled: lane -> bool.

        Returns the column read this cycle as {lane: record}, or None.
        """
        for lane, member in self.members.items():
            for record in arrivals.get(lane, ()):
                member.queue.append(record)
                member.last_record = cycle
                member.seen_record = True

        # PRESENCE
        for lane, member in self.members.items():
            if not enabled.get(lane, False):
                member.seen_record = False
                member.last_record = None
            now = (enabled.get(lane, False) and member.seen_record and member.last_record is not None
                   and cycle - member.last_record < self.timeout)
            if member.present and not now:
                member.present = False
                member.queue.clear()
            elif now and not member.present:
                member.present = True
                self._start(cycle, "present %d" % lane)

        if realign:
            self._start(cycle, "realign")

        # OVERFLOW
        full = [m for m in self.members.values() if len(m.queue) >= FULL]
        if full:
            for member in full:
                self.overflow_status |= 1 << member.lane
            for member in self.members.values():
                member.queue.clear()
            self.overflow_event = True
            self._start(cycle, "overflow")

        present = self.present_lanes()
        if not present:
            self.running = False
            return None

        if self.aligning:
            if self.auto:
                self._search(present)
            else:
                self._skip(present)
            if all(m.found for m in present):
                self._aligned(cycle, present)

        # COLUMN
        if not self.running or not read_enable or not all(m.queue for m in present):
            return None
        column = {m.lane: m.queue.popleft() for m in present}
        markers = [bool(record["marker"]) for record in column.values()]
        if self.auto and any(markers) and not all(markers):
            self._start(cycle, "markers disagree")
        return column

    def _start(self, cycle, reason):
        # Every member starts from an empty memory, so that drops are counted from the same cycle and
        # the offsets give the skew itself, not its change since the last alignment.
        self.aligning = True
        self.running = False
        self.realigns.append((cycle, reason))
        for member in self.members.values():
            member.queue.clear()
            member.dropped = 0
            member.found = False
            member.found_at = {}
            member.to_skip = member.offset

    def _search(self, present):
        # A marker at the head waits while the others drop up to 48 records plus the synchronizer
        # margin. Past that it cannot pair with theirs, so it is dropped and the search goes on.
        window = MAX_SKEW + SYNC_MARGIN
        changed = True
        while changed:
            changed = False
            for member in present:
                if member.found:
                    late = any(other.dropped - member.found_at.get(other.lane, other.dropped) > window
                               for other in present if other is not member)
                    if late:
                        member.queue.popleft()
                        member.dropped += 1
                        member.found = False
                        changed = True
                    continue
                while member.queue and not member.queue[0]["marker"]:
                    member.queue.popleft()
                    member.dropped += 1
                    changed = True
                if member.queue:
                    member.found = True
                    member.found_at = {other.lane: other.dropped for other in present}
                    changed = True

    def _skip(self, present):
        for member in present:
            while member.to_skip and member.queue:
                member.queue.popleft()
                member.to_skip -= 1
            member.found = member.to_skip == 0

    def _aligned(self, cycle, present):
        self.aligning = False
        self.running = True
        self.overflow_event = False
        if self.auto:
            least = min(m.dropped for m in present)
            for member in present:
                member.offset = member.dropped - least
            self.alignments.append((cycle, {m.lane: m.offset for m in present}))
