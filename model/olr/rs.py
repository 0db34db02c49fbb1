PRIMITIVE = 0x11D

EXP = [0] * 510
LOG = [0] * 256

value = 1
for power in range(255):
    EXP[power] = value
    EXP[power + 255] = value
    LOG[value] = power
    value <<= 1
    if value & 0x100:
        value ^= PRIMITIVE


def mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def check_length(r):
    if r < 0 or r > 16 or r % 2:
        raise ValueError(f"R must be even and 0 to 16, got {r}")


def generator(r):
    check_length(r)
    poly = [1]
    for power in range(r):
        root = EXP[power]
        poly = [high ^ mul(low, root) for high, low in zip(poly + [0], [0] + poly)]
    return poly


def encode(message, r):
    check_length(r)
    if len(message) + r > 255:
        raise ValueError(f"codeword of {len(message) + r} bytes is longer than 255")
    taps = generator(r)[1:]
    remainder = [0] * r
    for byte in message:
        feedback = byte ^ remainder[0] if r else 0
        remainder = remainder[1:] + [0]
        if feedback:
            remainder = [bit ^ mul(feedback, tap) for bit, tap in zip(remainder, taps)]
    return list(message) + remainder[:r]


def syndromes(codeword, r):
    check_length(r)
    result = []
    for power in range(r):
        root = EXP[power]
        accumulator = 0
        for byte in codeword:
            accumulator = mul(accumulator, root) ^ byte
        result.append(accumulator)
    return result


def is_codeword(codeword, r):
    return not any(syndromes(codeword, r))
