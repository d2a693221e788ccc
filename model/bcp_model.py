import dataclasses
from collections import Counter, deque

import numpy as np


SET_WORDS = 512
BANK_ROWS = 256
TWIDDLE_ENTRIES = 512
DESCRIPTORS = 64
DESCRIPTOR_WORDS = 8

LOAD, UNLOAD, FFT, CMAC, BM, ACS, BMU = range(7)
SCRAMBLE, ENCODE, INTERLEAVE = range(3)

G0_80211 = 0x6D
G1_80211 = 0x4F
G2_LTE = 0x57
SCRAMBLER_80211 = 0x0048

METRIC_MODULUS = 4096
KNOWN_START_METRIC = 1024
CANDIDATE_LIMIT = 2048
TRACEBACK_BLOCK = 32
TRACEBACK_REACH = 95
SURVIVOR_WORDS = 128
BYTE_SHIFTS = np.arange(0, 64, 8, dtype=np.uint64)


class ModelError(Exception):
    pass


# BIT FUNCTIONS

def parity(value):
    return bin(value).count("1") & 1


def parity_array(values):
    values = np.asarray(values, dtype=np.int64)
    result = np.zeros_like(values)
    for bit in range(64):
        result ^= (values >> bit) & 1
    return result


def bit_reverse(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def bit_reverse_array(values, bits):
    values = np.asarray(values, dtype=np.int64)
    result = np.zeros_like(values)
    for bit in range(bits):
        result |= ((values >> bit) & 1) << (bits - 1 - bit)
    return result


def to_signed(values, bits):
    values = np.asarray(values, dtype=np.int64) & ((1 << bits) - 1)
    return values - (((values >> (bits - 1)) & 1) << bits)


# SAMPLE FORMAT

def pack_samples(real, imag):
    real = np.asarray(real, dtype=np.int64)
    imag = np.asarray(imag, dtype=np.int64)
    return ((real & 0xFFFF) | ((imag & 0xFFFF) << 16)).astype(np.uint32)


def unpack_samples(samples):
    samples = np.asarray(samples, dtype=np.int64)
    return to_signed(samples, 16), to_signed(samples >> 16, 16)


def words_to_beats(words):
    words = np.asarray(words, dtype=np.uint64).reshape(-1, 2)
    return [int(low) | (int(high) << 32) for low, high in words]


def beats_to_words(beats):
    samples = []
    for beat in beats:
        samples += [beat & 0xFFFFFFFF, beat >> 32]
    return np.array(samples, dtype=np.uint32).reshape(-1, 4)


# Stream bit n is bit n mod 128 of word n / 128, a partial word padded with zeros
def pack_bits(bits):
    padded = np.zeros(-(-len(bits) // 128) * 128, dtype=np.uint32)
    padded[:len(bits)] = bits
    samples = np.bitwise_or.reduce(padded.reshape(-1, 32) << np.arange(32, dtype=np.uint32), axis=1)
    return samples.reshape(-1, 4)


def unpack_bits(words, count):
    bits = (np.asarray(words, dtype=np.uint32).reshape(-1, 1) >> np.arange(32, dtype=np.uint32)) & 1
    return bits.reshape(-1)[:count].astype(np.int64)


# TWIDDLE TABLE

def round_half_away(values):
    values = np.asarray(values, dtype=np.float64)
    return (np.sign(values) * np.floor(np.abs(values) + 0.5)).astype(np.int64)


def twiddle_entries():
    angle = 2 * np.pi * np.arange(TWIDDLE_ENTRIES) / 2048
    real = 32767 * np.cos(angle)
    imag = -32767 * np.sin(angle)

    # A part within 1e-6 of a half would make the double-precision rounding doubtful
    for part in (real, imag):
        fraction = np.abs(part) - np.floor(np.abs(part))
        if np.any(np.abs(fraction - 0.5) < 1e-6):
            raise ModelError("twiddle part too close to a rounding tie")

    return round_half_away(real), round_half_away(imag)


def twiddle_rows(entries):
    packed = pack_samples(*entries).astype(np.uint64)
    return [int(packed[2 * row]) | (int(packed[2 * row + 1]) << 32) for row in range(TWIDDLE_ENTRIES // 2)]


def entries_from_rows(rows):
    samples = []
    for row in rows:
        samples += [row & 0xFFFFFFFF, row >> 32]
    return unpack_samples(samples)


def twiddle(k, inverse, entries):
    k = np.asarray(k, dtype=np.int64)
    stored_real = entries[0][k & 511]
    stored_imag = entries[1][k & 511]

    # W^(k+512) = W^k x (-j)
    upper = k >= 512
    real = np.where(upper, stored_imag, stored_real)
    imag = np.where(upper, -stored_real, stored_imag)

    if inverse:
        imag = -imag
    return real, imag


# LANE ARITHMETIC

def check_guard_bits(values, bits=34):
    limit = 1 << (bits - 1)
    if np.max(values) >= limit or np.min(values) < -limit:
        raise ModelError("value exceeds %d-bit two's complement" % bits)


def round_shift16(values, stats=None):
    values = np.asarray(values, dtype=np.int64)
    quotient = values >> 16
    remainder = values & 0xFFFF
    tie = remainder == 0x8000
    odd = (quotient & 1) == 1
    rounded = quotient + ((remainder > 0x8000) | (tie & odd))
    result = np.clip(rounded, -32768, 32767)

    if stats is not None:
        stats["tie_odd"] += int(np.sum(tie & odd))
        stats["tie_even"] += int(np.sum(tie & ~odd))
        stats["saturate_high"] += int(np.sum(rounded > 32767))
        stats["saturate_low"] += int(np.sum(rounded < -32768))
    return result


def butterfly(a_real, a_imag, b_real, b_imag, w_real, w_imag, stats=None):
    a_real, a_imag, b_real, b_imag, w_real, w_imag = (
        np.asarray(value, dtype=np.int64) for value in (a_real, a_imag, b_real, b_imag, w_real, w_imag))

    product_real = w_real * b_real - w_imag * b_imag
    product_imag = w_real * b_imag + w_imag * b_real

    sums = ((a_real << 15) + product_real, (a_imag << 15) + product_imag,
            (a_real << 15) - product_real, (a_imag << 15) - product_imag)
    for value in (product_real, product_imag) + sums:
        check_guard_bits(value)

    return tuple(round_shift16(value, stats) for value in sums)


# FFT

def fft_stage(real, imag, stage, log2n, inverse, entries, stats=None):
    n = 1 << log2n
    span = n >> (stage + 1)
    position = np.arange(n)
    top = position[(position & span) == 0]
    bottom = top + span
    group = top // (2 * span)
    k = bit_reverse_array(group, stage) * span * (2048 // n)
    w_real, w_imag = twiddle(k, inverse, entries)

    u_real, u_imag, v_real, v_imag = butterfly(real[..., top], imag[..., top], real[..., bottom],
                                               imag[..., bottom], w_real, w_imag, stats)

    out_real = np.empty_like(real)
    out_imag = np.empty_like(imag)
    out_real[..., top], out_imag[..., top] = u_real, u_imag
    out_real[..., bottom], out_imag[..., bottom] = v_real, v_imag
    return out_real, out_imag


def fft_stages(real, imag, inverse, entries, stats=None):
    real = np.asarray(real, dtype=np.int64)
    imag = np.asarray(imag, dtype=np.int64)
    n = real.shape[-1]
    log2n = n.bit_length() - 1
    if n != 1 << log2n or not 6 <= log2n <= 11:
        raise ModelError("fft length must be 64 to 2,048")

    outputs = []
    for stage in range(log2n):
        real, imag = fft_stage(real, imag, stage, log2n, inverse, entries, stats)
        outputs.append((real, imag))
    return outputs


def fft_natural(real, imag, inverse, entries, stats=None):
    """Transform in natural frequency order, for checks."""
    out_real, out_imag = fft_stages(real, imag, inverse, entries, stats)[-1]
    n = out_real.shape[-1]
    order = bit_reverse_array(np.arange(n), n.bit_length() - 1)
    return out_real[..., order], out_imag[..., order]


# CMAC

def saturate32(value, stats=None):
    if stats is not None:
        stats["accumulate_high"] += int(value > 2**31 - 1)
        stats["accumulate_low"] += int(value < -2**31)
    return max(-2**31, min(2**31 - 1, value))


def cmac_sum(x_real, x_imag, y_real, y_imag, conjugate, stats=None):
    x_real, x_imag, y_real, y_imag = (np.asarray(value, dtype=np.int64) for value in (x_real, x_imag, y_real, y_imag))
    if conjugate:
        y_imag = -y_imag

    product_real = x_real * y_real - x_imag * y_imag
    product_imag = x_real * y_imag + x_imag * y_real
    check_guard_bits(product_real)
    check_guard_bits(product_imag)

    # Partial sums by n mod 4, each saturated after every add
    partial_real = [0] * 4
    partial_imag = [0] * 4
    for n in range(len(product_real)):
        lane = n % 4
        partial_real[lane] = saturate32(partial_real[lane] + int(product_real[n]), stats)
        partial_imag[lane] = saturate32(partial_imag[lane] + int(product_imag[n]), stats)

    real = saturate32(saturate32(partial_real[0] + partial_real[1], stats)
                      + saturate32(partial_real[2] + partial_real[3], stats), stats)
    imag = saturate32(saturate32(partial_imag[0] + partial_imag[1], stats)
                      + saturate32(partial_imag[2] + partial_imag[3], stats), stats)
    return real, imag


# BRANCH METRICS

def clip_level(rate3):
    return 28 if rate3 else 42


def branch_metrics(soft, rate3):
    """Metrics (steps x 8) from soft symbols (steps x 3, signed)."""
    coded_bits = 3 if rate3 else 2
    clip = clip_level(rate3)
    soft = np.clip(np.asarray(soft, dtype=np.int64)[:, :coded_bits], -clip, clip)

    metrics = np.zeros((len(soft), 8), dtype=np.int64)
    for codeword in range(1 << coded_bits):
        for bit in range(coded_bits):
            if (codeword >> bit) & 1:
                metrics[:, codeword] += clip - soft[:, bit]
            else:
                metrics[:, codeword] += clip + soft[:, bit]
    return metrics


# CONVOLUTIONAL CODE

def codeword(state, bit, generators):
    window = (state << 1) | bit
    return sum(parity(window & generator) << index for index, generator in enumerate(generators))


def convolutional_encode(bits, generators):
    """Plain encoder from state 0, coded bits of each input bit in generator order."""
    state = 0
    coded = []
    for bit in bits:
        window = (state << 1) | int(bit)
        coded += [parity(window & generator) for generator in generators]
        state = window & 63
    return np.array(coded, dtype=np.int64)


# ADD-COMPARE-SELECT AND TRACEBACK

def acs(metrics, generators, known_start, stats=None, stored_branch1=None):
    """Decoded bits and decision words; generators holds two or three tap masks.

    stored_branch1, for fault searches, maps (old states j, input bit, branch metrics of j + 32) to the metrics
    that go into the stored second candidate, while the decision keeps the true ones.
    """
    steps = len(metrics)
    if steps % TRACEBACK_BLOCK or not 64 <= steps <= 1024:
        raise ModelError("acs steps must be a multiple of 32 from 64 to 1,024")

    old = np.arange(32)
    codes = np.array([[codeword(state, bit, generators) for bit in (0, 1)] for state in range(64)])

    # 12-bit metrics beside the unwrapped ones
    true_metric = np.zeros(64, dtype=np.int64)
    if known_start:
        true_metric[1:] = KNOWN_START_METRIC
    metric = true_metric % METRIC_MODULUS

    survivor = [0] * SURVIVOR_WORDS
    decisions = []
    bits = []

    # A step reads only the old metrics and writes only new ones, as the ping-pong file of the RTL does, so the
    # order in which the lanes update the states within a step does not show.
    for step in range(steps):
        branch = np.asarray(metrics[step], dtype=np.int64)
        new_metric = np.empty(64, dtype=np.int64)
        new_true = np.empty(64, dtype=np.int64)
        word = 0

        for bit in (0, 1):
            branch0 = branch[codes[old, bit]]
            branch1 = branch[codes[old + 32, bit]]
            candidate0 = (metric[old] + branch0) % METRIC_MODULUS
            candidate1 = (metric[old + 32] + branch1) % METRIC_MODULUS
            decision = to_signed(candidate0 - candidate1, 12) > 0

            # Design review DR-9: the modulo compare holds only below 2,048
            true0 = true_metric[old] + branch0
            true1 = true_metric[old + 32] + branch1
            difference = np.abs(true0 - true1)
            if np.any(difference >= CANDIDATE_LIMIT):
                raise AssertionError("acs step %d: candidate difference %d breaks DR-9"
                                     % (step, int(difference.max())))

            if stored_branch1 is not None:
                candidate1 = (metric[old + 32] + stored_branch1(old, bit, branch1)) % METRIC_MODULUS

            state = 2 * old + bit
            new_metric[state] = np.where(decision, candidate1, candidate0)
            new_true[state] = np.where(decision, true1, true0)
            word |= sum(1 << int(n) for n in state[decision])

            if stats is not None:
                stats["acs_difference"] = max(stats["acs_difference"], int(difference.max()))

        metric = new_metric
        true_metric = new_true
        survivor[step % SURVIVOR_WORDS] = word
        decisions.append(word)
        if stats is not None:
            stats["acs_metric"] = max(stats["acs_metric"], int(true_metric.max()))

        # Each block is traced back as soon as its start step is written
        while len(bits) < steps and traceback_start(len(bits), steps) == step:
            bits += traceback_block(survivor, len(bits), step)

    return np.array(bits, dtype=np.int64), decisions


def traceback_start(first, steps):
    return min(first + TRACEBACK_REACH, steps - 1)


def traceback_block(survivor, first, start):
    """Bits of steps first to first + 31, traced back from state 0 at step start."""
    state = 0
    bits = []
    for step in range(start, first - 1, -1):
        if step < first + TRACEBACK_BLOCK:
            bits.append(state & 1)
        state = (state >> 1) | (((survivor[step % SURVIVOR_WORDS] >> state) & 1) << 5)
    return bits[::-1]


# BIT MANIPULATION

def scramble(bits, taps, seed):
    register = seed & 0xFFFF
    out = np.empty(len(bits), dtype=np.int64)
    for n, bit in enumerate(bits):
        sequence = parity(taps & register)
        out[n] = int(bit) ^ sequence
        register = ((register << 1) | sequence) & 0xFFFF
    return out


def encode(bits, generators, period, mask):
    if not 1 <= period <= 4:
        raise ModelError("puncturing period must be 1 to 4")
    coded_bits = len(generators)
    state = 0
    out = []
    for n, bit in enumerate(bits):
        window = (state << 1) | int(bit)
        for index, generator in enumerate(generators):
            if (mask >> ((n % period) * coded_bits + index)) & 1:
                out.append(parity(window & generator))
        state = window & 63
    return np.array(out, dtype=np.int64)


def interleave(bits, rows, columns):
    block = rows * columns
    if not 1 <= rows <= 16 or not 1 <= columns <= 24 or len(bits) % block:
        raise ModelError("interleave needs 1 to 16 rows, 1 to 24 columns and whole blocks")
    bits = np.asarray(bits, dtype=np.int64).reshape(-1, rows, columns)
    return bits.transpose(0, 2, 1).reshape(-1)


# DESCRIPTORS

@dataclasses.dataclass
class Descriptor:
    opcode: int
    irq: bool = False
    chain: bool = False
    successor: int = 0
    source_set: int = 0
    destination_set: int = 0
    flags: int = 0
    count: int = 0
    source_offset: int = 0
    destination_offset: int = 0
    parameters: tuple = (0, 0, 0, 0, 0)

    def encode(self):
        parameters = list(self.parameters) + [0] * (5 - len(self.parameters))
        return [
            (self.opcode & 0xF) | (int(self.irq) << 4) | (int(self.chain) << 5) | ((self.successor & 63) << 6)
            | ((self.source_set & 1) << 12) | ((self.destination_set & 1) << 13) | ((self.flags & 0xFF) << 16),
            self.count & 0x1FFFF,
            (self.source_offset & 511) | ((self.destination_offset & 511) << 16),
        ] + [value & 0xFFFFFFFF for value in parameters]

    @classmethod
    def decode(cls, words):
        return cls(
            opcode=words[0] & 0xF,
            irq=bool((words[0] >> 4) & 1),
            chain=bool((words[0] >> 5) & 1),
            successor=(words[0] >> 6) & 63,
            source_set=(words[0] >> 12) & 1,
            destination_set=(words[0] >> 13) & 1,
            flags=(words[0] >> 16) & 0xFF,
            count=words[1] & 0x1FFFF,
            source_offset=words[2] & 511,
            destination_offset=(words[2] >> 16) & 511,
            parameters=tuple(words[3:8]),
        )


def generators_from(word, rate3):
    generators = [word & 0x7F, (word >> 8) & 0x7F]
    if rate3:
        generators.append((word >> 16) & 0x7F)
    return generators


# BANK SETS AND KERNELS

class Bcp:
    def __init__(self):
        self.banks = np.zeros((4, BANK_ROWS, 4), dtype=np.uint32)
        self.written = np.zeros((4, BANK_ROWS), dtype=bool)
        self.twiddle = None
        self.config = [0] * (DESCRIPTORS * DESCRIPTOR_WORDS)
        self.cmac_real = 0
        self.cmac_imag = 0
        self.bmu_bits = 0
        self.last_index = 0
        self.stream_in = deque()
        self.stream_out = []
        self.stats = Counter()

    # host writes
    def write_twiddle(self, rows):
        self.twiddle = entries_from_rows(rows)

    def write_descriptor(self, index, descriptor):
        words = descriptor.encode()
        self.config[DESCRIPTOR_WORDS * index:DESCRIPTOR_WORDS * (index + 1)] = words

    # word w of a set lies in bank parity(w), row w >> 1
    @staticmethod
    def locate(set_index, words):
        words = np.asarray(words, dtype=np.int64) % SET_WORDS
        return 2 * set_index + parity_array(words), words >> 1

    def read_words(self, set_index, offset, count):
        bank, row = self.locate(set_index, offset + np.arange(count))
        if not np.all(self.written[bank, row]):
            raise ModelError("read of a word that was never written (set %d)" % set_index)
        return self.banks[bank, row].copy()

    def write_words(self, set_index, offset, words):
        words = np.asarray(words, dtype=np.uint32).reshape(-1, 4)
        if len(words) > SET_WORDS:
            raise ModelError("write longer than a set")
        bank, row = self.locate(set_index, offset + np.arange(len(words)))
        self.banks[bank, row] = words
        self.written[bank, row] = True

    def read_samples(self, set_index, offset, count):
        return unpack_samples(self.read_words(set_index, offset, count).reshape(-1))

    def read_bits(self, set_index, offset, count):
        return unpack_bits(self.read_words(set_index, offset, -(-count // 128)), count)

    def write_bits(self, set_index, offset, bits):
        self.write_words(set_index, offset, pack_bits(bits))

    # chain
    def start(self, index):
        finished = []
        while True:
            words = self.config[DESCRIPTOR_WORDS * index:DESCRIPTOR_WORDS * (index + 1)]
            descriptor = Descriptor.decode(words)
            if descriptor.opcode >= 7:
                break
            self.run(descriptor)
            self.last_index = index
            finished.append(index)
            if not descriptor.chain:
                break
            index = descriptor.successor
        return finished

    def run(self, descriptor):
        kernels = {LOAD: self.load, UNLOAD: self.unload, FFT: self.fft, CMAC: self.cmac,
                   BM: self.bm, ACS: self.acs, BMU: self.bmu}
        kernels[descriptor.opcode](descriptor)

    @staticmethod
    def check_count(descriptor, low, high):
        if not low <= descriptor.count <= high:
            raise ModelError("count %d outside %d to %d" % (descriptor.count, low, high))

    # kernels
    def load(self, descriptor):
        self.check_count(descriptor, 1, 512)
        beats = [self.stream_in.popleft() for _ in range(2 * descriptor.count)]
        self.write_words(descriptor.destination_set, descriptor.destination_offset, beats_to_words(beats))

    def unload(self, descriptor):
        if descriptor.flags & 1:
            log2n = descriptor.parameters[0] & 0xF
            n = 1 << log2n
            samples = self.read_words(descriptor.source_set, 0, n // 4).reshape(-1)
            ordered = samples[bit_reverse_array(np.arange(n), log2n)]
            self.stream_out += words_to_beats(ordered)
        else:
            self.check_count(descriptor, 1, 512)
            words = self.read_words(descriptor.source_set, descriptor.source_offset, descriptor.count)
            self.stream_out += words_to_beats(words.reshape(-1))

    def fft(self, descriptor):
        if self.twiddle is None:
            raise ModelError("fft before the twiddle table was written")
        log2n = descriptor.parameters[0] & 0xF
        if not 6 <= log2n <= 11:
            raise ModelError("fft log2 N must be 6 to 11")
        n = 1 << log2n
        inverse = bool(descriptor.flags & 1)
        first = descriptor.source_set

        # Stage s reads set first ^ (s mod 2) and writes the other set
        real, imag = self.read_samples(first, 0, n // 4)
        for stage in range(log2n):
            real, imag = fft_stage(real, imag, stage, log2n, inverse, self.twiddle, self.stats)
            self.write_words(first ^ (stage % 2) ^ 1, 0, pack_samples(real, imag))

    def cmac(self, descriptor):
        self.check_count(descriptor, 1, 512)
        x_real, x_imag = self.read_samples(0, descriptor.source_offset, descriptor.count)
        y_real, y_imag = self.read_samples(1, descriptor.destination_offset, descriptor.count)
        self.cmac_real, self.cmac_imag = cmac_sum(x_real, x_imag, y_real, y_imag,
                                                  bool(descriptor.flags & 1), self.stats)

        target = descriptor.parameters[0]
        word = [self.cmac_real & 0xFFFFFFFF, self.cmac_imag & 0xFFFFFFFF, 0, 0]
        self.write_words((target >> 12) & 1, target & 511, word)

    def bm(self, descriptor):
        self.check_count(descriptor, 1, 256)
        rate3 = bool(descriptor.flags & 1)
        slots = self.read_words(descriptor.source_set, descriptor.source_offset, descriptor.count).reshape(-1)
        soft = to_signed(slots.reshape(-1, 1).astype(np.int64) >> np.array([0, 8, 16]), 8)

        metrics = branch_metrics(soft, rate3).astype(np.uint64)
        halves = np.bitwise_or.reduce(metrics << BYTE_SHIFTS, axis=1)
        samples = np.stack([halves & 0xFFFFFFFF, halves >> np.uint64(32)], axis=1).reshape(-1)
        self.write_words(descriptor.destination_set, descriptor.destination_offset, samples.reshape(-1, 4))

    def acs(self, descriptor):
        steps = descriptor.count
        rate3 = bool(descriptor.flags & 1)
        known_start = bool((descriptor.flags >> 1) & 1)
        generators = generators_from(descriptor.parameters[0], rate3)

        # Step t reads half t mod 2 of word offset + t / 2
        words = self.read_words(descriptor.source_set, descriptor.source_offset, -(-steps // 2))
        halves = words.reshape(-1, 2).astype(np.uint64)
        halves = (halves[:, 0] | (halves[:, 1] << np.uint64(32)))[:steps]
        metrics = ((halves.reshape(-1, 1) >> BYTE_SHIFTS) & np.uint64(0xFF)).astype(np.int64)

        bits, _ = acs(metrics, generators, known_start, self.stats)
        self.write_bits(descriptor.destination_set, descriptor.destination_offset, bits)

    def bmu(self, descriptor):
        self.check_count(descriptor, 1, 65536)
        operation = descriptor.flags & 3
        word3, word4 = descriptor.parameters[0], descriptor.parameters[1]
        bits = self.read_bits(descriptor.source_set, descriptor.source_offset, descriptor.count)

        if operation == SCRAMBLE:
            out = scramble(bits, word3 & 0xFFFF, word4 & 0xFFFF)
        elif operation == ENCODE:
            generators = generators_from(word3, bool((word3 >> 24) & 1))
            out = encode(bits, generators, (word4 >> 12) & 0xF, word4 & 0xFFF)
        elif operation == INTERLEAVE:
            out = interleave(bits, word3 & 0x1F, (word3 >> 8) & 0x1F)
        else:
            raise ModelError("bmu operation 3 is not defined")

        if len(out) == 0:
            raise ModelError("bmu job with no output bits")
        self.write_bits(descriptor.destination_set, descriptor.destination_offset, out)
        self.bmu_bits = len(out)
