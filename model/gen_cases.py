import argparse
import dataclasses
import os

import numpy as np

from bcp_model import (
    ACS, BM, BMU, BYTE_SHIFTS, CMAC, DESCRIPTORS, ENCODE, FFT, G0_80211, G1_80211, G2_LTE, INTERLEAVE, LOAD,
    SCRAMBLE, SCRAMBLER_80211, UNLOAD, Bcp, Descriptor, ModelError, acs, convolutional_encode, fft_stages,
    pack_bits, pack_samples, scramble, twiddle_entries, twiddle_rows, words_to_beats,
)


CASES = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))

CHECK_CMAC = 1
CHECK_BMU = 2
TIMED_FFT = 4
TIMED_ACS_256 = 8
TIMED_ACS_512 = 16

CODE_80211 = [G0_80211, G1_80211]
CODE_LTE = [G0_80211, G1_80211, G2_LTE]


# DESCRIPTORS

def load_job(count, set_index, offset):
    return Descriptor(LOAD, destination_set=set_index, destination_offset=offset, count=count)


def unload_job(count, set_index, offset):
    return Descriptor(UNLOAD, source_set=set_index, source_offset=offset, count=count)


def unload_spectrum(set_index, log2n):
    return Descriptor(UNLOAD, source_set=set_index, flags=1, count=1, parameters=(log2n,))


def fft_job(set_index, log2n, inverse=False):
    return Descriptor(FFT, source_set=set_index, destination_set=1 - set_index, flags=int(inverse),
                      parameters=(log2n,))


def cmac_job(count, x_offset, y_offset, target_set, target_word, conjugate=False):
    return Descriptor(CMAC, source_set=0, destination_set=1, flags=int(conjugate), count=count,
                      source_offset=x_offset, destination_offset=y_offset,
                      parameters=((target_set << 12) | target_word,))


def bm_job(count, set_index, source_offset, destination_offset, rate3=False):
    return Descriptor(BM, source_set=set_index, destination_set=1 - set_index, flags=int(rate3), count=count,
                      source_offset=source_offset, destination_offset=destination_offset)


def generator_word(generators):
    word = sum(generator << (8 * index) for index, generator in enumerate(generators))
    return word | ((len(generators) == 3) << 24)


def acs_job(steps, set_index, source_offset, destination_offset, generators, known_start=False):
    rate3 = len(generators) == 3
    return Descriptor(ACS, source_set=set_index, destination_set=1 - set_index,
                      flags=int(rate3) | (int(known_start) << 1), count=steps,
                      source_offset=source_offset, destination_offset=destination_offset,
                      parameters=(generator_word(generators) & 0xFFFFFF,))


def bmu_job(operation, count, set_index, source_offset, destination_offset, word3, word4=0):
    return Descriptor(BMU, source_set=set_index, destination_set=1 - set_index, flags=operation, count=count,
                      source_offset=source_offset, destination_offset=destination_offset,
                      parameters=(word3, word4))


def puncture_word(period, mask):
    return (period << 12) | mask


def interleave_word(rows, columns):
    return (columns << 8) | rows


# CYCLE ESTIMATE AT LANES = 4

def estimate_cycles(descriptor):
    fetch = 5
    if descriptor.opcode == LOAD:
        return fetch + 2 * descriptor.count
    if descriptor.opcode == UNLOAD:
        if descriptor.flags & 1:
            return fetch + (1 << descriptor.parameters[0]) // 2
        return fetch + 2 * descriptor.count
    if descriptor.opcode == FFT:
        log2n = descriptor.parameters[0]
        return fetch + log2n * ((1 << log2n) // 8 + 9)
    if descriptor.opcode in (CMAC, BM):
        return fetch + 10 + descriptor.count
    if descriptor.opcode == ACS:
        return fetch + 100 + 4 * descriptor.count
    passes = 2 if descriptor.flags == INTERLEAVE else 1
    return fetch + 10 + passes * -(-descriptor.count // 32)


# CASE BUILDER

class Case:
    def __init__(self, name, seed, twiddle=False):
        self.name = name
        self.rng = np.random.default_rng(seed)
        self.model = Bcp()
        self.twiddle = twiddle
        if twiddle:
            self.model.write_twiddle(twiddle_rows(twiddle_entries()))
        self.descriptors = 0
        self.phases = []
        self.beats_in = []
        self.beats_out = []
        self.cycles = 0

    def phase(self, descriptors, beats_in=(), checks=0):
        model = self.model
        first = self.descriptors
        for position, descriptor in enumerate(descriptors):
            index = first + position
            last = position == len(descriptors) - 1
            model.write_descriptor(index, dataclasses.replace(
                descriptor, irq=last, chain=not last, successor=0 if last else index + 1))
        self.descriptors += len(descriptors)
        if self.descriptors > DESCRIPTORS:
            raise ModelError("%s: more than %d descriptors" % (self.name, DESCRIPTORS))

        model.stream_in.extend(beats_in)
        mark = len(model.stream_out)
        finished = model.start(first)
        if finished != list(range(first, self.descriptors)) or model.stream_in:
            raise ModelError("%s: phase %d did not run as built" % (self.name, len(self.phases)))
        beats_out = model.stream_out[mark:]

        self.phases.append([first, len(beats_in), len(beats_out), checks, model.cmac_real & 0xFFFFFFFF,
                            model.cmac_imag & 0xFFFFFFFF, model.bmu_bits, model.last_index])
        self.beats_in += list(beats_in)
        self.beats_out += beats_out
        self.cycles += sum(estimate_cycles(descriptor) for descriptor in descriptors)
        return beats_out

    def require(self, condition, what):
        if not condition:
            raise ModelError("%s: %s" % (self.name, what))

    def write(self, root):
        folder = os.path.join(root, self.name)
        os.makedirs(folder, exist_ok=True)
        meta = [len(self.phases), self.descriptors, int(self.twiddle)]
        for phase in self.phases:
            meta += phase
        write_memh(os.path.join(folder, "config.memh"), self.model.config, 8)
        write_memh(os.path.join(folder, "twiddle.memh"), twiddle_rows(twiddle_entries()), 16)
        write_memh(os.path.join(folder, "in.memh"), self.beats_in or [0], 16)
        write_memh(os.path.join(folder, "out.memh"), self.beats_out or [0], 16)
        write_memh(os.path.join(folder, "meta.memh"), meta, 8)

    def summary(self):
        return "%-10s %6d %6d %8d %8d %8d" % (self.name, len(self.phases), self.descriptors,
                                             len(self.beats_in), len(self.beats_out), self.cycles)


def write_memh(path, values, digits):
    with open(path, "w") as memh:
        for value in values:
            memh.write("%0*x\n" % (digits, int(value)))


# STIMULUS

def sample_words(real, imag):
    return pack_samples(real, imag).reshape(-1, 4)


def quantize(values):
    return np.clip(np.round(values * 32768), -32768, 32767).astype(np.int64)


def fft_input(rng, n, special_share=0.25):
    """Half-scale random samples with zeros, odd values and extremes mixed in."""
    special = np.array([0, 0, 1, -1, 3, -3, 5, -32768, 32767, -32767])
    parts = []
    for _ in range(2):
        part = rng.integers(-16384, 16385, n)
        chosen = rng.random(n) < special_share
        part[chosen] = rng.choice(special, int(chosen.sum()))
        parts.append(part)
    return parts


def drive_first_stage(real, imag, position, values):
    """Choose x[position - 32] and x[position] so that stage 0 of N = 64 leaves 0 or +-32767 at position."""
    upper = {-32767: -32768, 0: 0, 32767: 32767}
    lower = {-32767: 32767, 0: 0, 32767: -32768}
    for part, value in zip((real, imag), values):
        part[position - 32] = upper[value]
        part[position] = lower[value]


def message_bits(rng, length, terminations):
    bits = rng.integers(0, 2, length)
    for end in terminations:
        bits[end - 6:end] = 0
    return bits


def channel(coded, amplitude, noise, rng):
    sent = amplitude * (2 * coded - 1) + noise * rng.normal(size=coded.shape)
    return np.clip(np.round(sent), -128, 127).astype(np.int64)


def soft_words(soft, rng):
    """Pack steps of soft symbols into slots, with junk in the bytes a step ignores."""
    steps, coded_bits = soft.shape
    slots = rng.integers(-128, 128, (steps, 4))
    slots[:, :coded_bits] = soft
    octets = (slots & 0xFF).astype(np.uint32)
    packed = octets[:, 0] | (octets[:, 1] << 8) | (octets[:, 2] << 16) | (octets[:, 3] << 24)
    return packed.reshape(-1, 4)


# CASES

def workload():
    case = Case("workload", 1, twiddle=True)
    rng = case.rng
    model = case.model

    # Received samples and spectrum
    n = np.arange(2048)
    noise = 0.18 * (rng.normal(size=2048) + 1j * rng.normal(size=2048))
    signal = noise + 0.25 * np.exp(2j * np.pi * 100.3 * n / 2048)
    case.phase([load_job(512, 0, 0)], words_to_beats(sample_words(quantize(signal.real), quantize(signal.imag))))
    case.phase([fft_job(0, 11)], checks=TIMED_FFT)
    case.phase([cmac_job(512, 0, 0, 0, 262, conjugate=True), unload_spectrum(1, 11)], checks=CHECK_CMAC)

    # Noisy rate 1/2 code words, known start, ending in state 0 at steps 256 and 512
    message = message_bits(rng, 512, (256, 512))
    coded = convolutional_encode(message, CODE_80211).reshape(-1, 2)
    soft = channel(coded, 40, 18, rng)
    case.require(np.sum((soft > 0) != coded) > 0, "channel made no hard errors")
    case.phase([load_job(128, 0, 0), bm_job(128, 0, 0, 0), unload_job(16, 1, 0)],
               words_to_beats(soft_words(soft, rng)))

    case.phase([acs_job(256, 1, 0, 256, CODE_80211, known_start=True)], checks=TIMED_ACS_256)
    case.phase([acs_job(512, 1, 0, 258, CODE_80211, known_start=True)], checks=TIMED_ACS_512)
    case.require(np.array_equal(model.read_bits(0, 256, 256), message[:256]), "acs 256 did not decode")
    case.require(np.array_equal(model.read_bits(0, 258, 512), message), "acs 512 did not decode")
    case.require(model.stats["acs_metric"] >= 4096, "path metrics never wrapped")
    case.phase([unload_job(7, 0, 256)])

    # Transmit chain on the decoded bits
    case.phase([
        bmu_job(SCRAMBLE, 288, 0, 258, 300, SCRAMBLER_80211, 0x5D),
        bmu_job(ENCODE, 288, 1, 300, 320, generator_word(CODE_80211), puncture_word(3, 0b100111)),
        bmu_job(INTERLEAVE, 384, 0, 320, 310, interleave_word(12, 16)),
        unload_job(3, 1, 310),
    ], checks=CHECK_BMU)
    return case


def fft_small():
    case = Case("fft_small", 2, twiddle=True)
    rng = case.rng

    # Design review DR-1: x[33] = 0.5 alone gives X[0] / 64 = 256 LSB
    real = np.zeros(64, dtype=np.int64)
    real[33] = 16384
    beats = case.phase([load_job(16, 0, 0), fft_job(0, 6), unload_spectrum(0, 6)],
                       words_to_beats(sample_words(real, np.zeros(64))))
    case.require(beats[0] & 0xFFFFFFFF == 256, "DR-1 X[0] is not 256")

    real, imag = fft_input(rng, 64)
    case.phase([load_job(16, 1, 0), fft_job(1, 6), unload_spectrum(1, 6)], words_to_beats(sample_words(real, imag)))

    # Inverse, unloaded in the raw bit-reversed order
    real, imag = fft_input(rng, 64)
    case.phase([load_job(16, 0, 0), fft_job(0, 6, inverse=True), unload_job(16, 0, 0)],
               words_to_beats(sample_words(real, imag)))

    # Odd L lands in the other set
    real, imag = fft_input(rng, 128)
    case.phase([load_job(32, 0, 0), fft_job(0, 7), unload_spectrum(1, 7)], words_to_beats(sample_words(real, imag)))

    real, imag = fft_input(rng, 2048, special_share=0.05)
    case.phase([load_job(512, 1, 0), fft_job(1, 11, inverse=True), unload_spectrum(0, 11)],
               words_to_beats(sample_words(real, imag)))

    stats = case.model.stats
    case.require(stats["tie_odd"] > 0 and stats["tie_even"] > 0, "rounding ties not both exercised")
    return case


def fullscale():
    case = Case("fullscale", 3, twiddle=True)
    rng = case.rng
    model = case.model
    full = np.full(16, -32768)
    near = np.full(16, 32767)

    # Design review DR-3: cmac of x = y = -1 - j saturates
    case.phase([load_job(4, 0, 0), load_job(4, 1, 0), load_job(4, 1, 4), cmac_job(4, 0, 0, 0, 40)],
               words_to_beats(np.concatenate([sample_words(full, full), sample_words(full, full),
                                              sample_words(near, near)])), checks=CHECK_CMAC)
    case.require((model.cmac_real, model.cmac_imag) == (0, 2**31 - 1), "DR-3 cmac")
    case.phase([cmac_job(4, 0, 0, 0, 41, conjugate=True)], checks=CHECK_CMAC)
    case.require((model.cmac_real, model.cmac_imag) == (2**31 - 1, 0), "DR-3 conjugate cmac")
    case.phase([cmac_job(4, 0, 4, 0, 42)], checks=CHECK_CMAC)
    case.require((model.cmac_real, model.cmac_imag) == (0, -2**31), "negative cmac saturation")

    extremes = np.array([-32768, 32767, -32767, 32766, 0, 1, -1])
    x = sample_words(rng.choice(extremes, 64), rng.choice(extremes, 64))
    y = sample_words(rng.choice(extremes, 64), rng.choice(extremes, 64))
    case.phase([load_job(16, 0, 8), load_job(16, 1, 8), cmac_job(16, 8, 8, 0, 43, conjugate=True),
                unload_job(4, 0, 40)], words_to_beats(np.concatenate([x, y])), checks=CHECK_CMAC)
    case.require(model.stats["accumulate_high"] > 0 and model.stats["accumulate_low"] > 0,
                 "accumulators did not saturate both ways")

    # DR-3 butterfly at W^256: the nearest reachable operands are a = -32767, b = -32767 - 32767j and their negatives
    real = rng.choice([-32768, 32767], 64)
    imag = rng.choice([-32768, 32767], 64)
    targets = {32: (-32767, 0), 48: (0, -32767), 40: (-32767, -32767), 56: (32767, -32767),
               33: (32767, 0), 49: (0, 32767), 41: (32767, 32767), 57: (-32767, 32767)}
    for position, values in targets.items():
        drive_first_stage(real, imag, position, values)
    stage_real, stage_imag = fft_stages(real, imag, False, twiddle_entries())[1]
    operands = {32: (-32767, 0), 40: (-32767, -32767), 33: (32767, 0), 41: (32767, 32767)}
    case.require(all((stage_real[position], stage_imag[position]) == values for position, values in operands.items()),
                 "DR-3 butterfly operands not reached")
    case.phase([load_job(16, 0, 0), fft_job(0, 6), unload_spectrum(0, 6)], words_to_beats(sample_words(real, imag)))
    case.require(model.stats["saturate_high"] > 0 and model.stats["saturate_low"] > 0,
                 "butterflies did not saturate both ways")

    # Inverse N = 2,048 reads W^511 and its swapped form W^1023
    real = rng.choice([-32768, 32767], 2048)
    imag = rng.choice([-32768, 32767], 2048)
    case.phase([load_job(512, 1, 0), fft_job(1, 11, inverse=True), unload_spectrum(0, 11)],
               words_to_beats(sample_words(real, imag)))

    # Design review DR-9: full-scale noise, and the known start with full-strength zeros
    noise = rng.choice([-128, 127], (256, 2))
    zeros = np.full((64, 2), -128)
    case.phase([load_job(64, 0, 0), load_job(16, 0, 64), bm_job(64, 0, 0, 0), bm_job(16, 0, 64, 128),
                acs_job(256, 1, 0, 100, CODE_80211), acs_job(64, 1, 128, 102, CODE_80211, known_start=True),
                unload_job(3, 0, 100)],
               words_to_beats(np.concatenate([soft_words(noise, rng), soft_words(zeros, rng)])))
    case.require(not model.read_bits(0, 102, 64).any(), "known start did not decode zeros")
    case.require(model.stats["acs_metric"] >= 4096, "path metrics never wrapped")
    return case


def bmu_alone(data, operation, count, source, word3, word4):
    """Output bits of one bmu job on data from word source."""
    model = Bcp()
    model.write_bits(0, 0, data[128 * source:128 * source + count])
    model.run(bmu_job(operation, count, 0, 0, 0, word3, word4))
    return model.read_bits(1, 0, model.bmu_bits)


def bmu():
    case = Case("bmu", 4)
    rng = case.rng

    # Data from word 500 of set 0, wrapping, with four zero words at the end
    data = np.concatenate([rng.integers(0, 2, 16 * 128), np.zeros(4 * 128, dtype=np.int64)])
    base = 500
    results = 508

    def phase(jobs, first=(), beats_in=(), gap=0):
        descriptors = list(first)
        destination = results
        for operation, count, source, word3, word4 in jobs:
            descriptors.append(bmu_job(operation, count, 0, base + source, destination, word3, word4))
            destination += -(-len(bmu_alone(data, operation, count, source, word3, word4)) // 128) + gap
        descriptors.append(unload_job(destination - results, 1, results))
        case.phase(descriptors, beats_in, checks=CHECK_BMU)

    sequence = scramble(np.zeros(127, dtype=np.int64), SCRAMBLER_80211, 0x7F)
    case.require(np.array_equal(bmu_alone(data, SCRAMBLE, 381, 16, SCRAMBLER_80211, 0x7F), np.tile(sequence, 3)),
                 "scrambler period")
    case.require(np.array_equal(bmu_alone(data, SCRAMBLE, 130, 4, SCRAMBLER_80211, 0), data[512:642]), "zero seed")
    phase([
        (SCRAMBLE, 381, 16, SCRAMBLER_80211, 0x7F),
        (SCRAMBLE, 1000, 0, SCRAMBLER_80211, 0x5D),
        (SCRAMBLE, 1, 1, SCRAMBLER_80211, 0x01),
        (SCRAMBLE, 300, 2, 0xFFFF, 0xFFFF),
        (SCRAMBLE, 256, 3, 0xB400, 0xACE1),
        (SCRAMBLE, 130, 4, SCRAMBLER_80211, 0),
    ], first=[load_job(20, 0, base)], beats_in=words_to_beats(pack_bits(data)))

    code = generator_word(CODE_80211)
    lte = generator_word(CODE_LTE)
    case.require(np.array_equal(bmu_alone(data, ENCODE, 100, 0, code, puncture_word(1, 0b11)),
                                convolutional_encode(data[:100], CODE_80211)), "rate 1/2 encode")
    phase([
        (ENCODE, 100, 0, code, puncture_word(1, 0b11)),
        (ENCODE, 101, 1, code, puncture_word(2, 0b0111)),
        (ENCODE, 288, 2, code, puncture_word(3, 0b100111)),
        (ENCODE, 150, 4, lte, puncture_word(1, 0b111)),
        (ENCODE, 77, 5, lte, puncture_word(4, 0x801)),
        (ENCODE, 1, 6, code, puncture_word(1, 0b11)),
        (ENCODE, 500, 7, code, puncture_word(4, 0x0F5)),
    ])

    # 802.11 first permutation for 48 coded bits a symbol
    k = np.arange(48)
    permuted = np.empty(48, dtype=np.int64)
    permuted[3 * (k % 16) + k // 16] = data[:48]
    case.require(np.array_equal(bmu_alone(data, INTERLEAVE, 48, 0, interleave_word(3, 16), 0), permuted),
                 "interleaver")
    phase([
        (INTERLEAVE, 96, 0, interleave_word(3, 16), 0),
        (INTERLEAVE, 192, 1, interleave_word(12, 16), 0),
        (INTERLEAVE, 768, 2, interleave_word(16, 24), 0),
        (INTERLEAVE, 5, 8, interleave_word(1, 1), 0),
        (INTERLEAVE, 70, 9, interleave_word(5, 7), 0),
        (INTERLEAVE, 32, 10, interleave_word(16, 1), 0),
    ])

    # Random taps with lags 1 and 16, drawn until every lag of 1 to 31 has a one in some impulse response
    masks = []
    reached = np.zeros(31, dtype=bool)
    draws = 0
    while not reached.all() and draws < 100:
        draws += 1
        taps = int(rng.integers(0, 1 << 16)) | 0x8001
        response = scramble(np.zeros(31, dtype=np.int64), taps, 1).astype(bool)
        if np.any(response & ~reached):
            masks.append(taps)
            reached |= response
    case.require(reached.all() and len(masks) <= 12, "tap masks do not reach every lag")
    phase([(SCRAMBLE, int(rng.integers(320, 640)), index % 8, taps, int(rng.integers(1, 1 << 16)))
           for index, taps in enumerate(masks)])

    # Outputs of whole words, each followed by a filled word that must keep its contents
    jobs = [
        (SCRAMBLE, 256, 1, SCRAMBLER_80211, 0x2B),
        (ENCODE, 64, 2, code, puncture_word(1, 0b11)),
        (ENCODE, 96, 3, code, puncture_word(3, 0b100111)),
        (INTERLEAVE, 384, 4, interleave_word(16, 24), 0),
        (INTERLEAVE, 128, 6, interleave_word(1, 4), 0),
    ]
    filled = sum(-(-len(bmu_alone(data, *job)) // 128) + 1 for job in jobs)
    case.require(all(len(bmu_alone(data, *job)) % 128 == 0 for job in jobs), "output not whole words")
    pattern = rng.integers(0, 1 << 32, (filled, 4), dtype=np.uint64)
    phase(jobs, first=[load_job(filled, 1, results)], beats_in=words_to_beats(pattern), gap=1)
    return case


def metric_words(metrics):
    """Pack steps of eight branch metrics as the bm kernel writes them, two steps a word."""
    halves = np.bitwise_or.reduce(np.asarray(metrics, dtype=np.uint64) << BYTE_SHIFTS, axis=1)
    samples = np.stack([halves & 0xFFFFFFFF, halves >> np.uint64(32)], axis=1)
    return samples.reshape(-1, 4)


def second_metric_without_bit1(states):
    """Fault for the search: bit 1 of the second candidate's branch metric is lost at the given old states."""
    def stored(old, bit, branch):
        return np.where(np.isin(old, states), branch & ~2, branch)
    return stored


def acs_ties():
    case = Case("acs_ties", 6)
    rng = case.rng

    # Hand-made metrics of 0 to 3 leave near-ties all over the trellis. A block is kept when clearing bit 1 of
    # the second candidate's stored metric, at one old state or at the states of one lane at two or four lanes,
    # changes decoded bits where no kept block did.
    targets = [[state] for state in range(32)]
    for lanes in (2, 4):
        targets += [[state for state in range(32) if (state >> 1) % lanes == lane] for lane in range(lanes)]
    remaining = list(range(len(targets)))
    blocks = []
    draws = 0
    while remaining and draws < 40:
        generators = (CODE_80211, CODE_LTE)[draws % 2]
        draws += 1
        metrics = np.zeros((64, 8), dtype=np.int64)
        metrics[:, :1 << len(generators)] = rng.integers(0, 4, (64, 1 << len(generators)))
        decoded, _ = acs(metrics, generators, False)
        shown = [target for target in remaining if not np.array_equal(
            acs(metrics, generators, False, stored_branch1=second_metric_without_bit1(targets[target]))[0], decoded)]
        if shown:
            blocks.append((metrics, generators))
            remaining = [target for target in remaining if target not in shown]
    case.require(not remaining and len(blocks) <= 4, "near-tie search kept %d blocks" % len(blocks))

    # Metrics loaded straight into set 0, 32 words a block, decoded bits to consecutive words of set 1
    descriptors = [load_job(32 * len(blocks), 0, 200)]
    for index, (metrics, generators) in enumerate(blocks):
        descriptors.append(acs_job(64, 0, 200 + 32 * index, 40 + index, generators))
    descriptors.append(unload_job(len(blocks), 1, 40))
    case.phase(descriptors, words_to_beats(np.concatenate([metric_words(metrics) for metrics, _ in blocks])))
    return case


def acs_rate3():
    case = Case("acs_rate3", 5)
    rng = case.rng
    model = case.model

    message = message_bits(rng, 64, (64,))
    soft = channel(convolutional_encode(message, CODE_LTE).reshape(-1, 3), 24, 12, rng)
    case.phase([load_job(16, 0, 0), bm_job(16, 0, 0, 0, rate3=True), acs_job(64, 1, 0, 300, CODE_LTE),
                unload_job(1, 0, 300)], words_to_beats(soft_words(soft, rng)))
    case.require(np.array_equal(model.read_bits(0, 300, 64), message), "64 steps did not decode")
    case.phase([unload_job(32, 1, 0)])

    message = message_bits(rng, 1024, (1024,))
    soft = channel(convolutional_encode(message, CODE_LTE).reshape(-1, 3), 24, 12, rng)
    case.require(np.sum((soft > 0) != convolutional_encode(message, CODE_LTE).reshape(-1, 3)) > 0,
                 "channel made no hard errors")
    case.phase([load_job(256, 0, 0), bm_job(256, 0, 0, 0, rate3=True),
                acs_job(1024, 1, 0, 300, CODE_LTE, known_start=True), unload_job(8, 0, 300)],
               words_to_beats(soft_words(soft, rng)))
    case.require(np.array_equal(model.read_bits(0, 300, 1024), message), "1,024 steps did not decode")
    case.require(model.stats["acs_metric"] >= 4096, "path metrics never wrapped")
    return case


README = """\
.. Generated by model/gen_cases.py, do not edit.

Test cases
==========

Each folder holds one case for the testbench, generated by the reference
model. Regenerate all of them with ``python3 model/gen_cases.py`` from the
top of the repository. The generator uses fixed seeds, so a rerun gives the
same files.

.. list-table::
   :header-rows: 1

   * - File
     - Lines
   * - ``config.memh``
     - 512 configuration words, descriptor d word i on line 8d + i
   * - ``twiddle.memh``
     - 256 twiddle rows of 64 bits
   * - ``in.memh``
     - 64-bit beats for the sample stream, all phases in order
   * - ``out.memh``
     - 64-bit beats expected on the result stream, all phases in order
   * - ``meta.memh``
     - phases, descriptors, twiddle flag, then eight words a phase

The eight words of a phase are the start descriptor, the beats in, the beats
out, the check flags, and the expected ``CMAC_RE``, ``CMAC_IM``, ``BMU_BITS``
and ``LAST_INDEX``. Check flag bit 0 compares the cmac registers, bit 1
compares ``BMU_BITS``, bit 2 marks the timed FFT, and bits 3 and 4 mark the
acs of 256 and 512 steps. An empty stream file holds one zero line. Every
phase has at most one unload, and it is the last to produce beats.

.. list-table::
   :header-rows: 1

   * - Case
     - Content
   * - ``workload``
     - load of 2,048 samples, timed FFT of 2,048 points, cmac over the result,
       bit-reversed unload, rate 1/2 bm, timed acs of 256 and 512 steps from a
       known start on a noisy 133/171 message, scramble, rate 3/4 encode and
       interleave of the decoded bits
   * - ``fft_small``
     - N = 64 forward (x[33] alone, then random) and inverse, N = 128 forward,
       N = 2,048 inverse, with rounding ties
   * - ``fullscale``
     - saturating cmac of -1 - j, FFT butterflies at W^256 with near full-scale
       operands, inverse FFT of 2,048 full-scale samples, acs on full-scale
       noise and on full-strength zeros from a known start
   * - ``bmu``
     - scramble, encode with puncturing at rates 1/2, 2/3, 3/4 and 1/3, and
       interleave, with 802.11 parameters, single bits and wrapping offsets,
       random 16-bit tap masks whose impulse responses reach every lag of 1 to
       31, and outputs of whole words that must leave the next word alone
   * - ``acs_rate3``
     - rate 1/3 bm and acs with 133/171/165 over 64 and 1,024 steps
   * - ``acs_ties``
     - acs of 64 steps at rates 1/2 and 1/3 on hand-made metrics of 0 to 3,
       loaded without a bm kernel, chosen so that a stored metric off by 2 at
       any old state changes the decoded bits
"""


def main():
    parser = argparse.ArgumentParser(description="Generate the bench cases from the reference model.")
    parser.add_argument("--out", default=CASES, help="folder for the cases (default tests/cases)")
    root = parser.parse_args().out
    os.makedirs(root, exist_ok=True)
    with open(os.path.join(root, "README.rst"), "w") as readme:
        readme.write(README)

    print("%-10s %6s %6s %8s %8s %8s" % ("case", "phases", "descr", "in", "out", "cycles"))
    for build in (workload, fft_small, fullscale, bmu, acs_rate3, acs_ties):
        case = build()
        case.write(root)
        print(case.summary())


if __name__ == "__main__":
    main()
