import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import bcp_model  # noqa: E402

SCRAMBLE, ENCODE, INTERLEAVE = range(3)
BMU_OPCODE = 6


# REFERENCE

def parity(value):
    return bin(value).count("1") & 1


def scramble(bits, taps, seed):
    state = seed
    out = []
    for bit in bits:
        x = parity(taps & state)
        out.append(bit ^ x)
        state = ((state << 1) | x) & 0xFFFF
    return out


def encode(bits, generators, period, mask):
    k = len(generators)
    state = 0
    out = []
    for n, bit in enumerate(bits):
        window = (state << 1) | bit
        for i, generator in enumerate(generators):
            if (mask >> ((n % period) * k + i)) & 1:
                out.append(parity(window & generator))
        state = window & 63
    return out


def interleave(bits, rows, cols):
    out = []
    for base in range(0, len(bits), rows * cols):
        for c in range(cols):
            for r in range(rows):
                out.append(bits[base + r * cols + c])
    return out


# CASES

def pack(bits):
    words = []
    for base in range(0, len(bits), 128):
        value = 0
        for i, bit in enumerate(bits[base:base + 128]):
            value |= bit << i
        words.append(value)
    return words


def descriptor(operation, count, word3, word4):
    words = [BMU_OPCODE | (operation << 16), count, 0, word3, word4, 0, 0, 0]
    return sum(w << (32 * i) for i, w in enumerate(words))


def expected(operation, bits, word3, word4):
    if operation == SCRAMBLE:
        mine = scramble(bits, word3 & 0xFFFF, word4 & 0xFFFF)
        model = bcp_model.scramble(bits, word3 & 0xFFFF, word4 & 0xFFFF)
    elif operation == ENCODE:
        third = (word3 >> 24) & 1
        generators = [word3 & 0x7F, (word3 >> 8) & 0x7F] + ([(word3 >> 16) & 0x7F] if third else [])
        period = (word4 >> 12) & 0xF
        mine = encode(bits, generators, period, word4 & 0xFFF)
        model = bcp_model.encode(bits, bcp_model.generators_from(word3, bool(third)), period, word4 & 0xFFF)
    else:
        rows, cols = word3 & 0x1F, (word3 >> 8) & 0x1F
        mine = interleave(bits, rows, cols)
        model = bcp_model.interleave(bits, rows, cols)
    if list(mine) != [int(b) for b in model]:
        raise SystemExit("reference and project model disagree")
    return mine


def cases(rng):
    g80211 = 0x6D | (0x4F << 8)
    glte = g80211 | (0x57 << 16) | (1 << 24)

    def randbits(count):
        return [rng.getrandbits(1) for _ in range(count)]

    yield "scramble 802.11 1000", SCRAMBLE, 1000, 0x0048, 0x5D
    yield "scramble count 1", SCRAMBLE, 1, 0x0048, 0x7F
    for count in (31, 32, 33, 127, 128, 129, 160, 4103):
        yield f"scramble count {count}", SCRAMBLE, count, rng.getrandbits(16), rng.getrandbits(16)
    yield "scramble all taps", SCRAMBLE, 300, 0xFFFF, 0xFFFF
    yield "scramble lag 1 only", SCRAMBLE, 200, 0x0001, 0x0001
    yield "scramble lag 16 only", SCRAMBLE, 200, 0x8000, 0x8001
    yield "scramble no taps", SCRAMBLE, 96, 0x0000, 0xBEEF
    yield "scramble zero seed", SCRAMBLE, 130, 0x0048, 0x0000
    yield "scramble full set", SCRAMBLE, 65536, 0xB400, 0xACE1

    yield "encode 802.11 rate 1/2", ENCODE, 1000, g80211, (1 << 12) | 0b11
    yield "encode 802.11 rate 2/3", ENCODE, 1001, g80211, (2 << 12) | 0b0111
    yield "encode 802.11 rate 3/4", ENCODE, 2000, g80211, (3 << 12) | 0b100111
    yield "encode 802.11 rate 3/4 count 1", ENCODE, 1, g80211, (3 << 12) | 0b100111
    yield "encode LTE rate 1/3", ENCODE, 999, glte, (1 << 12) | 0b111
    yield "encode rate 1/3 count 1", ENCODE, 1, glte, (1 << 12) | 0b111
    yield "encode rate 1/3 long", ENCODE, 21845, glte, (1 << 12) | 0b111
    yield "encode rate 1/2 long", ENCODE, 32768, g80211, (1 << 12) | 0b11
    yield "encode no kept bits", ENCODE, 100, g80211, (4 << 12)
    for count in (31, 32, 33, 95, 96, 97):
        yield f"encode rate 3/4 count {count}", ENCODE, count, g80211, (3 << 12) | 0b100111
    for trial in range(24):
        third = trial % 2
        period = 1 + (trial // 2) % 4
        k = 2 + third
        mask = (rng.getrandbits(period * k) | rng.getrandbits(12) << (period * k)) & 0xFFF
        word3 = rng.getrandbits(7) | (rng.getrandbits(7) << 8) | (rng.getrandbits(7) << 16) | (third << 24)
        count = rng.choice([1, 2, 3, 5, 31, 33, 64, 100, 257, 1000, 3001])
        yield f"encode random {trial} P {period} k {k}", ENCODE, count, word3, (period << 12) | mask

    yield "interleave 802.11 3 x 16", INTERLEAVE, 48 * 20, 3 | (16 << 8), 0
    yield "interleave 16 x 3", INTERLEAVE, 48 * 21, 16 | (3 << 8), 0
    yield "interleave 16 x 24", INTERLEAVE, 384 * 7, 16 | (24 << 8), 0
    yield "interleave 12 x 16", INTERLEAVE, 192 * 5, 12 | (16 << 8), 0
    yield "interleave 5 x 7", INTERLEAVE, 35 * 13, 5 | (7 << 8), 0
    yield "interleave one block 16 x 24", INTERLEAVE, 384, 16 | (24 << 8), 0
    yield "interleave R 1", INTERLEAVE, 24 * 9, 1 | (24 << 8), 0
    yield "interleave C 1", INTERLEAVE, 16 * 5, 16 | (1 << 8), 0
    yield "interleave 1 x 1", INTERLEAVE, 77, 1 | (1 << 8), 0
    yield "interleave 2 x 2", INTERLEAVE, 4 * 40, 2 | (2 << 8), 0
    yield "interleave C 24 R 2", INTERLEAVE, 48 * 9, 2 | (24 << 8), 0
    for trial in range(12):
        rows, cols = rng.randint(2, 16), rng.randint(2, 24)
        blocks = rng.randint(1, max(1, 3000 // (rows * cols)))
        yield f"interleave random {rows} x {cols}", INTERLEAVE, rows * cols * blocks, rows | (cols << 8), 0


# Each case is a line 'descriptor input_words output_words output_bits', then the input words
# and the expected output words, one 128-bit word a line in hex.
def main():
    parser = argparse.ArgumentParser(description="Write the bmu unit test vectors.")
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    lines = []
    total = 0
    for index, (name, operation, count, word3, word4) in enumerate(cases(rng)):
        bits = [rng.getrandbits(1) for _ in range(count)]
        out = expected(operation, bits, word3, word4)
        inputs = pack(bits)
        outputs = pack(out)
        lines.append(f"{descriptor(operation, count, word3, word4):064x} {len(inputs)} {len(outputs)} {len(out)}")
        lines.extend(f"{w:032x}" for w in inputs)
        lines.extend(f"{w:032x}" for w in outputs)
        print(f"case {index}: {name}")
        total += 1
    args.output.write_text(f"{total}\n" + "\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
