#!/usr/bin/env python3
import argparse
import os
import shutil
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import channel  # noqa: E402
import constants as c  # noqa: E402
import frontend  # noqa: E402
import karnali as k  # noqa: E402
import sync  # noqa: E402


SLOT = c.SLOT_SAMPLES
LEAD = 768                 # samples before the first strobe, room for the set-up writes
WRITE_SPACING = 64         # samples between set-up writes
END_MARGIN = 64            # samples after the last expected activity
LLR_SCALE = 16
LOOP_GAINS = 0x6FC         # carrier shifts 12 and 15, timing shift 6
WRONG_SYNC = 0x5A0F        # far from the sync word at every candidate


# CASE BUILDER

class Case:
    def __init__(self, name, seed, slots, n_bins, slot_samples=SLOT):
        self.name = name
        self.n_bins = n_bins
        self.slot_samples = slot_samples
        self.length = LEAD + (slots + 2) * slot_samples
        self.stream = channel.Stream(self.length, seed)
        self.rng = self.stream.rng
        self.events = []
        self.drops = []
        self.ready = None
        self.setup_next = 16
        self.minimum_end = 0
        self.part_openings = []

    def slot_start(self, slot):
        return LEAD + slot * self.slot_samples

    def setup(self, address, value):
        self.write(self.setup_next, address, value)
        self.setup_next += WRITE_SPACING
        if self.setup_next + k.WRITE_SETTLE > LEAD:
            raise ValueError("too many set-up writes")

    def write(self, sample, address, value):
        self.events.append((k.EVENT_WRITE, sample, address, value))

    def strobe(self, slot):
        self.events.append((k.EVENT_STROBE, self.slot_start(slot), 0, 0))

    def stall(self, sample, count):
        self.events.append((k.EVENT_STALL, sample, 0, count))

    def ready_cycles(self, first, last, kind):
        # Per-cycle ready pattern, cycle 0 being the cycle that drives sample 0
        if self.ready is None:
            self.ready = np.ones(3 * self.length, dtype=bool)
        if kind == "random":
            self.ready[first:last] = self.rng.integers(0, 2, last - first).astype(bool)
        elif kind == "toggle":
            self.ready[first:last] = (np.arange(first, last) % 2) == 0
        else:
            raise ValueError(kind)

    def burst(self, slot, position, data_length, **impairments):
        # position: slot sample index of the preamble start
        impairments.setdefault("phase", float(self.rng.uniform(0.0, 2.0 * np.pi)))
        impairments.setdefault("tau", float(self.rng.uniform(-0.5, 0.5)))
        data = self.stream.random_bits(data_length)
        record = self.stream.add_burst(self.slot_start(slot) + position, data, **impairments)
        record["slot"] = slot
        return record

    def noise(self, es_n0_by_slot):
        # One Es/N0 per slot (relative to the nominal amplitude), the lead and the tail take the nearest
        edges = [0] + [self.slot_start(s) for s in range(1, len(es_n0_by_slot))] + [self.length]
        self.es_n0 = list(es_n0_by_slot)
        for s, es_n0 in enumerate(es_n0_by_slot):
            self.stream.add_noise(es_n0, edges[s], edges[s + 1])


# FILE WRITERS

def hex_lines(values, digits):
    return "".join("%0*x\n" % (digits, v) for v in values)


def write_case(case, result, end, out_dir, expected):
    folder = os.path.join(out_dir, case.name)
    if os.path.isdir(folder):
        shutil.rmtree(folder)
    os.makedirs(folder)
    samples_i, samples_q = case.samples
    samples_i = samples_i[:end + 1]
    samples_q = samples_q[:end + 1]

    words = ((samples_q & 0xFFF) << 12) | (samples_i & 0xFFF)
    with open(os.path.join(folder, "samples.hex"), "w") as f:
        f.write(hex_lines(words, 6))

    events = sorted(case.events, key=lambda e: (e[1], e[0]))
    events.append((k.EVENT_END, end, 0, 0))
    for address, value in expected:
        events.append((k.EVENT_EXPECT, end, address, value))
    lines = []
    for kind, sample, address, value in events:
        lines.append((kind << 72) | ((sample & 0xFFFFFF) << 48) | ((address & 0xFF) << 40)
                     | ((value & 0xFFFFFFFF) << 8))
    lines.append(k.EVENT_END_OF_LIST << 72)
    with open(os.path.join(folder, "events.hex"), "w") as f:
        f.write(hex_lines(lines, 20))

    beats = [(last << 48) | data for last, data in result.beats]
    beats.append((1 << 52) - 1)
    with open(os.path.join(folder, "expect.hex"), "w") as f:
        f.write(hex_lines(beats, 13))

    records = []
    for b in result.bursts:
        records.append(((b["last_sample"] & 0xFFFFFF) << 32) | ((b["bin"] & 0xFF) << 24)
                       | ((b["candidate"] & 0xFF) << 16) | ((b["cycles"] & 0xFF) << 8) | (b["beats"] & 0xFF))
    records.append((1 << 56) - 1)
    with open(os.path.join(folder, "bursts.hex"), "w") as f:
        f.write(hex_lines(records, 14))

    estimates = [estimate_word(b["estimate"]) for b in result.bursts]
    estimates.append((1 << 64) - 1)
    with open(os.path.join(folder, "estimates.hex"), "w") as f:
        f.write(hex_lines(estimates, 16))

    cycles = 3 * (end + 1)
    ready = np.ones(cycles, dtype=bool) if case.ready is None else case.ready[:cycles].copy()
    padded = np.ones(32 * ((cycles + 31) // 32), dtype=bool)
    padded[:cycles] = ready
    weights = (1 << np.arange(32, dtype=np.uint64)).astype(np.uint64)
    packed = (padded.reshape(-1, 32).astype(np.uint64) * weights).sum(axis=1)
    with open(os.path.join(folder, "ready.hex"), "w") as f:
        f.write(hex_lines([int(v) for v in packed], 8))


# EXPECTED REGISTERS

def estimate_word(estimate):
    # LAST_TIMING, LAST_INDEX and LAST_FREQ as read after the burst's hand-off
    return (((int(estimate["timing"]) & 0x7FF) << 48) | ((int(estimate["index"]) & 0xFFFF) << 32)
            | (int(estimate["freq"]) & 0xFFFFF))


def expected_registers(result, end):
    expected = [(k.BURST_COUNT, result.counters[k.BURST_COUNT]),
                (k.DROP_COUNT, result.counters[k.DROP_COUNT]),
                (k.MISS_COUNT, result.counters[k.MISS_COUNT]),
                (k.REJECT_COUNT, result.counters[k.REJECT_COUNT]),
                (k.COLLISION, 0),
                (k.ID, k.ID_VALUE)]
    window_open = any(w["first"] <= end < w["close"] for w in result.windows)
    if not window_open:
        expected.append((k.STATUS, result.counters.status_bits()))
    if result.bursts:
        last = result.bursts[-1]
        estimate = last["estimate"]
        expected.append((k.LAST_HANDOFF, (last["cycles"] & 0x3F) | ((last["candidate"] & 3) << 8)
                         | ((last["bin"] & 0xF) << 12)))
        expected.append((k.LAST_FREQ, int(estimate["freq"]) & 0xFFFFF))
        expected.append((k.LAST_INDEX, int(estimate["index"]) & 0xFFFF))
        expected.append((k.LAST_TIMING, int(estimate["timing"]) & 0x7FF))
    return expected


# CASES

def live_settings():
    # Live registers are written in every case, from the unit models' own defaults, so that a case
    # does not rest on the register file's reset values
    return [(k.PEAK_THRESHOLD, frontend.PEAK_THRESHOLD_DEFAULT),
            (k.SYNC_THRESHOLD, sync.THRESHOLD_DEFAULT),
            (k.LLR_SCALE, LLR_SCALE),
            (k.LOOP_GAINS, LOOP_GAINS)]


def common_setup(case, offset=None, length=None, beats=None):
    for address, value in live_settings():
        case.setup(address, value)
    case.setup(k.CONTROL, 1)
    if offset is not None:
        case.setup(k.SEARCH_OFFSET, offset)
    if length is not None:
        case.setup(k.SEARCH_LENGTH, length)
    if beats is not None:
        case.setup(k.DATA_BEATS, beats - 1)


def es_n0_list(case, count):
    return [float(case.rng.uniform(10.0, 15.0)) for _ in range(count)]


def case_workload(n_bins):
    # Each preamble starts at the window's first sample, the minimum lead of four samples after its
    # strobe, and the first burst follows idle with no earlier strobe. The slips make the on-time,
    # early and late sync candidates win in turn, so the run sees every hand-off length. The late
    # one goes last because its burst is one sample longer than the slot.
    case = Case("workload", 101, 3, n_bins)
    offset = 4
    common_setup(case, offset=offset)
    for slot, slip in enumerate((0, -1, 1)):
        case.strobe(slot)
        case.burst(slot, offset, c.MAX_DATA_BITS, freq_hz=float(case.rng.uniform(-150e3, 150e3)),
                   tau=float(case.rng.uniform(0.0, 0.5)), slip=slip)
    case.noise(es_n0_list(case, 5))
    return case


def case_acquisition(n_bins):
    case = Case("acquisition", 202, 2, n_bins)
    common_setup(case, offset=4, length=SLOT - 132)
    for slot in range(2):
        case.strobe(slot)
    case.noise([10.0] * 4)
    return case


def case_idle(n_bins):
    case = Case("idle", 303, 1, n_bins)
    common_setup(case)
    case.write(LEAD + 1000, k.SEARCH_LENGTH, 512)
    case.write(LEAD + 2500, k.LLR_SCALE, LLR_SCALE)
    case.noise([10.0] * 3)
    case.minimum_end = LEAD + SLOT
    return case


def midpoint(b, n_bins):
    return (b + 0.5 - (n_bins - 1) / 2.0) * c.BIN_SPACING_HZ


def case_offsets(n_bins):
    # Short bursts need far less than a slot, so the strobes come every 2048 samples
    plan = offsets_plan(n_bins)
    case = Case("offsets", 404, len(plan), n_bins, slot_samples=SLOT // 2)
    offset = 16
    common_setup(case, offset=offset, beats=8)
    es_n0 = es_n0_list(case, len(plan) + 2)
    for slot, (freq, start, tau, slip, h, strong) in enumerate(plan):
        case.strobe(slot)
        case.burst(slot, offset + start, 64, freq_hz=freq, tau=tau, slip=slip, h=h)
        if strong:
            es_n0[slot] = 15.0
    case.noise(es_n0)
    return case


def offsets_plan(n_bins):
    # (frequency, preamble start in the window, tau, slip, h, strong): bin midpoints, both pull-in
    # edges and bursts beyond the outer bins, which leave a residual of 75 kHz (60 kHz below the
    # lowest bin, where the bank loses more) after the bank. Those two bursts get 15 dB, because
    # the bank's margin there is small. The slip moves the sync word and data by one sample
    # against the preamble, so that every candidate wins somewhere.
    edge = n_bins * c.BIN_SPACING_HZ / 2.0
    outer = (n_bins - 1) * c.BIN_SPACING_HZ / 2.0
    return [
        (midpoint(n_bins // 2 - 1, n_bins), 84, 0.1, 0, 0.70, False),
        (midpoint(n_bins // 2, n_bins), 85, -0.4, 1, 0.66, False),
        (midpoint(n_bins // 2 - 2, n_bins), 86, 0.45, -1, 0.74, False),
        (midpoint(n_bins // 2 + 1, n_bins), 87, 0.2, 0, 0.70, False),
        (midpoint(n_bins // 2 - 3, n_bins), 88, -0.2, -1, 0.72, False),
        (midpoint(n_bins - 2, n_bins), 84, -0.45, 0, 0.70, False),
        (midpoint(0, n_bins), 85, 0.3, 1, 0.68, False),
        (edge, 86, -0.1, 1, 0.75, False),
        (-edge, 87, 0.0, 1, 0.65, False),
        (outer + 75e3, 88, 0.4, -1, 0.70, True),
        (-outer - 60e3, 89, -0.3, 0, 0.70, True),
    ]


def case_backpressure(n_bins):
    case = Case("backpressure", 505, 4, n_bins)
    common_setup(case)
    s = case.slot_start
    case.strobe(0)
    case.burst(0, 24, c.MAX_DATA_BITS, freq_hz=40e3)
    case.strobe(1)
    case.burst(1, 24, c.MAX_DATA_BITS, freq_hz=-60e3, h=0.68)
    case.strobe(2)
    case.burst(2, 24 + 64, 256, freq_hz=10e3)
    case.write(s(2) + 2000, k.DATA_BEATS, 31)
    case.strobe(3)
    case.burst(3, 40, 256, freq_hz=-110e3)
    case.drops = [2]

    # The slot 0 burst is read from early in slot 1. A stall from slot 1 sample 1000 to slot 2
    # sample 404 keeps its bank reading at the slot 2 opening, while the slot 1 burst still fills
    # the other bank, so the slot 2 search is not opened.
    case.ready_cycles(3 * s(1), 3 * (s(1) + 1000), "random")
    case.stall(s(1) + 1000, 3500)
    case.ready_cycles(3 * (s(2) + 404), 3 * (s(2) + 2000), "random")
    case.ready_cycles(3 * (s(2) + 2000), 3 * (s(4) + 2048), "toggle")
    case.noise(es_n0_list(case, 6))
    return case


def case_windows(n_bins, window_end_position):
    case = Case("windows", 606, 4, n_bins)
    offset, length = 16, 1024
    common_setup(case, offset=offset, length=length, beats=64)
    case.strobe(0)
    case.burst(0, offset + window_end_position, 512, freq_hz=60e3, tau=0.25)
    case.strobe(1)
    case.burst(1, offset, 512, freq_hz=-90e3, tau=0.3)
    case.strobe(2)

    # A preamble with a wrong sync word is rejected, and the search goes on to find the next burst
    # in the same window
    case.strobe(3)
    case.burst(3, offset + 4, 8, freq_hz=-20e3, sync_word=WRONG_SYNC)
    case.burst(3, offset + 420, 512, freq_hz=120e3)
    case.noise(es_n0_list(case, 6))
    return case


def case_lengths(n_bins):
    case = Case("lengths", 707, 5, n_bins)
    offset, length = 200, 1024
    common_setup(case, offset=offset, length=length, beats=1)
    s = case.slot_start
    case.strobe(0)
    case.burst(0, 400, 8, freq_hz=20e3)
    case.write(s(1) + 50, k.DATA_BEATS, 117)               # between strobe and window
    case.strobe(1)
    case.burst(1, offset + 20, 944, freq_hz=-30e3, h=0.72)
    case.write(s(1) + 2000, k.DATA_BEATS, 7)               # while the 944-bit burst is tracked
    case.strobe(2)
    case.burst(2, 600, 64, freq_hz=90e3)
    case.write(s(2) + 1500, k.DATA_BEATS, 5)               # while the detector runs
    case.strobe(3)
    case.write(s(3) + 300, k.DATA_BEATS, 0)                # inside the window, before the preamble
    case.burst(3, 700, 8, freq_hz=-140e3, h=0.67)
    case.write(s(3) + 2000, k.DATA_BEATS, 44)              # after the burst, idle
    case.strobe(4)
    case.burst(4, 250, 360, freq_hz=130e3)

    # The decoder takes every second beat from the slot 2 strobe on, so the writes during detection
    # and the last three bursts also meet a slow output
    case.ready_cycles(3 * s(2), 3 * case.length, "toggle")
    case.noise(es_n0_list(case, 7))
    return case


def case_resets(n_bins):
    case = Case("resets", 808, 2, n_bins)
    common_setup(case, beats=32)
    for slot in range(2):
        case.strobe(slot)
        case.burst(slot, 40 + slot, 256, freq_hz=float(case.rng.uniform(-150e3, 150e3)))
    case.noise(es_n0_list(case, 4))
    return case


def case_margins(n_bins):
    # Bursts on the tie between the two middle bins, with the preamble's last sample midway between
    # two bank entries, over a full turn of carrier phase. The winning bin and entry then rest on a
    # few counts of the bank.
    count = 32
    case = Case("margins", 909, count, n_bins, slot_samples=SLOT // 4)
    offset, length = 16, 512
    common_setup(case, offset=offset, length=length, beats=8)
    for slot in range(count):
        case.strobe(slot)
        case.burst(slot, offset + 84, 64, freq_hz=0.0, tau=0.0, phase=2.0 * np.pi * slot / count)
    case.noise([15.0] * (count + 2))
    return case


def case_thresholds(n_bins):
    # Bursts on either side of the peak and sync thresholds, each threshold written before its slot.
    # In slots 0 to 3 a burst in bin 0 meets the largest PEAK_THRESHOLD that still finds it, or the
    # next one up, which misses it, and its carrier phase is the first that leaves the outcome to the
    # lowest stored bit of bin 0's real correlation. In slots 4 and 5 a burst meets the smallest
    # SYNC_THRESHOLD that rejects it, or the next one down, which accepts it.
    plan = [("peak", "found"), ("peak", "missed"), ("peak", "found"), ("peak", "missed"),
            ("sync", "rejected"), ("sync", "accepted")]
    phases = [0.0] * len(plan)
    peak = [frontend.PEAK_THRESHOLD_DEFAULT] * len(plan)
    sync_bar = [sync.THRESHOLD_DEFAULT] * len(plan)
    for slot, (kind, outcome) in enumerate(plan):
        if kind != "peak":
            continue
        for step in range(THRESHOLD_PHASES):
            phases[slot] = 2.0 * np.pi * step / THRESHOLD_PHASES
            window = threshold_window(build_thresholds(n_bins, plan, phases, peak, sync_bar), slot)
            exact = window_magnitudes(window, n_bins, False)
            cleared = window_magnitudes(window, n_bins, True)
            highest = next((t for t in range(255, 0, -1) if peak_outcome(exact, n_bins, t) is not None), None)
            if highest is None or highest == 255:
                continue
            peak[slot] = highest + (1 if outcome == "missed" else 0)
            if peak_outcome(exact, n_bins, peak[slot]) != peak_outcome(cleared, n_bins, peak[slot]):
                break
        else:
            raise AssertionError("thresholds: no phase leaves slot %d to the lowest bit of bin 0" % slot)

    # Sync bars from the accepted bursts' own magnitude and level
    case = build_thresholds(n_bins, plan, phases, peak, sync_bar)
    result = k.run(*case.stream.quantised(), case.events, n_bins)
    for record in result.bursts:
        kind, outcome = plan[record["slot"]]
        if kind == "sync":
            rejecting = (record["handoff"]["magnitude"] << sync.THRESHOLD_SHIFT) // record["handoff"]["level"] + 1
            sync_bar[record["slot"]] = rejecting if outcome == "rejected" else rejecting - 1
    return build_thresholds(n_bins, plan, phases, peak, sync_bar)


THRESHOLD_PHASES = 48
THRESHOLD_SLOT = SLOT // 4
THRESHOLD_OFFSET = 16
THRESHOLD_LENGTH = 512
THRESHOLD_START = 84
THRESHOLD_WRITE_LEAD = 200   # samples from a threshold write to its slot's strobe


def build_thresholds(n_bins, plan, phases, peak, sync_bar):
    case = Case("thresholds", 1010, len(plan), n_bins, slot_samples=THRESHOLD_SLOT)
    common_setup(case, offset=THRESHOLD_OFFSET, length=THRESHOLD_LENGTH, beats=8)
    for slot, (kind, _) in enumerate(plan):
        when = case.slot_start(slot) - THRESHOLD_WRITE_LEAD
        case.write(when, k.PEAK_THRESHOLD, peak[slot])
        case.write(when + WRITE_SPACING, k.SYNC_THRESHOLD, sync_bar[slot])
        case.strobe(slot)
        freq = c.bin_frequency_hz(0 if kind == "peak" else n_bins // 2, n_bins)
        case.burst(slot, THRESHOLD_OFFSET + THRESHOLD_START, 64, freq_hz=freq, tau=0.0, phase=phases[slot])
    case.noise([12.0] * (len(plan) + 2))
    return case


def threshold_window(case, slot):
    samples_i, samples_q = case.stream.quantised()
    first = case.slot_start(slot) + THRESHOLD_OFFSET
    return samples_i[first:first + THRESHOLD_LENGTH], samples_q[first:first + THRESHOLD_LENGTH]


def window_magnitudes(window, n_bins, low_bit_cleared):
    # Bank outputs of one window, optionally with the lowest stored bit of bin 0's real correlation
    # cleared (the bank stores each correlation halved)
    entry_i, entry_q, index = frontend.window_entries(*window)
    re, im, _ = frontend.entry_correlations(entry_i, entry_q, n_bins)
    if low_bit_cleared:
        re = re.copy()
        re[:, 0] = 2 * ((re[:, 0] >> 1) & ~1)
    return index, frontend.magnitude(re, im)


def peak_outcome(outputs, n_bins, threshold):
    index, mags = outputs
    search = frontend.PeakSearch(threshold, n_bins)
    for entry in range(len(index)):
        found = search.output(entry == 0, int(index[entry]), mags[entry])
        if found is not None:
            return (found["peak_index"], found["bin"])
    return None


# FULL-LOAD LEAD
# With maximum-length bursts in consecutive slots, the window of slot j needs the bank of burst j - 2,
# whose last data sample came 2 slots less the lead and the burst before the window's first sample.
# The leads below follow the model's own bank release bounds, so they move with the detector figures.
# The windows case carries both tests after its own four slots, one part at the largest lead with no
# drop and one at the smallest lead past it that drops slot 2 of its part.

LEAD_SLOTS = 4
LEAD_SETUP = 256                              # samples from the start of a part to its first strobe
LEAD_WINDOW_TAIL = 2 * c.PREAMBLE_SAMPLES     # window samples after the preamble start
LEAD_SEARCH = 16                              # leads tried on either side of the derived one
LEAD_DROP_SLOT = 2
LIMIT_SEED = 6161
DROP_SEED = 6262
BURST_SAMPLES = c.PREAMBLE_SAMPLES + c.SYNC_SAMPLES + c.SAMPLES_PER_BIT * c.MAX_DATA_BITS


def release_bounds(bits):
    # Cycles from the last data sample at the port to the bank being freed, decoder always ready
    return k.detector_bounds(k.TRACKING_LAG, bits, k.Ready([], None))


def lead_gap_cycles(lead):
    # From burst j - 2's last data sample to the first sample of slot j's window
    return c.CYCLES_PER_SAMPLE * (2 * SLOT - lead - BURST_SAMPLES + 1)


def cycles_to_samples(cycles):
    return -(-cycles // c.CYCLES_PER_SAMPLE)


def append_lead_part(case, seed, lead, drops, writes):
    # The part has a stream and a random generator of its own and starts after the case's last sample,
    # so no draw, sample or setting before it changes. It ends once the model's release bound, the
    # output drain and the margin have passed after its last burst, so every bank is free again there.
    base = case.length
    offset = max(k.Registers(w[1:] for w in case.events if w[0] == k.EVENT_WRITE).value(k.SEARCH_OFFSET, base)
                 & 0xFFF, 4)
    _, release_max = release_bounds(c.MAX_DATA_BITS)
    strobes = [LEAD_SETUP + slot * SLOT for slot in range(LEAD_SLOTS)]
    last_data = strobes[-1] + offset + lead + BURST_SAMPLES - 1
    length = last_data + 1 + cycles_to_samples(release_max + k.OUTPUT_DRAIN + k.MARGIN) + END_MARGIN
    stream = channel.Stream(length, seed)
    rng = stream.rng
    for strobe in strobes:
        freq = float(rng.uniform(-150e3, 150e3))
        tau = float(rng.uniform(0.0, 0.5))
        phase = float(rng.uniform(0.0, 2.0 * np.pi))
        stream.add_burst(strobe + offset + lead, stream.random_bits(c.MAX_DATA_BITS), tau=tau, freq_hz=freq,
                         phase=phase)
    es_n0 = [float(rng.uniform(10.0, 15.0)) for _ in range(LEAD_SLOTS + 1)]
    edges = [0] + strobes[1:] + [strobes[-1] + SLOT, length]
    for span, value in enumerate(es_n0):
        stream.add_noise(value, edges[span], edges[span + 1])

    # Slots in the model count every strobe of the case
    slots_before = sum(1 for e in case.events if e[0] == k.EVENT_STROBE)
    for when, (address, value) in enumerate(writes):
        case.write(base + 16 + when * WRITE_SPACING, address, value)
    for strobe in strobes:
        case.events.append((k.EVENT_STROBE, base + strobe, 0, 0))
    for record in stream.bursts:
        for field in ("offset", "first_data", "last_data"):
            record[field] += base
        case.stream.bursts.append(record)
    case.stream.x = np.concatenate((case.stream.x, stream.x))
    case.length += length
    case.drops += [slots_before + slot for slot in drops]
    case.es_n0 = case.es_n0[:slots_before] + es_n0[:LEAD_SLOTS]
    case.part_openings.append(base + strobes[0] + offset)
    return case


def limit_part(case, lead):
    return append_lead_part(case, LIMIT_SEED, lead, [],
                            [(k.SEARCH_LENGTH, lead + LEAD_WINDOW_TAIL), (k.DATA_BEATS, c.MAX_DATA_BITS // 8 - 1)])


def drop_part(case, lead):
    return append_lead_part(case, DROP_SEED, lead, [LEAD_DROP_SLOT], [(k.SEARCH_LENGTH, lead + LEAD_WINDOW_TAIL)])


def lead_outcome(case):
    # True when the model runs the case with the drops it was built for. A refusal because the bank
    # state at an opening is not decided, or a drop outcome other than the case's, gives False.
    samples = case.stream.quantised()
    try:
        k.run(samples[0], samples[1], case.events, case.n_bins, case.drops, case.ready)
    except AssertionError as error:
        if "bank state" in str(error) or "drop is" in str(error):
            return False
        raise
    return True


def limit_lead(plain):
    # Largest lead at which every bank is surely free at the opening that needs it
    _, release_max = release_bounds(c.MAX_DATA_BITS)
    needed = release_max + k.MARGIN
    derived = 2 * SLOT - BURST_SAMPLES + 1 - cycles_to_samples(needed)
    passes = lambda lead: lead_outcome(limit_part(plain(), lead))
    lead = derived
    while not passes(lead):
        lead -= 1
        if lead < derived - LEAD_SEARCH:
            raise AssertionError("windows: no full-load lead near %d passes without a drop" % derived)
    while passes(lead + 1):
        lead += 1
        if lead > derived + LEAD_SEARCH:
            raise AssertionError("windows: full-load leads beyond %d keep passing" % derived)
    print("windows       full-load lead %d samples, no drop: D at most %d cycles, gap %d cycles, margin %d"
          % (lead, release_max, lead_gap_cycles(lead), k.MARGIN))
    return lead


def drop_lead(plain, limit):
    # Smallest lead at which the bank of the part's burst 0 is surely still held when its slot 2 window
    # should open
    release_min, _ = release_bounds(c.MAX_DATA_BITS)
    allowed = release_min - k.MARGIN
    derived = 2 * SLOT - BURST_SAMPLES + 1 - cycles_to_samples(allowed) + 1
    passes = lambda lead: lead_outcome(drop_part(limit_part(plain(), limit), lead))
    lead = derived
    while not passes(lead):
        lead += 1
        if lead > derived + LEAD_SEARCH:
            raise AssertionError("windows: no full-load lead near %d gives a drop" % derived)
    print("windows       full-load lead %d samples, one drop: D at least %d cycles, gap %d cycles, margin %d"
          % (lead, release_min, lead_gap_cycles(lead), k.MARGIN))
    return lead


def check_release_part(plain, case):
    # The appended parts must leave the stream, the events and the model's outputs of the four slots
    # before them exactly as they were
    alone = plain()
    alone_i, alone_q = alone.stream.quantised()
    case_i, case_q = case.stream.quantised()
    count = alone.length
    if not (np.array_equal(alone_i, case_i[:count]) and np.array_equal(alone_q, case_q[:count])):
        raise AssertionError("windows: the full-load parts change the samples before them")
    if case.events[:len(alone.events)] != alone.events:
        raise AssertionError("windows: the full-load parts change the events before them")
    before = k.run(alone_i, alone_q, alone.events, alone.n_bins, alone.drops, alone.ready)
    after = k.run(case_i, case_q, case.events, case.n_bins, case.drops, case.ready)
    fields = ("slot", "last_sample", "bin", "candidate", "cycles", "beats")
    records = lambda result: [tuple(b[f] for f in fields) + (estimate_word(b["estimate"]),) for b in result.bursts]
    if after.beats[:len(before.beats)] != before.beats or \
            records(after)[:len(before.bursts)] != records(before):
        raise AssertionError("windows: the full-load parts change the beats or bursts before them")

    # Every bank free again, by the model's upper bounds and margin, when a part's first window opens.
    # A missed window's bank is held 8 cycles past its close, as in the model.
    for opening in case.part_openings:
        held = [b["detector_done"][1] for b in after.bursts if b["first"] < opening]
        held += [c.CYCLES_PER_SAMPLE * (w["close"] - 1) + k.WINDOW_CLOSE_DELAY + 8
                 for w in after.windows if w["outcome"] == "miss" and w["first"] < opening]
        if max(held) + k.MARGIN > c.CYCLES_PER_SAMPLE * opening:
            raise AssertionError("windows: a bank may still be held when the part at sample %d opens" % opening)


def case_windows_full_load(n_bins):
    position = window_end_position(n_bins)

    plain = lambda: case_windows(n_bins, position)
    limit = limit_lead(plain)
    drop = drop_lead(plain, limit)
    case = drop_part(limit_part(plain(), limit), drop)
    check_release_part(plain, case)
    return case


# SEARCH START
# A preamble found at the first entry of a search starts one sample before the search's first
# sample, at the window's first sample less one or at a resumed search's first sample less one.
# Before each such burst a window leaves its samples in the same bank: a loud one (I = Q = +1900,
# PEAK_THRESHOLD 255, so that it misses) or a quiet one (I = Q = +2). The bursts after a loud and
# after a quiet window are the same samples, so the estimates and beats of each pair must be equal,
# which the generator checks on the model before it writes the case. Every bank is free at every
# opening, so each window takes bank 0. In the last two slots the window first finds a preamble
# whose sync word arrives a sample late or early and which SYNC_THRESHOLD 255 rejects, so that the
# late and the early candidate win a rejection. The correlation resumes on an even sample, and the
# next burst's preamble starts one sample earlier, on the sample that the burst buffer captured in
# the cycle of the rejection.

START_SLOT = SLOT // 2
START_OFFSET = 8
START_LENGTH = 700
START_BEATS = 8
START_LOUD = 1900
START_QUIET = 2
START_NOISE_SIGMA = 3.0
START_STRONG = 1000.0
START_WEAK = 150.0
START_REJECTED = 20                # window position of the rejected preamble, or one more
START_TAUS = (0.0, 0.1, -0.1, 0.2, -0.2, 0.3, -0.3, 0.4, -0.4)
START_WRITE_LEAD = 200
START_SYNC_BACK = 370              # window samples from the rejected preamble to SYNC_THRESHOLD's return


def start_plan():
    # (kind, burst amplitude, slip of the rejected preamble) per slot; copy slots repeat the samples
    # of the slot two before
    return [("loud", None, 0), ("burst", START_STRONG, 0), ("quiet", None, 0), ("copy", None, 0),
            ("loud", None, 0), ("burst", START_WEAK, 0), ("quiet", None, 0), ("copy", None, 0),
            ("loud", None, 0), ("resumed", START_STRONG, 1), ("loud", None, 0), ("resumed", START_STRONG, -1)]


def build_search_start(n_bins, taus, rejected, resumed):
    # rejected and resumed: window positions of each resumed slot's two preambles (None: no burst)
    plan = start_plan()
    case = Case("search_start", 1111, len(plan), n_bins, slot_samples=START_SLOT)
    common_setup(case, offset=START_OFFSET, length=START_LENGTH, beats=START_BEATS)
    s = case.slot_start
    for slot, (kind, amplitude, slip) in enumerate(plan):
        threshold = 255 if kind in ("loud", "quiet") else frontend.PEAK_THRESHOLD_DEFAULT
        case.write(s(slot) - START_WRITE_LEAD, k.PEAK_THRESHOLD, threshold)
        case.strobe(slot)
        first = s(slot) + START_OFFSET
        if kind in ("loud", "quiet"):
            level = START_LOUD if kind == "loud" else START_QUIET
            case.stream.x[first:first + START_LENGTH] += level + 1j * level
        elif kind == "burst":
            case.burst(slot, START_OFFSET, 8 * START_BEATS, freq_hz=37e3, tau=taus[slot], phase=1.0,
                       amplitude=amplitude)
        elif kind == "resumed":
            case.write(s(slot) - START_WRITE_LEAD + WRITE_SPACING, k.SYNC_THRESHOLD, 255)
            case.burst(slot, START_OFFSET + rejected[slot], 0, freq_hz=-20e3, tau=0.0, phase=2.0, slip=slip,
                       amplitude=amplitude)
            case.write(first + rejected[slot] + START_SYNC_BACK, k.SYNC_THRESHOLD, sync.THRESHOLD_DEFAULT)
            if resumed[slot] is not None:
                case.burst(slot, START_OFFSET + resumed[slot], 8 * START_BEATS, freq_hz=55e3, tau=taus[slot],
                           phase=0.5, amplitude=amplitude)
    sigma_db = 10.0 * np.log10(c.AMPLITUDE ** 2 / (2.0 * START_NOISE_SIGMA ** 2))
    case.stream.add_noise(sigma_db)
    for slot, (kind, _, _) in enumerate(plan):
        if kind == "copy":
            source = s(slot - 2)
            case.stream.x[s(slot):s(slot) + START_SLOT] = case.stream.x[source:source + START_SLOT]
            for record in [b for b in case.stream.bursts if b["slot"] == slot - 2]:
                copy = dict(record)
                copy["slot"] = slot
                for field in ("offset", "first_data", "last_data"):
                    copy[field] += s(slot) - source
                case.stream.bursts.append(copy)
    case.es_n0 = [sigma_db] * (len(plan) + 2)
    return case


def start_result(case):
    samples = case.stream.quantised()
    return k.run(samples[0], samples[1], case.events, case.n_bins)


def start_window(result, slot):
    return next(w for w in result.windows if w["slot"] == slot)


def start_burst(result, slot):
    return next((b for b in result.bursts if b["slot"] == slot), None)


def case_search_start(n_bins):
    plan = start_plan()
    taus = [0.0] * len(plan)
    rejected = [START_REJECTED] * len(plan)
    resumed = [None] * len(plan)
    build = lambda: build_search_start(n_bins, taus, rejected, resumed)

    # Each burst's fraction of a sample is chosen so that the peak search confirms its preamble at
    # its search's first entry; the samples of the other slots do not depend on it.
    for slot, (kind, _, _) in enumerate(plan):
        if kind != "burst":
            continue
        for tau in START_TAUS:
            taus[slot] = tau
            burst = start_burst(start_result(build()), slot)
            if burst is not None and burst["p_bank"] == -1:
                break
        else:
            raise AssertionError("search_start: no fraction puts slot %d's peak at the first entry" % slot)

    # The rejected preamble's position makes the resumed search start on an even sample, the late or
    # early candidate must win the rejection, and the next preamble starts one sample before the
    # resumed search's first sample.
    restarts = {}
    for slot, (kind, _, slip) in enumerate(plan):
        if kind != "resumed":
            continue
        for position in (START_REJECTED, START_REJECTED + 1):
            rejected[slot] = position
            window = start_window(start_result(build()), slot)
            rejects = window["rejects"]
            if len(rejects) != 1 or rejects[0]["candidate"] != slip:
                raise AssertionError("search_start: slot %d's preamble is not rejected once with candidate %+d"
                                     % (slot, slip))
            if rejects[0]["restart"] % 2 == 0:
                break
        else:
            raise AssertionError("search_start: no rejected position gives an even restart in slot %d" % slot)
        restart = rejects[0]["restart"]
        resumed[slot] = restart - 1
        for tau in START_TAUS:
            taus[slot] = tau
            result = start_result(build())
            window = start_window(result, slot)
            burst = start_burst(result, slot)
            if burst is not None and [r["restart"] for r in window["rejects"]] == [restart] \
                    and burst["p_bank"] == restart - 1:
                break
        else:
            raise AssertionError("search_start: no fraction puts slot %d's resumed peak at its first entry" % slot)
        restarts[slot] = (rejected[slot], slip, restart)

    # The bursts after a loud and after a quiet window are the same samples and must give the same
    # estimates and beats
    case = build()
    result = start_result(case)
    for slot, (kind, _, _) in enumerate(plan):
        if kind != "copy":
            continue
        first = start_burst(result, slot - 2)
        again = start_burst(result, slot)
        if first is None or again is None or estimate_word(first["estimate"]) != estimate_word(again["estimate"]) \
                or first["llrs"] != again["llrs"]:
            raise AssertionError("search_start: slots %d and %d differ in the model" % (slot - 2, slot))
    print("search_start  fractions %s; rejected preamble at, candidate, resumed search at: %s"
          % (taus, restarts))
    return case


# RUN

def simulate(case, release=k.RELEASE_DEFAULT):
    case.samples = case.stream.quantised()
    events = list(case.events)
    result = k.run(case.samples[0], case.samples[1], events, case.n_bins, case.drops, case.ready, release)
    last_close = max([w["close"] for w in result.windows] + [0])
    end = max(result.busy_until // 3, last_close, case.minimum_end) + END_MARGIN
    end = max(end, max(e[1] for e in events) + k.WRITE_SETTLE)
    if end >= case.length:
        raise AssertionError("%s: case too long for its stream" % case.name)
    return result, end


def bit_errors(case, result):
    # Hard decisions (negative LLR = bit 1) against the bits sent in the burst the model tracked
    errors = 0
    compared = 0
    for record in result.bursts:
        sent = [b for b in case.stream.bursts if abs(b["first_data"] - record["data_start"]) <= 3]
        record["sent"] = sent[0] if sent else None
        record["errors"] = None
        if not sent:
            continue
        data = sent[0]["data"]
        hard = [1 if llr < 0 else 0 for llr in record["llrs"]]
        count = min(len(hard), len(data))
        record["errors"] = sum(1 for x, y in zip(hard[:count], data[:count]) if x != y)
        errors += record["errors"]
        compared += count
    return compared, errors


def window_end_position(n_bins):
    # Latest preamble start (in window samples) that the search still finds, with this case's noise
    for position in range(1024 - 256, 600, -1):
        case = case_windows(n_bins, position)
        case.samples = case.stream.quantised()
        first = case.slot_start(0) + 16
        found = frontend.search(case.samples[0][first:first + 1024], case.samples[1][first:first + 1024], n_bins,
                                frontend.PEAK_THRESHOLD_DEFAULT)
        if found is not None and abs(found["peak_index"] - 255 - position) <= 2:
            return position
    raise AssertionError("no window end position found")


def all_cases(n_bins):
    return [
        ("workload", lambda: case_workload(n_bins)),
        ("acquisition", lambda: case_acquisition(n_bins)),
        ("idle", lambda: case_idle(n_bins)),
        ("offsets", lambda: case_offsets(n_bins)),
        ("backpressure", lambda: case_backpressure(n_bins)),
        ("windows", lambda: case_windows_full_load(n_bins)),
        ("lengths", lambda: case_lengths(n_bins)),
        ("resets", lambda: case_resets(n_bins)),
        ("margins", lambda: case_margins(n_bins)),
        ("thresholds", lambda: case_thresholds(n_bins)),
        ("search_start", lambda: case_search_start(n_bins)),
    ]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(HERE, "..", "tests", "cases"))
    parser.add_argument("--bins", type=int, default=c.N_BINS_DEFAULT)
    parser.add_argument("--only", nargs="*")
    parser.add_argument("--verbose", action="store_true")
    parser.add_argument("--release", choices=k.RELEASES, default=k.RELEASE_DEFAULT,
                        help="counter rules of this release (2.2 wraps every counter)")
    args = parser.parse_args()

    for name, make in all_cases(args.bins):
        if args.only and name not in args.only:
            continue
        case = make()
        result, end = simulate(case, args.release)
        expected = expected_registers(result, end)
        write_case(case, result, end, args.out, expected)
        compared, errors = bit_errors(case, result)
        print("%-13s samples %6d  bursts %2d of %2d sent  beats %4d  bit errors %d/%d  "
              "burst %d drop %d miss %d reject %d"
              % (case.name, end + 1, len(result.bursts), len(case.stream.bursts), len(result.beats),
                 errors, compared, result.counters[k.BURST_COUNT], result.counters[k.DROP_COUNT],
                 result.counters[k.MISS_COUNT], result.counters[k.REJECT_COUNT]))
        if args.verbose:
            for b in result.bursts:
                sent = b["sent"] or {}
                timing = 256.0 * (sent.get("offset", 0) + sent.get("tau", 0) - b["first"] - b["p_bank"])
                print("    slot %2d  bin %2d  c %+d  d %+d  cycles %2d  beats %3d  freq %7.1f kHz (sent %7.1f)  "
                      "timing %5d (sent %5.0f)  h %.3f  Es/N0 %4.1f dB  errors %s"
                      % (b["slot"], b["bin"], sync.centre(b["estimate"]["timing"]), b["candidate"], b["cycles"],
                         b["beats"],
                         c.freq_word_to_hz(int(b["estimate"]["freq"])) / 1e3, sent.get("freq_hz", 0) / 1e3,
                         int(b["estimate"]["timing"]), timing, sent.get("h", 0), case.es_n0[b["slot"]], b["errors"]))


if __name__ == "__main__":
    main()
