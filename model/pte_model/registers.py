ID = 0x0000
LANE_ENABLE = 0x0004
DESKEW_GROUP = 0x0008
DESKEW_CTRL = 0x000C
DESKEW_STATUS = 0x0010
MATCH_CTRL = 0x0040
MATCH_STATUS = 0x0044
TIME_CTRL = 0x0048
TIME_LOW = 0x0050
TIME_HIGH = 0x0054

LANE_CTRL = 0x00
LANE_STATUS = 0x01
PATTERN_ENABLE = 0x02
LANE_INFO = 0x03


def deskew_offset(lane):
    return 0x0020 + 4 * lane


def lane_register(lane, cfg_addr):
    return 0x1000 + 0x400 * lane + 4 * cfg_addr


def pattern_register(lane, slot, position):
    return lane_register(lane, 0x40 + 8 * slot + position)


def table_word(state, word):
    return 0x8000 + 16 * state + 4 * word


def lane_ctrl(proto, descramble, err_limit=8):
    return (proto & 1) | int(descramble) << 1 | (err_limit & 0xFF) << 8


def deskew_ctrl(auto=True, realign=False, timeout=256):
    return int(auto) | int(realign) << 1 | (timeout & 0xFFFF) << 8


def deskew_group(groups):
    value = 0
    for lane, group in groups.items():
        value |= (group & 7) << (3 * lane)
    return value


def match_ctrl(run, start):
    return int(run) | (start & 0xFF) << 8


def pattern_word(value, mask):
    return (value & 0x1FF) | (mask & 0x1FF) << 16
