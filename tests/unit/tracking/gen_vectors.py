import argparse
import os
import sys

import numpy as np

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import channel  # noqa: E402
import constants as c  # noqa: E402
import tracking  # noqa: E402


# CASES
# name: h, Es/N0 (dB), carrier (Hz), timing (samples), phase error (rad), frequency error (Hz),
# timing error (samples), beats, loop gains, amplitude, burst offset (samples)
CASES = {
    "nominal": (0.70, 10.0, 50e3, 0.30, 0.3, 3e3, 0.25, 118, 0x6C6, 1024, 137),
    "low_index": (0.65, 15.0, -120e3, 0.70, -0.5, -5e3, -0.40, 1, 0x6C6, 1024, 137),
    "high_index": (0.75, 30.0, 180e3, 0.05, 0.2, 2e3, 0.10, 37, 0x5B4, 1024, 137),
    "clipped": (0.70, 20.0, -60e3, 0.55, 0.4, 4e3, -0.30, 12, 0x000, 2000, 137),
    "fast_gains": (0.70, 12.0, 75e3, 0.90, -0.3, -2e3, 0.35, 24, 0xF21, 1024, 137),
    "index_wrap": (0.70, 15.0, 20e3, 0.00, 0.1, 1e3, -0.45, 8, 0x6C6, 1024, 3775),
    "quick_steps": (0.70, 10.0, 30e3, 0.50, 0.2, 1e3, -0.45, 24, 0x2C6, 1024, 137),
}


def random_cases(count, seed):
    rng = np.random.default_rng(seed)
    for k in range(count):
        CASES[f"random_{k}"] = (float(rng.uniform(0.65, 0.75)), float(rng.uniform(6.0, 40.0)),
                                float(rng.uniform(-250e3, 250e3)), float(rng.uniform(0.0, 1.0)),
                                float(rng.uniform(-0.6, 0.6)), float(rng.uniform(-8e3, 8e3)),
                                float(rng.uniform(-0.5, 0.5)), int(rng.integers(1, 21)),
                                int(rng.integers(0, 4096)), float(rng.uniform(400.0, 2400.0)),
                                int(rng.integers(16, 3700)))


TAIL = 64


def build(name, seed):
    h, es_n0, freq_hz, tau, phase_error, freq_error, timing_error, beats, gains, amplitude, offset = CASES[name]
    length = offset + c.PREAMBLE_SAMPLES + c.SYNC_SAMPLES + 32 * beats + TAIL
    stream = channel.Stream(length, seed)
    data = stream.random_bits(8 * beats)
    phase0 = stream.rng.uniform(0.0, 2.0 * np.pi)
    stream.add_burst(offset, data, h=h, tau=tau, freq_hz=freq_hz, phase=phase0, amplitude=amplitude)
    stream.add_noise(es_n0)
    x_i, x_q = stream.quantised()

    # hand-off values from the true burst parameters plus the chosen errors
    head = c.symbols(c.PREAMBLE_LIST + c.SYNC_LIST)
    first = c.PREAMBLE_SAMPLES + c.SYNC_SAMPLES + tau
    carrier = 2.0 * np.pi * freq_hz * first / c.SAMPLE_RATE + phase0
    modulation = np.pi * h * head.sum()
    position = offset + first + timing_error
    start = int(np.floor(position + 0.5))
    fraction = int(np.clip(np.round((position - start) * 256), -128, 127))
    handoff = dict(phase=c.phase_to_word(carrier + modulation + phase_error),
                   freq=c.hz_to_freq_word(freq_hz + freq_error) & 0xFFFFF,
                   start=start, fraction=fraction & 0xFF)
    trace = tracking.new_trace()
    words = tracking.track(x_i, x_q, handoff, beats, gains, trace=trace)
    return x_i, x_q, handoff, beats, gains, words, data, quick_fires(handoff, trace)


def quick_fires(handoff, trace):
    # Output samples taken in the event right after the previous one (mu + step < 0). Each
    # traced position is n - 2 + total / 65536, and the next fire comes total >> 16 events later.
    fraction = handoff["fraction"] & 255
    event = (handoff["start"] & tracking.INDEX_MASK) - (1 if fraction & 128 else 0) + 2
    events = []
    for position in trace["position"]:
        events.append(event)
        total = round((position - (event - 2)) * 65536)
        event += total >> tracking.FRACTION_BITS
    return sum(1 for a, b in zip(events, events[1:]) if b - a == 1)


def write(directory, x_i, x_q, handoff, beats, gains, words, quick):
    os.makedirs(directory, exist_ok=True)
    with open(os.path.join(directory, "samples.hex"), "w") as f:
        for i, q in zip(x_i, x_q):
            f.write(f"{((int(q) & 0xFFF) << 12) | (int(i) & 0xFFF):06x}\n")
    with open(os.path.join(directory, "setup.hex"), "w") as f:
        for value in (handoff["phase"], handoff["freq"], handoff["start"], handoff["fraction"], beats - 1, gains,
                      len(x_i), handoff["start"] - 6, quick):
            f.write(f"{value:08x}\n")
    with open(os.path.join(directory, "expect.hex"), "w") as f:
        for word in words:
            f.write(f"{word:08x}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "D", "tracking"))
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--random", type=int, default=6)
    args = parser.parse_args()
    random_cases(args.random, args.seed)
    for index, name in enumerate(CASES):
        x_i, x_q, handoff, beats, gains, words, _, quick = build(name, args.seed + index)
        write(os.path.join(args.out, name), x_i, x_q, handoff, beats, gains, words, quick)
        print(f"{name}: {len(words)} words, start {handoff['start']}, fraction {handoff['fraction']}, "
              f"{quick} countdown-1 events")


if __name__ == "__main__":
    main()
