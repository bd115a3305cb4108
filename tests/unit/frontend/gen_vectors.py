import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

import channel
import constants as c
import frontend


# SCENARIO
# Each window: (gap before it in samples, length, restart offsets, bursts as (start, Hz)).
WINDOWS = [
    (40, 700, [], [(433, 120e3)]),
    (6, 600, [], []),
    (60, 900, [301], [(500, -160e3)]),
    (30, 400, [], [(0, 10e3)]),
    (30, 520, [], [(1, -60e3)]),
    (30, 2000, [], []),
    (20, 800, [], [(350, 190e3)]),
]
TAIL = 40


def build(n_bins, threshold, seed):
    rng = np.random.default_rng(seed)
    records = []
    position = 0
    layout = []
    for gap, length, restarts, bursts in WINDOWS:
        start = position + gap
        layout.append((start, length, restarts, bursts))
        position = start + length
    total = position + TAIL
    stream = channel.Stream(total + 400, seed)
    for start, length, restarts, bursts in layout:
        for offset, hz in bursts:
            stream.add_burst(start + offset, stream.random_bits(16), freq_hz=hz, phase=rng.uniform(0, 2 * np.pi))
    stream.add_noise(7.0)
    smp_i, smp_q = stream.quantised()
    smp_i = smp_i[:total]
    smp_q = smp_q[:total]

    # per-sample controls: search_sample, search_first, search_index, bank enable
    search_sample = np.zeros(total, dtype=np.int64)
    search_first = np.zeros(total, dtype=np.int64)
    search_index = np.zeros(total, dtype=np.int64)
    enable = np.zeros(total, dtype=np.int64)
    segments = []
    for start, length, restarts, bursts in layout:
        search_sample[start:start + length] = 1
        search_index[start:start + length] = np.arange(length)
        search_first[start] = 1
        cuts = [0] + restarts + [length]
        for a, b in zip(cuts[:-1], cuts[1:]):
            search_first[start + a] = 1
            segments.append((start + a, start + b, a))
        enable[max(0, start - 8):start + length + 12] = 1
    tap_select = rng.integers(0, 16, total)
    return smp_i, smp_q, search_sample, search_first, search_index, enable, tap_select, segments


def expected(n_bins, threshold, smp_i, smp_q, search_sample, search_first, search_index, segments):
    # bank entries over the whole stimulus
    entries = [n for n in range(len(smp_i)) if search_sample[n] and search_index[n] % 2 == 0]
    entry_i = (smp_i[entries] < 0).astype(np.int64)
    entry_q = (smp_q[entries] < 0).astype(np.int64)
    re, im, valid = frontend.entry_correlations(entry_i, entry_q, n_bins)
    first = []
    pending = 0
    entry_set = set(entries)
    for n in range(len(smp_i)):
        if n in entry_set:
            first.append(1 if (search_first[n] or pending) else 0)
            pending = 0
        elif search_first[n]:
            pending = 1
    peaks = []
    for a, b, index in segments:
        found, confirm = frontend.search_detail(smp_i[a:b], smp_q[a:b], n_bins, threshold, index)
        if found is not None:
            confirm_sample = a + (confirm - index)
            peaks.append((found, confirm_sample))
    return entries, re, im, valid, first, peaks


def write(folder, n_bins, threshold, seed):
    os.makedirs(folder, exist_ok=True)
    smp_i, smp_q, search_sample, search_first, search_index, enable, tap_select, segments = build(n_bins, threshold, seed)
    entries, re, im, valid, first, peaks = expected(n_bins, threshold, smp_i, smp_q, search_sample, search_first,
                                                    search_index, segments)
    mask12 = (1 << 12) - 1
    with open(os.path.join(folder, "stimulus.hex"), "w") as handle:
        for n in range(len(smp_i)):
            word = (int(smp_i[n]) & mask12) | ((int(smp_q[n]) & mask12) << 12) | (int(tap_select[n]) << 24)
            word |= (int(search_index[n]) << 28) | (int(search_sample[n]) << 40) | (int(search_first[n]) << 41)
            word |= int(enable[n]) << 42
            handle.write("%011x\n" % word)
    with open(os.path.join(folder, "samples.hex"), "w") as handle:
        for n in range(len(smp_i)):
            tap = n - int(tap_select[n])
            known = 1 if tap >= 0 else 0
            delayed = n - 16
            known_delay = 1 if delayed >= 0 else 0
            word = int(c.r8(smp_i[n])) & 0xFF
            word |= (int(c.r8(smp_q[n])) & 0xFF) << 8
            word |= (int(c.r8(smp_i[max(tap, 0)])) & 0xFF) << 16
            word |= (int(c.r8(smp_q[max(tap, 0)])) & 0xFF) << 24
            word |= (int(smp_i[max(delayed, 0)]) & mask12) << 32
            word |= (int(smp_q[max(delayed, 0)]) & mask12) << 44
            word |= known << 56
            word |= known_delay << 57
            handle.write("%015x\n" % word)
    with open(os.path.join(folder, "corr.hex"), "w") as handle:
        for k, n in enumerate(entries):
            word = 0
            for b in range(n_bins):
                word |= (int(re[k, b]) & 0x1FF) << (9 * b)
                word |= (int(im[k, b]) & 0x1FF) << (108 + 9 * b)
            word |= int(search_index[n]) << 216
            word |= first[k] << 228
            word |= int(valid[k]) << 229
            word |= n << 232
            handle.write("%064x\n" % word)
    # largest bin magnitude of every bank output, lowest bin on a tie
    magnitudes = frontend.magnitude(re, im)
    with open(os.path.join(folder, "evaluations.hex"), "w") as handle:
        for k in range(len(entries)):
            best = int(np.argmax(magnitudes[k]))
            handle.write("%04x\n" % (int(magnitudes[k, best]) | (best << 8)))
    with open(os.path.join(folder, "peaks.hex"), "w") as handle:
        for found, confirm_sample in peaks:
            word = found["magnitude"] | (found["bin"] << 8) | (found["peak_index"] << 12) | (confirm_sample << 24)
            handle.write("%011x\n" % word)
    with open(os.path.join(folder, "counts.hex"), "w") as handle:
        handle.write("%08x\n%08x\n%08x\n" % (len(smp_i), len(entries), len(peaks)))
    print("%d samples, %d bank outputs, %d peaks: %s" % (len(smp_i), len(entries), len(peaks),
          ", ".join("index %d bin %d magnitude %d" % (p["peak_index"], p["bin"], p["magnitude"]) for p, _ in peaks)))


if __name__ == "__main__":
    folder = sys.argv[1]
    n_bins = int(sys.argv[2]) if len(sys.argv) > 2 else c.N_BINS_DEFAULT
    threshold = int(sys.argv[3]) if len(sys.argv) > 3 else frontend.PEAK_THRESHOLD_DEFAULT
    seed = int(sys.argv[4]) if len(sys.argv) > 4 else 1
    write(folder, n_bins, threshold, seed)
