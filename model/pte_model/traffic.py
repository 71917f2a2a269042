import bisect

from . import codec
from .lane import USB, K28_1, K28_5, K28_0
from .scrambler import Lfsr


class Stream:
    """One lane's symbols in sending order, each with a flag that asks for scrambling."""

    def __init__(self, proto):
        self.proto = proto
        self.values = []
        self.scramble = []
        self.slips = {}  # symbol index -> +1 (one bit repeated) or -1 (one bit lost) before it

    def __len__(self):
        return len(self.values)

    def add(self, values, scramble=False):
        start = len(self.values)
        self.values.extend(values)
        self.scramble.extend([scramble] * len(values))
        return start

    def copy(self, other, start, stop):
        """Append symbols start to stop of another stream, keeping their scrambling flags."""
        self.values.extend(other.values[start:stop])
        self.scramble.extend(other.scramble[start:stop])

    def slip(self, index, bits):
        self.slips[index] = bits

    def wire_values(self):
        """Scramble the flagged D symbols with the same LFSR rules the receiver uses."""
        lfsr = Lfsr()
        reset_symbol = K28_5 if self.proto == USB else K28_0
        removed = _skp_pairs(self.values) if self.proto == USB else set()
        out = []
        for index, value in enumerate(self.values):
            if index in removed:
                out.append(value)
                continue
            if value == reset_symbol:
                lfsr.reset()
                out.append(value)
                continue
            key = lfsr.advance()
            if self.scramble[index] and not value & 0x100:
                value ^= key
            out.append(value)
        return out

    def build(self, phase_bits=0, rd=codec.NEGATIVE):
        """Returns a Serial with the words and the start bit of every symbol."""
        encoder = codec.Encoder(rd)
        bits = [(index + 1) & 1 for index in range(phase_bits)]
        starts = []
        for index, value in enumerate(self.wire_values()):
            slip = self.slips.get(index, 0)
            if slip > 0:
                bits.extend([bits[-1]] * slip)
            elif slip < 0:
                del bits[slip:]
            starts.append(len(bits))
            code = encoder.code(value)
            bits.extend((code >> bit) & 1 for bit in range(10))
        return Serial(bits, starts)


def _skp_pairs(values):
    removed = set()
    pending = None
    for index, value in enumerate(values):
        if value == K28_1:
            if pending is None:
                pending = index
            else:
                removed.update((pending, index))
                pending = None
        else:
            pending = None
    return removed


class Serial:
    def __init__(self, bits, starts):
        self.bits = bits
        self.starts = starts
        rows = (len(bits) + 19) // 20
        padded = bits + [0] * (20 * rows - len(bits))
        self.words = [sum(padded[20 * row + bit] << bit for bit in range(20)) for row in range(rows)]

    def symbol_at(self, bit):
        """Index of the sent symbol that holds a stream bit."""
        return max(bisect.bisect_right(self.starts, bit) - 1, 0)

    def row_of_symbol(self, index):
        return (self.starts[index] + 9) // 20
