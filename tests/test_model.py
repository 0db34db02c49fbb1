import random
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

from olr import rs, spi
from olr.control import (BIT_SWAP, PASS, REASON_BITS_CHANGED, REASON_BYTES, REASON_COPRIME, REASON_DEPTH,
                         REASON_FRAMING, REASON_GAIN, REASON_LOAD, REASON_PARAMETERS, SOS, SRA, check_table,
                         set_registers)
from olr.framing import RESET_SET, Epoch, ParamSet, build_codeword, cut_position, interleave, next_epoch
from olr.link import ReceiveError, Swap, SwapRefused, TableRejected, receive, transmit
from olr.tones import TONES, entry, pack_table, spread_table, tone_bytes, tone_words, unpack_table

FULL_LOAD = tuple(entry(15, 0x400 + tone % 7) for tone in range(TONES))


def flat_table(loads, gain=0x123):
    return [entry(load, gain if load else 0) for load in loads] + [0] * (TONES - len(loads))


# reed-solomon

def test_rs_by_hand():
    assert rs.generator(2) == [1, 3, 2]
    assert rs.generator(4) == [1, 0x0F, 0x36, 0x78, 0x40]
    assert rs.encode([0x01], 2) == [0x01, 0x03, 0x02]
    assert rs.encode([0x01, 0x00], 2) == [0x01, 0x00, 0x07, 0x06]
    assert rs.syndromes([0x01, 0x03, 0x02], 2) == [0, 0]


def test_rs_generator_roots():
    for r in range(2, 17, 2):
        poly = rs.generator(r)
        assert len(poly) == r + 1 and poly[0] == 1
        for power in range(r):
            value = 0
            for coefficient in poly:
                value = rs.mul(value, rs.EXP[power]) ^ coefficient
            assert value == 0
        value = 0
        for coefficient in poly:
            value = rs.mul(value, rs.EXP[r]) ^ coefficient
        assert value != 0


def test_rs_syndromes_zero_and_error_detected():
    generator = random.Random(3)
    for r in range(0, 17, 2):
        for length in (r + 3, 128, 255):
            message = [generator.randrange(256) for _ in range(length - r)]
            codeword = rs.encode(message, r)
            assert codeword[:length - r] == message and len(codeword) == length
            assert rs.is_codeword(codeword, r)
            if r:
                codeword[generator.randrange(length)] ^= 1 + generator.randrange(255)
                assert not rs.is_codeword(codeword, r)


def test_rs_rejects_bad_arguments():
    with pytest.raises(ValueError):
        rs.encode([0] * 250, 8)
    with pytest.raises(ValueError):
        rs.encode([0] * 10, 3)


# codeword

def test_codeword_layout():
    params = ParamSet(N=12, P=8, R=2, tag=1)
    codeword = build_codeword(params, 130, [0xAA, 0xBB, 0xCC])
    assert codeword[:10] == [0x80 | 2, 3, 0xAA, 0xBB, 0xCC, 0, 0, 0, 0, 0]
    assert len(codeword) == 12 and rs.is_codeword(codeword, 2)


# interleaver

def test_depth_change_i4_d5_to_d3():
    old = Epoch(0, 0, ParamSet(N=4, P=2, D=5))
    new = Epoch(8, 12, ParamSet(N=4, P=2, D=3))
    assert next_epoch(old, -1016, new.params) == new
    epochs = [old, new]
    count = 8 + 4 * 20
    stream = [(n * 37 + 11) & 0xFF for n in range(count)]
    line, sources = interleave(stream, epochs, 400)

    slots = [epochs[0 if n < 8 else 1].slot(n) for n in range(count)]
    assert slots[:8] == [0, 5, 10, 15, 4, 9, 14, 19]
    assert slots[8:12] == [20, 23, 26, 29]
    assert len(set(slots)) == count
    assert max(slots[:8]) + 1 == min(slots[8:])
    assert sorted(source for source in sources if source is not None) == list(range(count))
    for n, slot in enumerate(slots):
        assert line[slot] == stream[n]


def test_overlapping_epochs_refused():
    epochs = [Epoch(0, 0, ParamSet(N=4, P=2, D=5)), Epoch(8, 0, ParamSet(N=4, P=2, D=3))]
    with pytest.raises(ValueError, match="share line slot"):
        interleave(list(range(40)), epochs)


def test_interleaver_no_gap_after_startup():
    params = ParamSet(N=15, P=13, D=4)
    epoch = Epoch(0, 0, params)
    count = 15 * 40
    line, sources = interleave(list(range(count)), [epoch], count)
    delay = (params.D - 1) * (params.N - 1)
    assert all(source is not None for source in sources[delay:])
    assert sum(source is None for source in sources) == delay // 2


def test_cut_rule():
    epoch = Epoch(1275, 0, ParamSet(N=253, P=243, R=8, D=16))
    first = cut_position(epoch, 14200)
    assert first == 15443
    assert first + epoch.offset >= 14200 + 1024 > first - 253 + epoch.offset
    assert cut_position(Epoch(0, 0, RESET_SET), 0) == 1275

    rate_only = next_epoch(epoch, 14200, ParamSet(N=253, P=245, R=6, D=16))
    assert (rate_only.first, rate_only.offset) == (15443, 0)
    deeper = next_epoch(epoch, 14200, ParamSet(N=253, P=243, R=8, D=17))
    assert deeper.offset == 15 * 252
    shorter = next_epoch(epoch, 14200, ParamSet(N=247, P=237, R=8, D=16))
    assert shorter.offset == 15 * 252


# tone mapper and table format

def test_tone_words_by_hand():
    table = flat_table([2, 3, 3])
    words = tone_words(table, [0xB5])
    assert words[0] == 1 << 31 | 2 << 27 | 0x123 << 15 | 0b01
    assert words[1] == 3 << 27 | 0x123 << 15 | 0b101
    assert words[2] == 3 << 27 | 0x123 << 15 | 0b101
    assert words[3] == 0
    assert tone_bytes(words) == [0xB5]


def test_tone_words_round_trip():
    table = spread_table(41600, 4, 0.2)
    data = [random.Random(8).randrange(256) for _ in range(5200)]
    words = tone_words(table, data)
    assert all(word >> (word >> 27 & 0xF) & 0x7FFF >> (word >> 27 & 0xF) == 0 for word in words)
    assert tone_bytes(words) == data


def test_table_packing():
    table = [entry(tone % 16, tone) for tone in range(TONES)]
    words = pack_table(table)
    assert words[0] == 0x3003_2002_1001_0000
    assert words[1023] >> 48 == entry(15, 4095)
    assert unpack_table(words) == table


# check and derivation

def test_full_load_derivation():
    reason, params = check_table(FULL_LOAD, SOS, RESET_SET, 0, 1)
    assert reason == PASS
    assert (params.L, params.L // 8, params.M, params.N, params.P) == (61440, 7680, 31, 247, 245)
    assert params.tag == 1
    assert set_registers(params) == [0xF0, 0x00, 247, 245, 0, 1, 31, 1]


def test_reason_codes():
    active = check_table(FULL_LOAD, SOS, RESET_SET, 8, 4)[1]
    good = list(FULL_LOAD)

    load_one = list(good)
    load_one[9] = entry(1, 5)
    assert check_table(load_one, SRA, active) == (REASON_LOAD, None)

    load_one[5] = entry(1, 0)
    assert check_table(load_one, SRA, active) == (REASON_LOAD, None)

    gain_zero = list(good)
    gain_zero[5] = entry(3, 0)
    assert check_table(gain_zero, SRA, active) == (REASON_GAIN, None)
    both = list(load_one)
    both[5] = entry(3, 0)
    assert check_table(both, SRA, active)[0] == REASON_GAIN

    odd_bits = list(good)
    odd_bits[0] = entry(14, 1)
    assert check_table(odd_bits, SOS, active, 3, 4)[0] == REASON_BYTES

    fewer = list(good)
    fewer[0] = entry(7, 1)
    assert check_table(fewer, BIT_SWAP, active)[0] == REASON_BITS_CHANGED
    assert check_table(fewer, SRA, active)[0] == PASS

    assert check_table(good, SOS, active, 3, 4)[0] == REASON_PARAMETERS
    assert check_table(good, SOS, active, 18, 4)[0] == REASON_PARAMETERS
    assert check_table(good, SOS, active, 8, 0)[0] == REASON_PARAMETERS

    assert check_table([0] * TONES, SRA, active)[0] == REASON_FRAMING
    assert check_table(flat_table([10] * 8), SOS, active, 8, 1)[0] == REASON_FRAMING
    assert check_table(flat_table([10] * 8), SOS, active, 6, 1)[0] == PASS

    assert check_table(good, SOS, active, 8, 13)[0] == REASON_COPRIME
    assert check_table(good, SOS, active, 8, 68)[0] == REASON_DEPTH
    assert check_table(good, SOS, active, 8, 67)[0] == PASS
    limit = flat_table([12] * 86)
    assert check_table(limit, SOS, active, 0, 128)[1].framing() == (129, 127, 0, 128)
    assert check_table(limit, SOS, active, 0, 130)[0] == REASON_DEPTH

    assert check_table(good, BIT_SWAP, RESET_SET)[0] == REASON_BITS_CHANGED
    assert check_table([0] * TONES, BIT_SWAP, RESET_SET)[0] == REASON_FRAMING


def test_tag_toggles_only_on_framing_change():
    active = check_table(FULL_LOAD, SOS, RESET_SET, 8, 4)[1]
    same = check_table(spread_table(41600, 1), SRA, active)[1]
    assert same.framing() == active.framing() and same.tag == active.tag
    other = check_table(spread_table(56800, 1), SRA, active)[1]
    assert other.N == 253 and other.tag != active.tag


# transmitter and receiver

def round_trip_swaps():
    regains = tuple(entry(15, 0x800 + tone % 5) for tone in range(TONES))
    partial = spread_table(56800, 21, 0.05)
    moved = list(partial)
    donors = [tone for tone in range(TONES) if 4 <= (moved[tone] >> 12) < 15][:40]
    for first, second in zip(donors[0::2], donors[1::2]):
        moved[first] += 1 << 12
        moved[second] -= 1 << 12
    return [
        Swap(1, SOS, FULL_LOAD, 8, 4),
        Swap(3, BIT_SWAP, regains),
        Swap(5, SRA, tuple(partial)),
        Swap(7, BIT_SWAP, tuple(moved)),
        Swap(9, SOS, tuple(moved), 2, 9),
    ]


def test_round_trip_across_swaps():
    payload = [random.Random(2).randrange(256) for _ in range(60000)]
    swaps = round_trip_swaps()
    transmission = transmit(payload, swaps, 13)
    assert [len(words) for words in transmission.words] == [0] + [TONES] * 12

    kinds = [(event.symbol, event.epoch is not None) for event in transmission.history]
    assert kinds == [(1, True), (3, False), (5, True), (7, False), (9, True)]
    epochs = transmission.epochs
    assert [epoch.params.tag for epoch in epochs] == [0, 1, 0, 1]
    assert epochs[2].offset == epochs[1].offset + 3 * 246
    assert epochs[3].offset == epochs[2].offset + 3 * 252

    reception = receive(transmission.words, transmission.history)
    assert reception.payload == payload
    assert reception.counts[-1] == 0
    assert len(reception.codewords) > 300


def test_receiver_catches_corruption():
    payload = list(range(200)) * 40
    swaps = round_trip_swaps()[:1]
    transmission = transmit(payload, swaps, 3)
    receive(transmission.words, transmission.history)
    for tone, message in ((3000, "syndrome"), (700, "idle line slot 1312")):
        words = [list(symbol) for symbol in transmission.words]
        words[1][tone] ^= 1
        with pytest.raises(ReceiveError, match=message):
            receive(words, transmission.history)


def test_swap_spacing_and_rejection():
    swaps = round_trip_swaps()
    with pytest.raises(SwapRefused):
        transmit([], [swaps[0], Swap(2, BIT_SWAP, swaps[1].table)], 4)
    with pytest.raises(SwapRefused):
        transmit([], [Swap(0, SOS, FULL_LOAD, 8, 4)], 2)
    with pytest.raises(TableRejected) as failure:
        transmit([], [Swap(1, SOS, FULL_LOAD, 8, 13)], 2)
    assert failure.value.reason == REASON_COPRIME


def test_leading_idle_codewords():
    payload = list(range(256)) * 20
    swaps = round_trip_swaps()[:1]
    transmission = transmit(payload, swaps, 3, fill=lambda index, capacity, remaining:
                            0 if index < 3 else min(capacity, remaining))
    reception = receive(transmission.words, transmission.history)
    assert reception.counts[:4] == [0, 0, 0, 253]
    assert reception.payload == payload[:len(reception.payload)]


# spi commands

def test_spi_commands():
    assert spi.write_shadow(0x123, [entry(9, 0xABC), entry(0, 1)]) == bytes([1, 0x01, 0x23, 0x9A, 0xBC, 0x00, 0x01])
    assert spi.fill(4095, 4096, entry(2, 0x345)) == bytes([6, 0x0F, 0xFF, 0x0F, 0xFF, 0x23, 0x45])
    assert spi.write_param(spi.PARAM_D, 16) == bytes([2, 1, 16])
    assert spi.request(SRA) == bytes([3, 2])
    assert spi.cancel() == b"\x04" and spi.clear() == b"\x05"
    assert spi.read(spi.ACTIVE_SET, 8) == bytes([0x80, 0x08, 0] + [0] * 8)
    assert spi.read_reply([7, 8]) == bytes([0, 0, 0, 7, 8])


# generated vectors

def test_vectors_are_current(tmp_path):
    subprocess.run([sys.executable, str(ROOT / "model" / "gen_vectors.py"), "--out", str(tmp_path)], check=True)
    committed = ROOT / "tests" / "cases" / "vectors"
    names = sorted(path.name for path in tmp_path.iterdir())
    assert names == sorted(path.name for path in committed.iterdir())
    for name in names:
        assert (tmp_path / name).read_text() == (committed / name).read_text(), name
        assert (committed / name).stat().st_size < 1 << 20


def test_scenario_vector_decodes():
    import gen_vectors
    swaps, payload, transmission = gen_vectors.scenario()
    assert any(event.epoch is not None and event.epoch.offset > 0 and swap.kind == SRA
               for swap, event in zip(swaps, transmission.history))
    reception = receive(transmission.words, transmission.history)
    assert reception.payload == payload
    assert 0 < reception.counts[-6] < reception.epochs[-1].params.P
