import random

TONES = 4096
WORDS = TONES // 4


def entry(load, gain):
    if not 0 <= load <= 15 or not 0 <= gain <= 0xFFF:
        raise ValueError(f"entry load {load} gain {gain} out of range")
    return load << 12 | gain


def load_of(value):
    return value >> 12 & 0xF


def gain_of(value):
    return value & 0xFFF


def table_bits(entries):
    return sum(load_of(value) for value in entries)


def pack_table(entries):
    if len(entries) != TONES:
        raise ValueError(f"a table has {TONES} entries, got {len(entries)}")
    words = []
    for word in range(WORDS):
        packed = 0
        for lane in range(4):
            packed |= (entries[4 * word + lane] & 0xFFFF) << (16 * lane)
        words.append(packed)
    return words


def unpack_table(words):
    if len(words) != WORDS:
        raise ValueError(f"a table has {WORDS} words, got {len(words)}")
    return [word >> (16 * lane) & 0xFFFF for word in words for lane in range(4)]


def tone_words(entries, data):
    if len(data) * 8 != table_bits(entries):
        raise ValueError(f"{len(data)} bytes do not fill L = {table_bits(entries)}")
    bits = int.from_bytes(bytes(data), "little")
    position = 0
    words = []
    for tone, value in enumerate(entries):
        load = load_of(value)
        field = bits >> position & ((1 << load) - 1)
        position += load
        words.append((1 if tone == 0 else 0) << 31 | load << 27 | gain_of(value) << 15 | field)
    return words


def tone_bytes(words):
    if len(words) != TONES:
        raise ValueError(f"a symbol has {TONES} tone words, got {len(words)}")
    bits = 0
    position = 0
    for tone, word in enumerate(words):
        if word >> 31 != (1 if tone == 0 else 0):
            raise ValueError(f"tone {tone} has the wrong first-tone flag")
        load = word >> 27 & 0xF
        field = word & 0x7FFF
        if field >> load:
            raise ValueError(f"tone {tone} has bits above its load {load}")
        bits |= field << position
        position += load
    if position % 8:
        raise ValueError(f"symbol carries {position} bits, not whole bytes")
    return list(bits.to_bytes(position // 8, "little"))


def entries_of(words):
    return [(word >> 27 & 0xF) << 12 | (word >> 15 & 0xFFF) for word in words]


def spread_table(bits, seed, idle_share=0.0):
    rng = random.Random(seed)
    loads = [0 if rng.random() < idle_share else rng.randrange(2, 16) for _ in range(TONES)]
    loaded = [tone for tone in range(TONES) if loads[tone]]
    if not 2 * len(loaded) <= bits <= 15 * len(loaded):
        raise ValueError(f"{bits} bits cannot be spread over {len(loaded)} tones")

    rng.shuffle(loaded)
    difference = bits - sum(loads)
    while difference:
        for tone in loaded:
            if difference > 0 and loads[tone] < 15:
                loads[tone] += 1
                difference -= 1
            elif difference < 0 and loads[tone] > 2:
                loads[tone] -= 1
                difference += 1
            if not difference:
                break

    # unloaded tones get a gain on odd tones only, so both kinds of idle entry occur
    entries = []
    for tone, load in enumerate(loads):
        gain = rng.randrange(1, 0x1000)
        entries.append(entry(load, gain if load or tone % 2 else 0))
    return entries
