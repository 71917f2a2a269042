# TABLES
# Codes are written abcdei and fghj for a negative running disparity, and the positive column is the
# complement where it differs.
SIX_BIT = [
    "100111", "011101", "101101", "110001", "110101", "101001", "011001", "111000",
    "111001", "100101", "010101", "110100", "001101", "101100", "011100", "010111",
    "011011", "100011", "010011", "110010", "001011", "101010", "011010", "111010",
    "110011", "100110", "010110", "110110", "001110", "101110", "011110", "101011",
]
K28_SIX = "001111"

FOUR_BIT_DATA = ["1011", "1001", "0101", "1100", "1101", "1010", "0110", "1110"]
FOUR_BIT_ALT7 = "0111"
FOUR_BIT_CONTROL = ["1011", "0110", "1010", "1100", "1101", "0101", "1001", "0111"]

CONTROL_SYMBOLS = [0x1C, 0x3C, 0x5C, 0x7C, 0x9C, 0xBC, 0xDC, 0xFC, 0xF7, 0xFB, 0xFD, 0xFE]

NEGATIVE = 0
POSITIVE = 1


def symbol(name):
    """Return the 9-bit symbol of a name such as K28.5 or D10.2."""
    kind = name[0].upper()
    x, y = name[1:].split(".")
    value = int(x) | (int(y) << 5)
    return value | (0x100 if kind == "K" else 0)


def symbol_name(value):
    kind = "K" if value & 0x100 else "D"
    return "%s%d.%d" % (kind, value & 0x1F, (value >> 5) & 0x7)


def _ones(bits):
    return bits.count("1")


def _complement(bits):
    return "".join("1" if b == "0" else "0" for b in bits)


def _sub_block(code, rd, control=False):
    """Pick the column of a sub-block and return it with the disparity after it."""
    ones = _ones(code)
    if ones * 2 == len(code):
        if rd == POSITIVE and (control or code in ("111000", "1100")):
            return _complement(code), rd
        return code, rd
    if rd == POSITIVE:
        code = _complement(code)
    return code, POSITIVE if _ones(code) * 2 > len(code) else NEGATIVE


def _bits_to_code(bits):
    return sum(1 << i for i, b in enumerate(bits) if b == "1")


def code_to_bits(code):
    return "".join("1" if (code >> i) & 1 else "0" for i in range(10))


def encode(value, rd):
    """Encode a 9-bit symbol. Returns (code, rd after). Bit a of the code is bit 0."""
    k = bool(value & 0x100)
    byte = value & 0xFF
    x = byte & 0x1F
    y = byte >> 5
    if k and byte not in CONTROL_SYMBOLS:
        raise ValueError("no control symbol %s" % symbol_name(value))

    six = K28_SIX if (k and x == 28) else SIX_BIT[x]
    six, rd = _sub_block(six, rd)

    if k:
        four = FOUR_BIT_CONTROL[y]
    elif y == 7 and ((rd == NEGATIVE and x in (17, 18, 20)) or (rd == POSITIVE and x in (11, 13, 14))):
        four = FOUR_BIT_ALT7
    else:
        four = FOUR_BIT_DATA[y]
    four, rd = _sub_block(four, rd, control=k)
    return _bits_to_code(six + four), rd


def all_symbols():
    return [byte for byte in range(256)] + [0x100 | byte for byte in CONTROL_SYMBOLS]


def _build_decode_table():
    table = {}
    for value in all_symbols():
        for rd in (NEGATIVE, POSITIVE):
            code, rd_out = encode(value, rd)
            entry = table.setdefault(code, {"value": value, "columns": {}})
            if entry["value"] != value:
                raise ValueError("code %03x decodes two ways" % code)
            entry["columns"][rd] = rd_out
    return table


DECODE_TABLE = _build_decode_table()


def decode(code, rd):
    """Decode a 10-bit code. Returns (value or None, code_err, disp_err, rd after)."""
    entry = DECODE_TABLE.get(code)
    if entry is None:
        # Invalid codes move the disparity by each sub-block's balance, the 6-bit block first, so a
        # following valid code is judged against the disparity that the line most likely had.
        for low, width in ((0, 6), (6, 4)):
            ones = bin((code >> low) & ((1 << width) - 1)).count("1")
            if ones * 2 > width:
                rd = POSITIVE
            elif ones * 2 < width:
                rd = NEGATIVE
        return None, True, False, rd
    columns = entry["columns"]
    if rd in columns:
        return entry["value"], False, False, columns[rd]
    other = 1 - rd
    return entry["value"], False, True, columns[other]


COMMA_PLUS = "0011111"
COMMA_MINUS = "1100000"


def is_comma(bits):
    """True when seven bits abcdeif hold the comma."""
    return bits in (COMMA_PLUS, COMMA_MINUS)


class Encoder:
    def __init__(self, rd=NEGATIVE):
        self.rd = rd

    def code(self, value):
        code, self.rd = encode(value, self.rd)
        return code
