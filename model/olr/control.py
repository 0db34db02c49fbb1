from math import gcd

from .framing import ParamSet
from .tones import gain_of, load_of

BIT_SWAP = 1
SRA = 2
SOS = 3

PASS = 0
REASON_LOAD = 1
REASON_GAIN = 2
REASON_BYTES = 3
REASON_FRAMING = 4
REASON_COPRIME = 5
REASON_DEPTH = 6
REASON_BITS_CHANGED = 7
REASON_PARAMETERS = 8

DEPTH_LIMIT = 16256


def derive(bits, r, d):
    size = bits // 8
    count = -(-size // 255)
    length = size // count if count else 0
    return count, length, length - 2 - r


def check_table(entries, kind, active, shadow_r=0, shadow_d=1):
    if kind not in (BIT_SWAP, SRA, SOS):
        raise ValueError(f"unknown request kind {kind}")

    # entries in tone order
    for value in entries:
        load = load_of(value)
        if load == 1:
            return REASON_LOAD, None
        if load and gain_of(value) == 0:
            return REASON_GAIN, None

    bits = sum(load_of(value) for value in entries)
    if bits % 8:
        return REASON_BYTES, None
    if kind == BIT_SWAP and bits != active.L:
        return REASON_BITS_CHANGED, None

    r, d = (shadow_r, shadow_d) if kind == SOS else (active.R, active.D)
    if r % 2 or r > 16 or not 1 <= d <= 255:
        return REASON_PARAMETERS, None

    count, length, payload = derive(bits, r, d)
    if bits == 0 or payload < 1:
        return REASON_FRAMING, None
    if gcd(d, length) != 1:
        return REASON_COPRIME, None
    if (d - 1) * (length - 1) > DEPTH_LIMIT:
        return REASON_DEPTH, None

    changed = (length, payload, r, d) != active.framing()
    return PASS, ParamSet(length, payload, r, d, bits, count, active.tag ^ changed)


def set_registers(params):
    return [params.L >> 8, params.L & 0xFF, params.N, params.P, params.R, params.D, params.M, params.tag & 1]
