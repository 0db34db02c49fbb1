from dataclasses import dataclass

from . import rs

CUT_DISTANCE = 1024


@dataclass(frozen=True)
class ParamSet:
    N: int = 255
    P: int = 253
    R: int = 0
    D: int = 1
    L: int = 0
    M: int = 0
    tag: int = 0

    def framing(self):
        return (self.N, self.P, self.R, self.D)


RESET_SET = ParamSet()


@dataclass(frozen=True)
class Epoch:
    first: int
    offset: int
    params: ParamSet

    def slot(self, n):
        j = (n - self.first) % self.params.N
        return n + self.offset + (self.params.D - 1) * j

    def first_slot(self):
        return self.first + self.offset


RESET_EPOCH = Epoch(0, 0, RESET_SET)


def build_codeword(params, count, payload):
    c = len(payload)
    if c > params.P:
        raise ValueError(f"{c} payload bytes do not fit P = {params.P}")
    message = [(params.tag & 1) << 7 | count % 128, c]
    message += list(payload) + [0] * (params.P - c)
    return rs.encode(message, params.R)


def cut_position(epoch, line_position):
    target = line_position + CUT_DISTANCE - epoch.offset
    if target <= epoch.first:
        return epoch.first
    length = epoch.params.N
    return epoch.first + -(-(target - epoch.first) // length) * length


def next_epoch(epoch, line_position, params):
    old = epoch.params
    offset = epoch.offset
    if params.N != old.N or params.D != old.D:
        offset += (old.D - 1) * (old.N - 1)
    return Epoch(cut_position(epoch, line_position), offset, params)


def epoch_index(epochs, n):
    index = 0
    while index + 1 < len(epochs) and epochs[index + 1].first <= n:
        index += 1
    return index


def line_sources(epochs, count, length):
    sources = [None] * length
    index = 0
    for n in range(count):
        while index + 1 < len(epochs) and epochs[index + 1].first <= n:
            index += 1
        slot = epochs[index].slot(n)
        if slot >= length:
            continue
        if sources[slot] is not None:
            raise ValueError(f"bytes {sources[slot]} and {n} share line slot {slot}")
        sources[slot] = n
    return sources


def interleave(stream, epochs, length=None):
    if length is None:
        length = len(stream) + epochs[epoch_index(epochs, max(len(stream) - 1, 0))].offset
    sources = line_sources(epochs, len(stream), length)
    line = [0 if source is None else stream[source] for source in sources]
    return line, sources
