from dataclasses import dataclass, field

from . import rs
from .control import PASS, check_table
from .framing import RESET_EPOCH, RESET_SET, Epoch, ParamSet, build_codeword, line_sources, next_epoch
from .tones import entries_of, table_bits, tone_bytes, tone_words


class SwapRefused(Exception):
    pass


class TableRejected(Exception):
    def __init__(self, symbol, reason):
        super().__init__(f"table for symbol {symbol} rejected with reason {reason}")
        self.symbol = symbol
        self.reason = reason


class ReceiveError(Exception):
    pass


@dataclass(frozen=True)
class Swap:
    symbol: int
    kind: int
    table: tuple
    shadow_r: int = 0
    shadow_d: int = 1


@dataclass(frozen=True)
class SwapEvent:
    symbol: int
    line_position: int
    old: ParamSet
    new: ParamSet
    epoch: Epoch | None


@dataclass
class Transmission:
    words: list
    line: list
    sources: list
    epochs: list
    codewords: list = field(default_factory=list)
    history: list = field(default_factory=list)
    symbol_starts: list = field(default_factory=list)


def fill_while_payload(index, capacity, remaining):
    return min(capacity, remaining)


def plan_swaps(swaps, symbols):
    by_symbol = {}
    for swap in swaps:
        if swap.symbol in by_symbol:
            raise SwapRefused(f"two swaps at symbol {swap.symbol}")
        by_symbol[swap.symbol] = swap

    active = RESET_SET
    table = None
    epochs = [RESET_EPOCH]
    history = []
    plan = []
    line_position = 0
    earliest = 1
    transition_end = None
    settled = True

    for symbol in range(symbols):
        swap = by_symbol.get(symbol)
        if swap is not None:
            # a request needs an idle controller, then a sync strobe ahead of the swap
            if not settled or symbol < earliest:
                raise SwapRefused(f"swap at symbol {symbol} comes before the controller is idle")
            reason, new = check_table(swap.table, swap.kind, active, swap.shadow_r, swap.shadow_d)
            if reason != PASS:
                raise TableRejected(symbol, reason)
            epoch = None
            if new.framing() != active.framing():
                epoch = next_epoch(epochs[-1], line_position, new)
                epochs.append(epoch)
                transition_end = epoch.first_slot()
            history.append(SwapEvent(symbol, line_position, active, new, epoch))
            active = new
            table = list(swap.table)
            settled = False

        if table is None:
            plan.append(None)
            continue
        plan.append((table, line_position, active.L // 8))
        line_position += active.L // 8

        if not settled and (transition_end is None or line_position > transition_end):
            settled = True
            earliest = symbol + 2
            transition_end = None

    return plan, epochs, history, line_position


def transmit(payload, swaps, symbols, fill=fill_while_payload):
    plan, epochs, history, length = plan_swaps(swaps, symbols)

    # framing, epoch by epoch
    stream = []
    codewords = []
    taken = 0
    for index, epoch in enumerate(epochs):
        if index + 1 < len(epochs):
            end = epochs[index + 1].first
        else:
            end = max(length - epoch.offset, epoch.first)
        params = epoch.params
        while len(stream) < end:
            c = fill(len(codewords), params.P, len(payload) - taken)
            if not 0 <= c <= min(params.P, len(payload) - taken):
                raise ValueError(f"codeword {len(codewords)} cannot take {c} payload bytes")
            codeword = build_codeword(params, len(codewords), payload[taken:taken + c])
            taken += c
            codewords.append(codeword)
            stream += codeword

    line = [0] * length
    sources = line_sources(epochs, len(stream), length)
    for slot, source in enumerate(sources):
        if source is not None:
            line[slot] = stream[source]

    words = []
    starts = []
    for step in plan:
        if step is None:
            words.append([])
            starts.append(None)
            continue
        table, start, size = step
        words.append(tone_words(table, line[start:start + size]))
        starts.append(start)

    return Transmission(words, line, sources, epochs, codewords, history, starts)


@dataclass
class Reception:
    line: list
    epochs: list
    codewords: list
    counts: list
    payload: list


def receive(words, history):
    line = []
    starts = []
    for symbol_words in words:
        starts.append(len(line))
        if symbol_words:
            line += tone_bytes(symbol_words)

    # epochs from the swap history
    epochs = [RESET_EPOCH]
    active = RESET_SET
    by_symbol = {event.symbol: event for event in history}
    for symbol, symbol_words in enumerate(words):
        event = by_symbol.get(symbol)
        if event is not None:
            if event.old.framing() != active.framing():
                raise ReceiveError(f"swap at symbol {symbol} starts from another set")
            if event.new.framing() != active.framing():
                epochs.append(next_epoch(epochs[-1], starts[symbol], event.new))
            active = event.new
        if symbol_words:
            if table_bits(entries_of(symbol_words)) != active.L:
                raise ReceiveError(f"symbol {symbol} carries L = {table_bits(entries_of(symbol_words))}, not {active.L}")

    # idle slots
    mapped = [False] * len(line)
    for index, epoch in enumerate(epochs):
        end = epochs[index + 1].first if index + 1 < len(epochs) else len(line) - epoch.offset
        for n in range(epoch.first, max(end, epoch.first)):
            slot = epoch.slot(n)
            if slot < len(line):
                mapped[slot] = True
    for slot, byte in enumerate(line):
        if not mapped[slot] and byte:
            raise ReceiveError(f"idle line slot {slot} carries 0x{byte:02x}")

    # whole codewords in stream order
    codewords = []
    counts = []
    payload = []
    for index, epoch in enumerate(epochs):
        params = epoch.params
        end = epochs[index + 1].first if index + 1 < len(epochs) else None
        start = epoch.first
        while end is None or start < end:
            slots = [epoch.slot(n) for n in range(start, start + params.N)]
            if max(slots) >= len(line):
                return Reception(line, epochs, codewords, counts, payload)
            codeword = [line[slot] for slot in slots]
            check_codeword(codeword, params, len(codewords))
            c = codeword[1]
            codewords.append(codeword)
            counts.append(c)
            payload += codeword[2:2 + c]
            start += params.N
    return Reception(line, epochs, codewords, counts, payload)


def check_codeword(codeword, params, count):
    if not rs.is_codeword(codeword, params.R):
        raise ReceiveError(f"codeword {count} fails the syndrome check")
    if codeword[0] != ((params.tag & 1) << 7 | count % 128):
        raise ReceiveError(f"codeword {count} has OH0 0x{codeword[0]:02x}")
    c = codeword[1]
    if c > params.P:
        raise ReceiveError(f"codeword {count} claims {c} payload bytes, P is {params.P}")
    if any(codeword[2 + c:2 + params.P]):
        raise ReceiveError(f"codeword {count} has non-idle fill")
