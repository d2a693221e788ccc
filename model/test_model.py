from collections import Counter

import numpy as np
import pytest

from bcp_model import (
    ACS, BM, BMU, CMAC, ENCODE, FFT, G0_80211, G1_80211, G2_LTE, INTERLEAVE, LOAD, SCRAMBLER_80211, UNLOAD,
    Bcp, Descriptor, ModelError, acs, bit_reverse, branch_metrics, butterfly, cmac_sum, convolutional_encode,
    encode, fft_natural, fft_stages, interleave, pack_samples, round_shift16, scramble, twiddle,
    twiddle_entries, twiddle_rows, unpack_samples, words_to_beats,
)


CODE_80211 = [G0_80211, G1_80211]
CODE_LTE = [G0_80211, G1_80211, G2_LTE]

# 802.11 scrambler output for the all-ones state, one period
SCRAMBLER_SEQUENCE = (
    "00001110 11110010 11001001 00000010 00100110 00101110 10110110 00001100 "
    "11010100 11100111 10110100 00101010 11111010 01010001 10111000 1111111")

# 802.11a SIGNAL field for 36 Mbit/s and 100 octets, before and after the rate 1/2 encoder
SIGNAL_FIELD = "101100010011000000000000"
SIGNAL_CODED = "110100011010000100000010001111100111000000000000"


def bits(text):
    return np.array([int(character) for character in text.replace(" ", "")])


@pytest.fixture(scope="module")
def entries():
    return twiddle_entries()


# BIT MANIPULATION

def test_scrambler_sequence_from_all_ones():
    out = scramble(np.zeros(254, dtype=np.int64), SCRAMBLER_80211, 0x7F)
    assert np.array_equal(out[:127], bits(SCRAMBLER_SEQUENCE))
    assert np.array_equal(out[127:], out[:127])


def test_scrambler_zero_seed_passes_data():
    data = np.random.default_rng(1).integers(0, 2, 300)
    assert np.array_equal(scramble(data, SCRAMBLER_80211, 0), data)


def test_encoder_signal_field():
    assert np.array_equal(convolutional_encode(bits(SIGNAL_FIELD), CODE_80211), bits(SIGNAL_CODED))


def test_encoder_against_generator_equations():
    data = np.random.default_rng(2).integers(0, 2, 200)
    padded = np.concatenate([np.zeros(6, dtype=np.int64), data])
    lag = [padded[6 - delay:len(padded) - delay] for delay in range(7)]
    first = lag[0] ^ lag[2] ^ lag[3] ^ lag[5] ^ lag[6]
    second = lag[0] ^ lag[1] ^ lag[2] ^ lag[3] ^ lag[6]
    assert np.array_equal(convolutional_encode(data, CODE_80211), np.stack([first, second], axis=1).reshape(-1))


def test_puncturing_rate_three_quarters():
    data = np.random.default_rng(3).integers(0, 2, 300)
    mother = convolutional_encode(data, CODE_80211).reshape(-1, 6)
    expected = mother[:, [0, 1, 2, 5]].reshape(-1)
    assert np.array_equal(encode(data, CODE_80211, 3, 0b100111), expected)


def test_interleaver_80211_first_permutation():
    data = np.random.default_rng(4).integers(0, 2, 192)
    k = np.arange(192)
    expected = np.empty(192, dtype=np.int64)
    expected[12 * (k % 16) + k // 16] = data
    assert np.array_equal(interleave(data, 12, 16), expected)


# FFT

def test_twiddle_table_extremes(entries):
    assert (entries[0][0], entries[1][0]) == (32767, 0)
    assert (entries[0][256], entries[1][256]) == (23170, -23170)
    assert max(np.abs(entries[0]).max(), np.abs(entries[1]).max()) == 32767


def test_twiddle_511_and_swap(entries):
    # Design review DR-3: W^511 and W^1023 need no negation that could overflow
    assert (entries[0][511], entries[1][511]) == (101, -32767)
    forward = twiddle(np.array([511, 1023]), False, entries)
    inverse = twiddle(np.array([511, 1023]), True, entries)
    assert forward[0].tolist() == [101, -32767] and forward[1].tolist() == [-32767, -101]
    assert inverse[0].tolist() == [101, -32767] and inverse[1].tolist() == [32767, 101]


def test_twiddle_rows_layout(entries):
    rows = twiddle_rows(entries)
    assert len(rows) == 256
    assert rows[0] == 0x7FFF | (int(pack_samples(32767, -101)) << 32)


def test_round_shift16_ties_and_saturation():
    values = np.array([0x8000, 0x18000, -0x8000, -0x18000, 0x8001, 0x7FFF, 2**31, -2**31 - 0x10000])
    assert round_shift16(values).tolist() == [0, 2, 0, -2, 1, 0, 32767, -32768]


def test_butterfly_full_scale():
    # Design review DR-3: a = -1, b = -1 - j at W^256
    assert butterfly(-32768, 0, -32768, -32768, 23170, -23170) == (-32768, 0, 6786, 0)
    assert butterfly(-32768, 0, -32768, -32768, 23170, 23170) == (-16384, -23170, -16384, 23170)


def test_fft_impulse(entries):
    for log2n in range(6, 12):
        real = np.zeros(1 << log2n, dtype=np.int64)
        real[0] = 16384
        out_real, out_imag = fft_natural(real, np.zeros_like(real), False, entries)
        assert np.all(out_real == 16384 >> log2n) and np.all(out_imag == 0)


def test_single_sample_at_33(entries):
    # Design review DR-1: x[33] = 0.5 alone, so X[0] / 64 is 256 LSB
    real = np.zeros(64, dtype=np.int64)
    real[33] = 16384
    out_real, out_imag = fft_natural(real, np.zeros_like(real), False, entries)
    assert (out_real[0], out_imag[0]) == (256, 0)
    reference = np.fft.fft(real) / 64
    assert np.abs(out_real - reference.real).max() <= 0.5
    assert np.abs(out_imag - reference.imag).max() <= 0.5


def test_fft_output_is_bit_reversed(entries):
    rng = np.random.default_rng(5)
    real, imag = rng.integers(-16384, 16385, (2, 256))
    out_real, _ = fft_stages(real, imag, False, entries)[-1]
    natural_real, _ = fft_natural(real, imag, False, entries)
    assert all(out_real[bit_reverse(k, 8)] == natural_real[k] for k in range(256))


@pytest.mark.parametrize("inverse", [False, True])
def test_fft_near_reference(entries, inverse):
    rng = np.random.default_rng(6)
    real, imag = rng.integers(-16384, 16385, (2, 512))
    out_real, out_imag = fft_natural(real, imag, inverse, entries)
    signal = real + 1j * imag
    reference = np.fft.ifft(signal) if inverse else np.fft.fft(signal) / 512
    assert np.abs(out_real - reference.real).max() < 3
    assert np.abs(out_imag - reference.imag).max() < 3


# CMAC

def test_cmac_full_scale():
    # Design review DR-3: x = y = -1 - j
    full = [-32768] * 8
    assert cmac_sum(full, full, full, full, False) == (0, 2**31 - 1)
    assert cmac_sum(full, full, full, full, True) == (2**31 - 1, 0)


def test_cmac_saturates_after_every_add():
    stats = Counter()
    x_real = [-32768, 0, 0, 0, -32768]
    x_imag = [-32768, 0, 0, 0, 0]
    y_real = [-32768, 0, 0, 0, 0]
    y_imag = [-32768, 0, 0, 0, 32767]
    # Lane 0 takes 2^31, held at 2^31 - 1, then -32768 x 32767
    assert cmac_sum(x_real, x_imag, y_real, y_imag, False, stats) == (0, 2**31 - 1 - 32768 * 32767)
    assert stats["accumulate_high"] == 1


# BRANCH METRICS AND ACS

def test_branch_metric_range():
    levels = [-128, -43, -42, -29, -28, -1, 0, 1, 28, 29, 42, 43, 127]
    soft = np.stack(np.meshgrid(levels, levels, levels), axis=-1).reshape(-1, 3)
    for rate3 in (False, True):
        metrics = branch_metrics(soft, rate3)
        assert metrics.min() == 0 and metrics.max() == 168
    assert branch_metrics(np.array([[42, -42, 0]]), False)[0].tolist() == [84, 0, 168, 84, 0, 0, 0, 0]


@pytest.mark.parametrize("generators", [CODE_80211, CODE_LTE])
def test_acs_decodes_clean_message(generators):
    rng = np.random.default_rng(7)
    message = rng.integers(0, 2, 256)
    message[-6:] = 0
    coded = convolutional_encode(message, generators).reshape(-1, len(generators))
    metrics = branch_metrics(np.pad(100 * (2 * coded - 1), ((0, 0), (0, 3 - len(generators)))), len(generators) == 3)
    decoded, _ = acs(metrics, generators, True)
    assert np.array_equal(decoded, message)


def test_known_start_full_strength_zeros():
    # Design review DR-9: the largest candidate difference from a known start
    stats = Counter()
    metrics = branch_metrics(np.full((64, 3), -128), False)
    decoded, decisions = acs(metrics, CODE_80211, True, stats)
    assert not decoded.any()
    assert stats["acs_difference"] == 1360
    assert decisions[0] & 1 == 0


def test_acs_bound_is_asserted():
    # A metric far above 168 on codeword 3 breaks the bound at the first step
    metrics = np.zeros((64, 8), dtype=np.int64)
    metrics[:, 3] = 1100
    with pytest.raises(AssertionError):
        acs(metrics, CODE_80211, True)


def test_acs_metrics_wrap():
    stats = Counter()
    noise = np.random.default_rng(8).choice([-128, 127], (512, 3))
    acs(branch_metrics(noise, False), CODE_80211, False, stats)
    assert stats["acs_metric"] > 4096


def test_acs_stored_candidate_fault():
    metrics = np.zeros((64, 8), dtype=np.int64)
    metrics[:, :4] = np.random.default_rng(9).integers(0, 4, (64, 4))
    decoded, decisions = acs(metrics, CODE_80211, False)
    kept, kept_decisions = acs(metrics, CODE_80211, False, stored_branch1=lambda old, bit, branch: branch)
    assert np.array_equal(kept, decoded) and kept_decisions == decisions
    _, flawed_decisions = acs(metrics, CODE_80211, False, stored_branch1=lambda old, bit, branch: branch & ~2)
    assert flawed_decisions[0] == decisions[0] and flawed_decisions != decisions


# DESCRIPTORS AND SETS

def test_descriptor_round_trip():
    descriptor = Descriptor(ACS, irq=True, chain=True, successor=45, source_set=1, destination_set=0, flags=3,
                            count=1024, source_offset=511, destination_offset=300, parameters=(0x574F6D, 0, 0, 0, 7))
    words = descriptor.encode()
    assert words[0] == 5 | (1 << 4) | (1 << 5) | (45 << 6) | (1 << 12) | (3 << 16)
    assert words[2] == 511 | (300 << 16)
    assert Descriptor.decode(words) == descriptor


def test_bank_mapping():
    words = np.arange(512)
    bank, row = Bcp.locate(1, words)
    assert set(bank.tolist()) == {2, 3}
    assert len(set(zip(bank.tolist(), row.tolist()))) == 512
    for bit in range(9):
        assert np.all(Bcp.locate(0, words)[0] != Bcp.locate(0, words ^ (1 << bit))[0])


def test_chain_runs_on_sets(entries):
    model = Bcp()
    model.write_twiddle(twiddle_rows(entries))
    rng = np.random.default_rng(9)
    real, imag = rng.integers(-16384, 16385, (2, 64))
    jobs = [
        Descriptor(LOAD, chain=True, successor=1, destination_set=0, count=16),
        Descriptor(FFT, chain=True, successor=5, source_set=0, parameters=(6,)),
        Descriptor(UNLOAD, irq=True, source_set=0, flags=1, parameters=(6,)),
    ]
    for index, descriptor in zip((0, 1, 5), jobs):
        model.write_descriptor(index, descriptor)
    model.stream_in.extend(words_to_beats(pack_samples(real, imag)))

    assert model.start(0) == [0, 1, 5]
    assert model.last_index == 5
    samples = np.array([value for beat in model.stream_out for value in (beat & 0xFFFFFFFF, beat >> 32)])
    assert np.array_equal(np.stack(unpack_samples(samples)), np.stack(fft_natural(real, imag, False, entries)))


def test_unwritten_word_is_refused():
    model = Bcp()
    model.write_descriptor(0, Descriptor(UNLOAD, source_set=1, source_offset=7, count=1))
    with pytest.raises(ModelError):
        model.start(0)


def test_bmu_and_bm_kernels_on_sets():
    model = Bcp()
    data = np.random.default_rng(10).integers(0, 2, 256)
    model.write_bits(0, 510, data)
    model.write_descriptor(0, Descriptor(BMU, destination_set=1, flags=ENCODE, count=256, source_offset=510,
                                         destination_offset=3, parameters=(0x4F6D, (1 << 12) | 0b11)))
    model.write_descriptor(1, Descriptor(BMU, source_set=1, flags=INTERLEAVE, count=512, source_offset=3,
                                         parameters=((16 << 8) | 4,)))
    model.start(0)
    assert model.bmu_bits == 512
    assert np.array_equal(model.read_bits(1, 3, 512), convolutional_encode(data, CODE_80211))
    model.start(1)
    assert np.array_equal(model.read_bits(0, 0, 512), interleave(convolutional_encode(data, CODE_80211), 4, 16))

    soft = np.array([[-5, 60, 99, -128]] * 4)
    model.write_words(0, 100, (soft & 0xFF).astype(np.uint32) @ (1 << (8 * np.arange(4, dtype=np.uint32))))
    model.write_descriptor(2, Descriptor(BM, destination_set=1, count=1, source_offset=100, destination_offset=50))
    model.start(2)
    halves = model.read_words(1, 50, 2)
    # Soft -5 and 60 (clipped to 42), bytes 2 and 3 ignored at rate 1/2
    assert halves[0, 0] == 121 | (131 << 8) | (37 << 16) | (47 << 24) and halves[0, 1] == 0


def test_cmac_kernel_writes_result_word():
    model = Bcp()
    model.write_words(0, 0, np.full((2, 4), int(pack_samples(-32768, -32768)), dtype=np.uint32))
    model.write_words(1, 9, np.full((2, 4), int(pack_samples(16384, 0)), dtype=np.uint32))
    model.write_descriptor(0, Descriptor(CMAC, count=2, destination_offset=9, parameters=((1 << 12) | 500,)))
    model.start(0)
    # Partial sums of -2^30 meet in a final add that saturates
    assert (model.cmac_real, model.cmac_imag) == (-2**31, -2**31)
    assert model.read_words(1, 500, 1).tolist() == [[0x80000000, 0x80000000, 0, 0]]


def test_cmac_matches_exact_sum():
    rng = np.random.default_rng(11)
    x_real, x_imag, y_real, y_imag = rng.integers(-1000, 1001, (4, 2048))
    exact = np.sum((x_real + 1j * x_imag) * (y_real - 1j * y_imag))
    assert cmac_sum(x_real, x_imag, y_real, y_imag, True) == (int(exact.real), int(exact.imag))


def test_load_unload_round_trip_wraps():
    model = Bcp()
    beats = [int(value) for value in np.random.default_rng(12).integers(0, 2**63, 6)]
    model.write_descriptor(0, Descriptor(LOAD, chain=True, successor=1, destination_set=1, count=3,
                                         destination_offset=511))
    model.write_descriptor(1, Descriptor(UNLOAD, source_set=1, count=3, source_offset=511))
    model.stream_in.extend(beats)
    model.start(0)
    assert model.stream_out == beats
    assert model.read_words(1, 0, 1).tolist() == [[beats[2] & 0xFFFFFFFF, beats[2] >> 32,
                                                   beats[3] & 0xFFFFFFFF, beats[3] >> 32]]
