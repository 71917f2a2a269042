from . import codec
from .scrambler import Lfsr

USB = 0
DISPLAYPORT = 1

K28_1 = codec.symbol("K28.1")
K28_5 = codec.symbol("K28.5")
K28_0 = codec.symbol("K28.0")
K23_7 = codec.symbol("K23.7")
D10_2 = codec.symbol("D10.2")
D5_2 = codec.symbol("D5.2")
D11_6 = codec.symbol("D11.6")

COMMA_VALUES = (0x7C, 0x03)  # 0011111 and 1100000, bit a in bit 0
TRAIN_WORDS = (0x55555, 0xAAAAA)
TRAIN_DEPTH = 8
CLEAN_RUN = 64
MARKER_GAP = 96

OS_NONE, OS_TS1, OS_TS2, OS_TPS1, OS_TPS2, OS_TPS3, OS_TPS4 = range(7)

TS1_TAIL = [D10_2] * 10
TS2_TAIL = [D5_2] * 10
TPS2 = [K28_5, D11_6, K28_5, D11_6] + [D10_2] * 6
TPS3 = [K28_5, D11_6] * 4 + [D10_2] * 2
TPS4 = [K28_0, K23_7, K23_7, K28_0]

NUM_PATTERNS = 12


class LaneConfig:
    def __init__(self, proto=USB, descramble=False, err_limit=8):
        self.proto = proto
        self.descramble = descramble
        self.err_limit = err_limit
        self.patterns = [[(0, 0)] * 8 for _ in range(NUM_PATTERNS)]  # (value, mask) per symbol, 0 oldest
        self.pattern_enable = 0

    def set_pattern(self, slot, symbols):
        """symbols: eight (value, mask) pairs, oldest first."""
        self.patterns[slot] = list(symbols)
        self.pattern_enable |= 1 << slot


# LANE CLOCK SIDE

class FrontEnd:
    """Aligner, decoders and the EB write side. One call per lane_clk word."""

    def __init__(self, config):
        self.config = config
        self.previous = 0  # bits 1..19 of the last word, earliest in bit 0
        self.locked = False
        self.offset = 0
        self.rd = codec.NEGATIVE
        self.errors = 0
        self.clean = 0
        self.train_run = 0
        self.pending_skp = None

    def word(self, row, value):
        """Returns (rec_train, symbols written). Each symbol is a dict."""
        window = self.previous | (value << 19)
        self.previous = value >> 1

        if value in TRAIN_WORDS:
            self.train_run = min(self.train_run + 1, TRAIN_DEPTH)
        else:
            self.train_run = 0
        train = self.train_run >= TRAIN_DEPTH

        # The word that holds the comma is the first word decoded, so the comma itself is delivered.
        written = []
        if not self.locked:
            for offset in range(20):
                if (window >> offset) & 0x7F in COMMA_VALUES:
                    self.locked = True
                    self.offset = offset
                    self.rd = codec.NEGATIVE
                    self.errors = 0
                    self.clean = 0
                    self.pending_skp = None
                    break
            if not self.locked:
                return train, written

        aligned = (window >> self.offset) & 0xFFFFF
        drop = False
        for half in range(2):
            code = (aligned >> (10 * half)) & 0x3FF
            value_out, code_err, disp_err, self.rd = codec.decode(code, self.rd)
            start = 20 * row - 19 + self.offset + 10 * half
            if code_err:
                self.errors += 1
                self.clean = 0
            else:
                self.clean += 1
                if self.clean == CLEAN_RUN:
                    self.errors = 0
                    self.clean = 0
            if self.config.err_limit and self.errors >= self.config.err_limit:
                drop = True
            written.append({
                "code": code, "value": value_out, "code_err": code_err, "disp_err": disp_err,
                "rd": self.rd, "keep": True, "start_bit": start, "last_bit": start + 9,
                "row": row,
            })
        self._mark_skp(written)

        if drop:
            self.locked = False
            self.errors = 0
            self.clean = 0
        return train, written

    def _mark_skp(self, written):
        # SKP pairs are taken greedily in symbol order, across word boundaries but not across a relock.
        if self.config.proto != USB:
            return
        for entry in written:
            if entry["value"] == K28_1:
                if self.pending_skp is not None:
                    self.pending_skp["keep"] = False
                    entry["keep"] = False
                    self.pending_skp = None
                else:
                    self.pending_skp = entry
            else:
                self.pending_skp = None


# CORE CLOCK SIDE

class BackEnd:
    """Descrambler, ordered sets, markers and pattern compare. One call per delivered symbol."""

    def __init__(self, config, error_symbol=None):
        self.config = config
        self.error_symbol = error_symbol  # compare value of a code error, or None for unknown
        self.lfsr = Lfsr()
        self.raw_history = []
        self.history = []
        self.tps1_run = 0
        self.since_bs = 0
        self.skp_seen = False
        self.uncertain_hits = 0

    def removed(self):
        self.skp_seen = True

    def symbol(self, entry):
        config = self.config
        value = entry["value"]
        code_err = entry["code_err"]
        k = bool(value is not None and value & 0x100)
        byte = 0 if value is None else value & 0xFF

        # DESCRAMBLE
        reset_symbol = K28_5 if config.proto == USB else K28_0
        scr_active = False
        if value == reset_symbol:
            self.lfsr.reset()
        else:
            key = self.lfsr.advance()
            if config.descramble and value is not None and not k:
                byte ^= key
                scr_active = True

        # ORDERED SETS
        self.raw_history = (self.raw_history + [value])[-16:]
        os_type = self._ordered_set(value)

        # MARKERS
        skp_removed = self.skp_seen
        self.skp_seen = False
        if config.proto == USB:
            marker = skp_removed
        else:
            marker = False
            if value in (K28_5, K28_0):
                marker = self.since_bs >= MARKER_GAP
                self.since_bs = 0
            else:
                self.since_bs = min(self.since_bs + 1, MARKER_GAP)

        # PATTERNS
        if code_err:
            seen = self.error_symbol
        else:
            seen = (int(k) << 8) | byte
        self.history = (self.history + [seen])[-8:]
        hits = 0
        for slot in range(NUM_PATTERNS):
            if not (config.pattern_enable >> slot) & 1 or len(self.history) < 8:
                continue
            result = True
            unknown = False
            for position, (pattern, mask) in enumerate(config.patterns[slot]):
                seen = self.history[position]
                if seen is None:
                    if mask:
                        unknown = True
                elif (seen ^ pattern) & mask:
                    result = False
            if result and unknown:
                self.uncertain_hits |= 1 << slot
                result = False
            if result:
                hits |= 1 << slot

        return {
            "code": entry["code"], "data": byte, "k": k, "code_err": code_err,
            "disp_err": entry["disp_err"], "rd": entry["rd"], "hit": hits,
            "os_type": os_type, "os_end": os_type != OS_NONE, "marker": marker,
            "skp_removed": skp_removed, "scr_active": scr_active, "locked": True,
            "start_bit": entry["start_bit"], "last_bit": entry["last_bit"], "row": entry["row"],
        }

    def _ordered_set(self, value):
        history = self.raw_history
        if self.config.proto == USB:
            if len(history) == 16 and history[:4] == [K28_5] * 4 and all(
                    v is not None and not v & 0x100 for v in history[4:6]):
                if history[6:] == TS1_TAIL:
                    return OS_TS1
                if history[6:] == TS2_TAIL:
                    return OS_TS2
            return OS_NONE

        if value == D10_2:
            self.tps1_run += 1
            if self.tps1_run == 10:
                self.tps1_run = 0
                return OS_TPS1
        else:
            self.tps1_run = 0
        if history[-10:] == TPS2:
            return OS_TPS2
        if history[-10:] == TPS3:
            return OS_TPS3
        if history[-4:] == TPS4:
            return OS_TPS4
        return OS_NONE


# RECORD

RECORD_FIELDS = [
    ("code", 0, 10), ("data", 10, 8), ("k", 18, 1), ("code_err", 19, 1), ("disp_err", 20, 1),
    ("rd", 21, 1), ("hit", 22, 12), ("os_type", 34, 3), ("os_end", 37, 1), ("marker", 38, 1),
    ("skp_removed", 39, 1), ("scr_active", 40, 1), ("locked", 41, 1), ("time", 42, 10),
]


def pack_record(record):
    word = 0
    for name, low, width in RECORD_FIELDS:
        value = int(record[name])
        if value >> width:
            raise ValueError("%s does not fit in %d bits" % (name, width))
        word |= value << low
    return word


def unpack_record(word):
    return {name: (word >> low) & ((1 << width) - 1) for name, low, width in RECORD_FIELDS}


# LANE

def deliver(config, written, error_symbol=None):
    """Turn written symbols into records in delivery order."""
    back = BackEnd(config, error_symbol)
    records = []
    for entry in written:
        if not entry["keep"]:
            back.removed()
            continue
        records.append(back.symbol(entry))
    return records, back.uncertain_hits
