from pte_model.scrambler import Lfsr, key_stream

# The first eight scrambler bytes after a reset, as listed for this polynomial in the USB 3 and
# PCI Express specifications.
FIRST_BYTES = [0xFF, 0x17, 0xC0, 0x14, 0xB2, 0xE7, 0x02, 0x82]


def test_first_bytes():
    assert key_stream(8) == FIRST_BYTES


def test_hand_computed_states():
    # FFFF shifted eight times with taps 0039 leaves E817, and E817 leaves 0328 with key 17.
    lfsr = Lfsr()
    assert lfsr.advance() == 0xFF
    assert lfsr.state == 0xE817
    assert lfsr.advance() == 0x17
    assert lfsr.state == 0x0328


def test_reset_restarts_the_sequence():
    lfsr = Lfsr()
    for _ in range(37):
        lfsr.advance()
    lfsr.reset()
    assert [lfsr.advance() for _ in range(8)] == FIRST_BYTES


def test_period():
    # Eight shifts a step and a period of 65535 share no factor, so every state is visited.
    lfsr = Lfsr()
    seen = set()
    for _ in range(65535):
        seen.add(lfsr.state)
        lfsr.advance()
    assert len(seen) == 65535
    assert lfsr.state == 0xFFFF
