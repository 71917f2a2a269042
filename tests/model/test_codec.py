import pytest

from pte_model import codec

NEG, POS = codec.NEGATIVE, codec.POSITIVE

# Codes from the 8b/10b tables, abcdeifghj, for a negative and a positive running disparity.
KNOWN = {
    "D0.0": ("1001110100", "0110001011"),
    "D3.3": ("1100011100", "1100010011"),
    "D7.7": ("1110001110", "0001110001"),
    "D10.2": ("0101010101", "0101010101"),
    "D11.7": ("1101001110", "1101001000"),
    "D17.7": ("1000110111", "1000110001"),
    "D21.5": ("1010101010", "1010101010"),
    "D31.4": ("1010110010", "0101001101"),
    "K28.0": ("0011110100", "1100001011"),
    "K28.1": ("0011111001", "1100000110"),
    "K28.5": ("0011111010", "1100000101"),
    "K28.7": ("0011111000", "1100000111"),
    "K23.7": ("1110101000", "0001010111"),
    "K30.7": ("0111101000", "1000010111"),
}


def bits(code):
    return codec.code_to_bits(code)


@pytest.mark.parametrize("name", sorted(KNOWN))
def test_known_codes(name):
    value = codec.symbol(name)
    for rd, expected in zip((NEG, POS), KNOWN[name]):
        code, _ = codec.encode(value, rd)
        assert bits(code) == expected


def test_round_trip_every_symbol():
    symbols = codec.all_symbols()
    assert len(symbols) == 268
    for value in symbols:
        for rd in (NEG, POS):
            code, rd_after = codec.encode(value, rd)
            decoded, code_err, disp_err, rd_decoded = codec.decode(code, rd)
            assert (decoded, code_err, disp_err, rd_decoded) == (value, False, False, rd_after)


def test_disparity_of_every_code():
    for value in codec.all_symbols():
        for rd in (NEG, POS):
            code, rd_after = codec.encode(value, rd)
            ones = bits(code).count("1")
            assert ones in (4, 5, 6)
            if ones == 5:
                assert rd_after == rd
            else:
                assert rd == (NEG if ones == 6 else POS)
                assert rd_after == (POS if ones == 6 else NEG)


def test_run_length_in_a_stream():
    encoder = codec.Encoder()
    stream = ""
    for value in codec.all_symbols() * 2:
        stream += bits(encoder.code(value))
    assert "000000" not in stream and "111111" not in stream


def test_wrong_disparity_is_flagged():
    code, _ = codec.encode(codec.symbol("K28.5"), POS)
    value, code_err, disp_err, rd = codec.decode(code, NEG)
    assert value == codec.symbol("K28.5")
    assert (code_err, disp_err) == (False, True)
    assert rd == NEG


def test_neutral_code_never_has_disparity_error():
    code, _ = codec.encode(codec.symbol("D21.5"), NEG)
    for rd in (NEG, POS):
        assert codec.decode(code, rd)[1:3] == (False, False)


def test_invalid_codes():
    for text in ("0000000000", "1111111111", "0011111111", "1100000000"):
        code = int(text[::-1], 2)
        value, code_err, disp_err, rd = codec.decode(code, NEG)
        assert value is None and code_err and not disp_err
    assert codec.decode(int("1111111111", 2), NEG)[3] == POS


def test_comma_only_in_three_controls():
    with_comma = set()
    for value in codec.all_symbols():
        for rd in (NEG, POS):
            code, _ = codec.encode(value, rd)
            if codec.is_comma(bits(code)[:7]):
                with_comma.add(codec.symbol_name(value))
    assert with_comma == {"K28.1", "K28.5", "K28.7"}
