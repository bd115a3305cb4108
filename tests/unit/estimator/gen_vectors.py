#!/usr/bin/env python3
import argparse
import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

import channel  # noqa: E402
import constants as c  # noqa: E402
import estimator  # noqa: E402
import sync  # noqa: E402

STREAM_LENGTH = 400
STREAM_HEAD = 30
FIELDS = 16
CAPTURE_WORDS = 256


def make_case(rng, n_bins, kind, delays=(2, 8)):
    b = int(rng.integers(0, n_bins))
    residual = rng.uniform(-75e3, 75e3)
    h = rng.uniform(c.H_MIN, c.H_MAX)
    tau = rng.uniform(-1.0, 1.0)
    slip = 0
    es_n0 = rng.choice([5.0, 8.0, 12.0, 20.0])
    if kind == "slip":
        slip = int(rng.choice([-1, 1]))
    offset = 600 + int(rng.integers(0, 2))
    stream = channel.Stream(1500, int(rng.integers(1 << 30)))
    if kind != "noise":
        bits = [int(x) for x in rng.integers(0, 2, 16)]
        frequency = c.bin_frequency_hz(b, n_bins) + residual
        phase = rng.uniform(0.0, 2.0 * np.pi)
        stream.add_burst(offset, bits, h=h, tau=tau, slip=slip, freq_hz=frequency, phase=phase)
    stream.add_noise(es_n0)
    x_i, x_q = stream.quantised()
    r_i = c.r8(x_i)
    r_q = c.r8(x_q)

    # Search indices run from a random base so that the 12-bit index wraps in some cases
    base = int(rng.integers(0, 4096))
    p_stream = offset
    p_bank = (p_stream + base) % 4096
    peak_index = (p_bank + 255) % 4096
    threshold = sync.THRESHOLD_DEFAULT if kind != "threshold" else int(rng.integers(1, 256))

    est = estimator.estimate(r_i[p_stream - 1:p_stream + 257], r_q[p_stream - 1:p_stream + 257], b, n_bins)
    result = sync.correlate(r_i, r_q, p_stream, est, threshold)
    start = (int(result["start"]) + base) % 4096

    first = p_stream - STREAM_HEAD
    samples = [((int(r_q[first + k]) & 255) << 8) | (int(r_i[first + k]) & 255) for k in range(STREAM_LENGTH)]

    capture = [int(x) for x in rng.integers(0, 1 << 32, CAPTURE_WORDS, dtype=np.uint64)]
    for s in range(p_stream - 300, p_stream + 260):
        index = (s + base) % 4096
        word_index = (index >> 1) & 255
        shift = 16 * (index & 1)
        value = ((int(r_q[s]) & 255) << 8) | (int(r_i[s]) & 255)
        capture[word_index] = (capture[word_index] & ~(0xFFFF << shift)) | (value << shift)

    delay = int(rng.integers(delays[0], delays[1] + 1))
    phase_cycle = int(rng.integers(0, 3))
    fields = [
        peak_index,
        b,
        (delay << 4) | phase_cycle,
        threshold,
        (first + base) % 4096,
        est["freq"] & 0xFFFFF,
        est["timing"] & 0x7FF,
        est["index"],
        int(result["accept"]),
        result["phase"],
        result["freq"] & 0xFFFFF,
        start,
        result["fraction"] & 0xFF,
        result["candidate"] & 3,
        result["cycles"],
    ]
    return fields, samples, capture, dict(kind=kind, d=result["candidate"], accept=result["accept"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", type=int, default=64)
    parser.add_argument("--bins", type=int, default=c.N_BINS_DEFAULT)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--delay", type=int, nargs=2, default=(2, 8),
                        help="range of samples from the peak to peak_found")
    parser.add_argument("--out", default=os.path.join(HERE, "..", "..", "..", "build", "C", "vectors"))
    args = parser.parse_args()
    rng = np.random.default_rng(args.seed)
    os.makedirs(args.out, exist_ok=True)
    kinds = ["burst", "burst", "slip", "burst", "noise", "threshold", "slip", "burst"]
    summary = {}
    with open(os.path.join(args.out, "cases.hex"), "w") as cases, \
            open(os.path.join(args.out, "samples.hex"), "w") as samples, \
            open(os.path.join(args.out, "capture.hex"), "w") as capture:
        for n in range(args.cases):
            fields, stream, memory, info = make_case(rng, args.bins, kinds[n % len(kinds)], args.delay)
            cases.write("".join("%08x" % (f & 0xFFFFFFFF) for f in reversed(fields)) + "\n")
            samples.write("\n".join("%04x" % s for s in stream) + "\n")
            capture.write("\n".join("%08x" % w for w in memory) + "\n")
            key = (info["kind"], info["d"], info["accept"])
            summary[key] = summary.get(key, 0) + 1
    with open(os.path.join(args.out, "count.txt"), "w") as handle:
        handle.write("%d\n" % args.cases)
    for key in sorted(summary, key=str):
        print("kind %-9s d %+d accept %d: %d" % (key[0], key[1], key[2], summary[key]))


if __name__ == "__main__":
    main()
