SEED = 0xFFFF
TAPS = 0x0039


class Lfsr:
    def __init__(self):
        self.state = SEED

    def reset(self):
        self.state = SEED

    def advance(self):
        """Shift eight times and return the byte to XOR, data bit 0 first."""
        key = 0
        state = self.state
        for bit in range(8):
            out = (state >> 15) & 1
            key |= out << bit
            state = (state << 1) & 0xFFFF
            if out:
                state ^= TAPS
        self.state = state
        return key


def key_stream(count):
    lfsr = Lfsr()
    return [lfsr.advance() for _ in range(count)]
