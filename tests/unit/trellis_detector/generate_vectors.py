import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))
import detector  # noqa: E402
import karnali  # noqa: E402

WORDS_PER_BURST = 1024
LLRS_PER_BURST = 944

# beats - 1, stimulus, stall pattern (0 none, 1 random, 2 long runs, 3 every other cycle)
BURSTS = (
    (0, "cpfsk", 0),
    (4, "cpfsk", 1),
    (117, "cpfsk", 0),
    (117, "random", 1),
    (2, "random", 3),
    (33, "cpfsk", 2),
    (117, "strong", 2),
    (0, "random", 1),
    (4, "random", 0),
    (117, "cpfsk", 3),
    (59, "extreme", 1),
    (1, "cpfsk", 0),
    (3, "cpfsk", 0),
    (3, "random", 2),
)


def stimulus(kind, bits, generator):
    if kind == "random":
        return [int(w) for w in generator.integers(0, 1 << 32, bits, dtype=np.uint64)]
    if kind == "extreme":
        levels = np.array([0x80, 0x81, 0x7F, 0x00, 0x01, 0xFF])
        picks = generator.choice(levels, (bits, 4))
        return [int(sum(int(value) << (8 * lane) for lane, value in enumerate(row))) for row in picks]
    data = generator.integers(0, 2, bits)
    if kind == "strong":
        return detector.cpfsk_words(data, amplitude=150.0, noise=30.0, seed=int(generator.integers(1 << 30)))
    return detector.cpfsk_words(data, amplitude=64.0, noise=12.0, seed=int(generator.integers(1 << 30)))


def main():
    out = sys.argv[1]
    os.makedirs(out, exist_ok=True)
    generator = np.random.default_rng(2026)
    with open(os.path.join(out, "words.hex"), "w") as words_file, \
         open(os.path.join(out, "llrs.hex"), "w") as llrs_file, \
         open(os.path.join(out, "bursts.hex"), "w") as bursts_file:
        for beats_minus_one, kind, stall in BURSTS:
            bits = 8 * (beats_minus_one + 1)
            words = stimulus(kind, bits, generator)
            llrs = detector.detect(words, beats_minus_one + 1)
            for index in range(WORDS_PER_BURST):
                words_file.write(f"{words[index] if index < bits else 0:08x}\n")
            for index in range(LLRS_PER_BURST):
                llrs_file.write(f"{(llrs[index] if index < bits else 0) & 0xFFF:03x}\n")
            # The model's bounds on the cycles from detector_start to detector_done without stall.
            # The testbench adds the stall cycles it drives to the upper bound.
            fastest, slowest = karnali.detector_bounds((0, 0), bits, karnali.Ready([], None))
            bursts_file.write(f"{beats_minus_one:02x}{stall:02x}{max(fastest, 0):04x}{slowest:04x}\n")
    print(f"{len(BURSTS)} bursts written to {out}")


if __name__ == "__main__":
    main()
