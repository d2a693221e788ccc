"""Kernel programs for the core smoke test, with expected streams from the reference model."""
import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))
import bcp_model as bm  # noqa: E402


def random_words(rng, count, scale=16384):
    real = rng.integers(-scale, scale, size=4 * count)
    imag = rng.integers(-scale, scale, size=4 * count)
    return bm.pack_samples(real, imag).reshape(-1, 4)


def soft_words(rng, coded, rate3, noise=30):
    soft = np.where(coded == 1, 40, -40) + rng.integers(-noise, noise + 1, size=len(coded))
    soft = np.clip(soft, -128, 127) & 0xFF
    width = 3 if rate3 else 2
    soft = soft.reshape(-1, width)
    slots = soft[:, 0] | (soft[:, 1] << 8)
    if rate3:
        slots |= soft[:, 2] << 16
    padded = np.zeros(-(-len(slots) // 4) * 4, dtype=np.int64)
    padded[:len(slots)] = slots
    return padded.astype(np.uint32).reshape(-1, 4)


class Program:
    def __init__(self, seed):
        self.rng = np.random.default_rng(seed)
        self.model = bm.Bcp()
        self.rows = bm.twiddle_rows(bm.twiddle_entries())
        self.model.write_twiddle(self.rows)
        self.descriptors = []
        self.in_beats = []
        self.results = []

    def run(self, **fields):
        parameters = fields.pop("parameters", (0, 0, 0, 0, 0))
        descriptor = bm.Descriptor(parameters=parameters, **fields)
        self.model.run(descriptor)
        words = descriptor.encode() + [0] * (8 - len(descriptor.encode()))
        self.descriptors.append(words)
        self.results.append((self.model.cmac_real & 0xFFFFFFFF, self.model.cmac_imag & 0xFFFFFFFF,
                             self.model.bmu_bits))

    def load(self, set_index, offset, words):
        beats = bm.words_to_beats(np.asarray(words).reshape(-1))
        self.in_beats += beats
        self.model.stream_in.extend(beats)
        self.run(opcode=bm.LOAD, destination_set=set_index, destination_offset=offset, count=len(words))

    def unload(self, set_index, offset, count):
        self.run(opcode=bm.UNLOAD, source_set=set_index, source_offset=offset, count=count)

    def write(self, folder):
        os.makedirs(folder, exist_ok=True)
        with open(os.path.join(folder, "twiddle.hex"), "w") as handle:
            handle.writelines("%016x\n" % row for row in self.rows)
        with open(os.path.join(folder, "descriptors.hex"), "w") as handle:
            for words in self.descriptors:
                handle.write("".join("%08x" % word for word in reversed(words)) + "\n")
        with open(os.path.join(folder, "in_beats.hex"), "w") as handle:
            handle.writelines("%016x\n" % beat for beat in self.in_beats)
        with open(os.path.join(folder, "out_beats.hex"), "w") as handle:
            handle.writelines("%016x\n" % beat for beat in self.model.stream_out)
        with open(os.path.join(folder, "results.hex"), "w") as handle:
            handle.writelines("%08x%08x%08x\n" % result for result in self.results)
        with open(os.path.join(folder, "counts.txt"), "w") as handle:
            handle.write("%d %d %d\n" % (len(self.descriptors), len(self.in_beats), len(self.model.stream_out)))


def build(program, which):
    if which == "basic":
        program.load(0, 5, random_words(program.rng, 16))
        program.unload(0, 5, 16)
        program.load(1, 0, random_words(program.rng, 16))
        program.run(opcode=bm.UNLOAD, source_set=1, flags=1, parameters=(6,))
        program.run(opcode=bm.FFT, source_set=1, parameters=(6,))
        program.unload(1, 0, 16)
    if which in ("all", "fft"):
        program.load(0, 0, random_words(program.rng, 512))
        program.load(1, 0, random_words(program.rng, 512))
        program.run(opcode=bm.FFT, source_set=0, parameters=(11,))
        program.run(opcode=bm.UNLOAD, source_set=1, flags=1, parameters=(11,))
        program.unload(1, 5, 20)
        program.run(opcode=bm.FFT, source_set=1, flags=1, parameters=(6,))
        program.unload(1, 0, 16)
        program.run(opcode=bm.FFT, source_set=1, parameters=(7,))
        program.run(opcode=bm.UNLOAD, source_set=0, flags=1, parameters=(7,))
    if which in ("all", "cmac"):
        program.load(0, 500, random_words(program.rng, 40, 32768))
        program.load(1, 3, random_words(program.rng, 60))
        program.run(opcode=bm.CMAC, count=40, source_offset=500, destination_offset=3, parameters=(0x1000 | 77,))
        program.unload(1, 77, 1)
        program.run(opcode=bm.CMAC, flags=1, count=33, source_offset=501, destination_offset=10, parameters=(300,))
        program.unload(0, 300, 1)
        program.load(0, 0, random_words(program.rng, 512))
        program.load(1, 0, random_words(program.rng, 512))
        program.run(opcode=bm.CMAC, count=512, source_offset=7, destination_offset=9, parameters=(0x1000 | 511,))
        program.unload(1, 511, 1)
    if which in ("all", "bmu"):
        bits_words = program.rng.integers(0, 1 << 32, size=(40, 4), dtype=np.int64).astype(np.uint32)
        program.load(0, 450, bits_words)
        program.run(opcode=bm.BMU, source_set=0, destination_set=1, source_offset=450, destination_offset=20,
                    flags=0, count=3000, parameters=(0x0048, 0x5A5A))
        program.unload(1, 20, 24)
        program.run(opcode=bm.BMU, source_set=0, destination_set=1, source_offset=451, destination_offset=100,
                    flags=1, count=2000, parameters=(0x6D | (0x4F << 8), (3 << 12) | 0b100111))
        program.unload(1, 100, 21)
        program.run(opcode=bm.BMU, source_set=0, destination_set=1, source_offset=452, destination_offset=300,
                    flags=2, count=48 * 40, parameters=(6 | (8 << 8), 0))
        program.unload(1, 300, 15)
    if which in ("all", "viterbi"):
        for rate3, known, steps, dst in ((False, False, 256, 33), (True, True, 96, 40), (False, True, 352, 2),
                                         (False, True, 1024, 0)):
            gens = [0x6D, 0x4F, 0x57] if rate3 else [0x6D, 0x4F]
            bits = program.rng.integers(0, 2, size=steps)
            coded = bm.convolutional_encode(bits, gens)
            soft = soft_words(program.rng, coded, rate3)
            program.load(0, 10, soft)
            program.run(opcode=bm.BM, source_set=0, destination_set=1, destination_offset=dst,
                        flags=int(rate3), count=len(soft), source_offset=10)
            program.unload(1, dst, 2 * len(soft))
            word3 = 0x6D | (0x4F << 8) | (0x57 << 16)
            program.run(opcode=bm.ACS, source_set=1, destination_set=0, source_offset=dst,
                        destination_offset=200, flags=int(rate3) | (int(known) << 1), count=steps,
                        parameters=(word3,))
            program.unload(0, 200, -(-steps // 128))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--which", default="all")
    arguments = parser.parse_args()
    program = Program(arguments.seed)
    build(program, arguments.which)
    program.write(arguments.out)


if __name__ == "__main__":
    main()
