WRITE_SHADOW = 0x01
WRITE_PARAM = 0x02
REQUEST = 0x03
CANCEL = 0x04
CLEAR = 0x05
FILL = 0x06
READ = 0x80

PARAM_R = 0x00
PARAM_D = 0x01
PARAM_SWAP_COUNT = 0x02

STATE = 0x00
ERRORS = 0x01
REJECT = 0x02
SYMBOLS = 0x03
SWAP_COUNT = 0x04
SHADOW_R = 0x05
SHADOW_D = 0x06
SWAPS = 0x07
ACTIVE_SET = 0x08
CHECKED_SET = 0x10


def tone_bytes(tone):
    if not 0 <= tone < 4096:
        raise ValueError(f"tone {tone} out of range")
    return [tone >> 8, tone & 0xFF]


def entry_bytes(value):
    return [value >> 8 & 0xFF, value & 0xFF]


def write_shadow(tone, entries):
    data = [WRITE_SHADOW] + tone_bytes(tone)
    for value in entries:
        data += entry_bytes(value)
    return bytes(data)


def fill(tone, count, value):
    if not 1 <= count <= 4096:
        raise ValueError(f"fill count {count} out of range")
    return bytes([FILL] + tone_bytes(tone) + [(count - 1) >> 8, (count - 1) & 0xFF] + entry_bytes(value))


def write_param(register, value):
    return bytes([WRITE_PARAM, register & 0xFF, value & 0xFF])


def request(kind):
    return bytes([REQUEST, kind])


def cancel():
    return bytes([CANCEL])


def clear():
    return bytes([CLEAR])


def read(address, count):
    return bytes([READ, address & 0xFF, 0x00] + [0x00] * count)


def read_reply(values):
    return bytes([0x00] * 3 + list(values))

