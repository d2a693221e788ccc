import argparse
import sys

import numpy as np

from bcp_model import fft_natural, twiddle_entries


BOUND_LSB = 3.0
RMS_BOUND_LSB = 0.5
SAMPLES_PER_CASE = 1 << 17
SEED = 2048
BATCH = 16


def measure(log2n, inverse, entries, rng):
    n = 1 << log2n
    transforms = max(16, SAMPLES_PER_CASE // n)
    worst = 0.0
    square_sum = 0.0
    parts = 0

    for _ in range(transforms // BATCH):
        # Random inputs of up to half scale
        real = rng.integers(-16384, 16385, (BATCH, n))
        imag = rng.integers(-16384, 16385, (BATCH, n))
        out_real, out_imag = fft_natural(real, imag, inverse, entries)

        signal = real + 1j * imag
        reference = np.fft.ifft(signal) if inverse else np.fft.fft(signal) / n
        error = np.concatenate([out_real - reference.real, out_imag - reference.imag])
        worst = max(worst, float(np.max(np.abs(error))))
        square_sum += float(np.sum(error ** 2))
        parts += error.size

    return transforms, worst, (square_sum / parts) ** 0.5


def main():
    parser = argparse.ArgumentParser(description="Check the model FFT against a floating-point DFT.")
    parser.add_argument("--perturb-twiddle", metavar="K,DELTA",
                        help="add DELTA to the real part of twiddle entry K before the check")
    arguments = parser.parse_args()

    entries = twiddle_entries()
    if arguments.perturb_twiddle:
        k, delta = (int(value, 0) for value in arguments.perturb_twiddle.split(","))
        entries[0][k] += delta
        print("twiddle entry %d real part perturbed by %d" % (k, delta))

    rng = np.random.default_rng(SEED)
    misses = 0
    print("%6s %8s %10s %12s %10s" % ("N", "sense", "transforms", "max (LSB)", "rms (LSB)"))
    for log2n in range(6, 12):
        for inverse in (False, True):
            transforms, worst, rms = measure(log2n, inverse, entries, rng)
            missed = worst > BOUND_LSB or rms > RMS_BOUND_LSB
            verdict = "MISS" if missed else "ok"
            misses += missed
            print("%6d %8s %10d %12.3f %10.3f  %s"
                  % (1 << log2n, "inverse" if inverse else "forward", transforms, worst, rms, verdict))

    print("bound %.1f LSB in each part, rms %.1f LSB: %s"
          % (BOUND_LSB, RMS_BOUND_LSB, "%d misses" % misses if misses else "met"))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
