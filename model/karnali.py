import numpy as np

import constants as c
import detector
import estimator
import frontend
import sync
import tracking


# EVENT KINDS
EVENT_END_OF_LIST = 0
EVENT_STROBE = 1
EVENT_WRITE = 2
EVENT_STALL = 3
EVENT_END = 4
EVENT_EXPECT = 5

# REGISTER ADDRESSES
ID = 0x00
CONTROL = 0x01
SEARCH_OFFSET = 0x02
SEARCH_LENGTH = 0x03
DATA_BEATS = 0x04
PEAK_THRESHOLD = 0x05
SYNC_THRESHOLD = 0x06
LLR_SCALE = 0x07
LOOP_GAINS = 0x08
STATUS = 0x10
BURST_COUNT = 0x11
DROP_COUNT = 0x12
MISS_COUNT = 0x13
REJECT_COUNT = 0x14
LAST_HANDOFF = 0x15
LAST_FREQ = 0x16
LAST_INDEX = 0x17
LAST_TIMING = 0x18
COLLISION = 0x19

ID_VALUE = 0x4B424431
MAX_BEATS = 118

# RELEASES
# Release 2.3 stops DROP_COUNT, MISS_COUNT and REJECT_COUNT at 0xFFFF and sets STATUS[5] at the first
# event that finds one of them there. Release 2.2 and earlier wrap every counter.
RELEASES = ("2.2", "2.3")
RELEASE_DEFAULT = "2.3"
COUNTER_LIMIT = 0xFFFF
SATURATING = (DROP_COUNT, MISS_COUNT, REJECT_COUNT)
STATUS_SATURATED = 1 << 5


def register_defaults():
    return {
        CONTROL: 0,
        SEARCH_OFFSET: 16,
        SEARCH_LENGTH: 1024,
        DATA_BEATS: 117,
        PEAK_THRESHOLD: 44,
        SYNC_THRESHOLD: 36,
        LLR_SCALE: 16,
        LOOP_GAINS: 0x6FC,
    }


# SCHEDULE BOUNDS
# A register write started at sample w is assumed to take effect at some time in [w, w + WRITE_SETTLE].
# The model refuses a case in which a register is written inside that span of a moment where it is used.
WRITE_SETTLE = 96
CYCLES_PER_SAMPLE = c.CYCLES_PER_SAMPLE
TRACKING_LAG = (0, 360)              # cycles from the last data sample at the port to the bank being full
DETECTOR_FIXED = (-86, 0)            # cycles beyond nine per bit and the per-window cycles (pipeline, start and release)
DETECTOR_PER_WINDOW = (4, 6)         # cycles per 32-step window (pass turnaround)
DETECTOR_FREE_WORK = 256             # detector cycles that can proceed while the output is stalled
OUTPUT_DRAIN = 400                   # cycles from detector done to the last beat leaving, upper bound
MARGIN = 300                         # cycles between a bound and a window opening
WINDOW_CLOSE_DELAY = 64              # cycles from the window's last sample to its close


def round_half_even_shift(value, shift):
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and (quotient & 1)):
        quotient += 1
    return quotient


def llr_lane(llr, scale):
    value = round_half_even_shift(int(llr) * int(scale), 6)
    return max(-31, min(31, value))


def pack_beats(llrs, scale):
    beats = []
    count = len(llrs) // c.LLR_LANES
    for beat in range(count):
        word = 0
        for lane in range(c.LLR_LANES):
            value = llr_lane(llrs[beat * c.LLR_LANES + lane], scale)
            word |= (value & 0x3F) << (6 * lane)
        beats.append((1 if beat == count - 1 else 0, word))
    return beats


# REGISTER TIMELINE

class Registers:
    def __init__(self, writes):
        self.writes = sorted(writes)
        self.defaults = register_defaults()

    def value(self, address, sample):
        value = self.defaults.get(address, 0)
        for when, written_address, written in self.writes:
            if written_address == address and when + WRITE_SETTLE <= sample:
                value = written
        return value

    def stable(self, address, first, last, what):
        # Value used anywhere in [first, last]: a write that may still be settling there is ambiguous
        for when, written_address, _ in self.writes:
            if written_address == address and first - WRITE_SETTLE < when <= last:
                raise AssertionError("register 0x%02x written at sample %d while %s uses it (%d..%d)"
                                     % (address, when, what, first, last))
        return self.value(address, first)


# READY TIMELINE

class Ready:
    def __init__(self, stalls, pattern):
        # Long stalls are intervals in cycles, the pattern is one flag per cycle (True = ready)
        self.stalls = sorted((CYCLES_PER_SAMPLE * sample, CYCLES_PER_SAMPLE * (sample + count))
                             for sample, count in stalls)
        self.low_runs = []
        if pattern is not None:
            low = ~np.asarray(pattern, dtype=bool)
            edges = np.flatnonzero(np.diff(np.concatenate(([0], low.astype(np.int8), [0]))))
            for begin, end in zip(edges[0::2], edges[1::2]):
                if end - begin > 4:
                    self.low_runs.append((int(begin), int(end)))

    def blocked(self, first, last):
        total = 0
        for begin, end in self.stalls + self.low_runs:
            total += max(0, min(end, last) - max(begin, first))
        return total


def detector_bounds(start, bits, ready):
    windows = (bits + 31) // 32
    work_min = 9 * bits + DETECTOR_FIXED[0] + DETECTOR_PER_WINDOW[0] * windows
    work_max = 9 * bits + DETECTOR_FIXED[1] + DETECTOR_PER_WINDOW[1] * windows

    done_max = start[1] + work_max
    for _ in range(64):
        extended = start[1] + work_max + ready.blocked(start[0], done_max)
        if extended == done_max:
            break
        done_max = extended

    done_min = start[0] + work_min
    for begin, end in ready.stalls:
        if begin >= done_min or end <= start[0]:
            continue
        progress = max(begin - start[0], 3 * bits) + DETECTOR_FREE_WORK
        remaining = work_min - progress
        if remaining > 0:
            done_min = max(done_min, end + remaining)
    return done_min, done_max


# EVENT COUNTERS

class Counters(dict):
    def __init__(self, release=RELEASE_DEFAULT):
        if release not in RELEASES:
            raise ValueError("release %s is not one of %s" % (release, ", ".join(RELEASES)))
        super().__init__({BURST_COUNT: 0, DROP_COUNT: 0, MISS_COUNT: 0, REJECT_COUNT: 0})
        self.release = release
        self.saturated = False

    def step(self, address):
        if self.release != "2.2" and address in SATURATING and self[address] == COUNTER_LIMIT:
            self.saturated = True
        else:
            self[address] = (self[address] + 1) & COUNTER_LIMIT

    def status_bits(self):
        # STATUS[5] alone
        return STATUS_SATURATED if self.saturated else 0


# CASE RUN

class Result:
    def __init__(self, release=RELEASE_DEFAULT):
        self.beats = []
        self.bursts = []
        self.windows = []
        self.counters = Counters(release)
        self.busy_until = 0


def window_slice(values, first, count):
    out = np.zeros(count, dtype=np.int64)
    available = values[first:first + count]
    out[:len(available)] = available
    return out


def run(samples_i, samples_q, events, n_bins=c.N_BINS_DEFAULT, drops=(), ready_pattern=None,
        release=RELEASE_DEFAULT):
    samples_i = np.asarray(samples_i, dtype=np.int64)
    samples_q = np.asarray(samples_q, dtype=np.int64)
    rounded_i = c.r8(samples_i)
    rounded_q = c.r8(samples_q)
    total = len(samples_i)

    writes = [(e[1], e[2], e[3]) for e in events if e[0] == EVENT_WRITE]
    strobes = sorted(e[1] for e in events if e[0] == EVENT_STROBE)
    stalls = [(e[1], e[3]) for e in events if e[0] == EVENT_STALL]
    registers = Registers(writes)
    ready = Ready(stalls, ready_pattern)
    drops = set(drops)
    result = Result(release)

    banks = []                       # (taken, free_min, free_max) in cycles
    detector_free = (0, 0)

    for slot, strobe in enumerate(strobes):
        enable = registers.stable(CONTROL, strobe, strobe, "slot strobe %d" % slot) & 1
        if not enable:
            continue
        offset = max(registers.value(SEARCH_OFFSET, strobe) & 0xFFF, 4)
        length = max(registers.value(SEARCH_LENGTH, strobe) & 0xFFF, 1)
        first = strobe + offset
        close = first + length
        registers.stable(SEARCH_OFFSET, strobe, first, "slot %d" % slot)
        registers.stable(SEARCH_LENGTH, strobe, close, "slot %d" % slot)
        if slot + 1 < len(strobes) and CYCLES_PER_SAMPLE * strobes[slot + 1] <= \
                CYCLES_PER_SAMPLE * (close - 1) + WINDOW_CLOSE_DELAY + MARGIN:
            raise AssertionError("slot %d window still open at the next strobe" % slot)
        if close + 512 > total:
            raise AssertionError("slot %d window runs past the samples" % slot)

        # BANK CHECK
        opening = CYCLES_PER_SAMPLE * first
        surely_busy = sum(1 for taken, free_min, _ in banks if taken <= opening and free_min > opening + MARGIN)
        maybe_busy = sum(1 for taken, _, free_max in banks if taken <= opening and free_max + MARGIN > opening)
        if maybe_busy >= 2 and surely_busy < 2:
            raise AssertionError("slot %d: bank state at the window opening is not decided by the schedule"
                                 % slot)
        dropped = surely_busy >= 2
        if dropped != (slot in drops):
            raise AssertionError("slot %d: drop is %s by the schedule, %s by the case"
                                 % (slot, dropped, slot in drops))
        if dropped:
            result.counters.step(DROP_COUNT)
            result.windows.append(dict(slot=slot, first=first, close=close, outcome="drop"))
            continue
        banks = [b for b in banks if b[2] + MARGIN > opening]

        threshold = registers.stable(PEAK_THRESHOLD, first, close, "slot %d search" % slot)
        window_i = window_slice(samples_i, first, length)
        window_q = window_slice(samples_q, first, length)
        # Rounded and full samples by search index, long enough for the longest burst after the window
        span = length + c.SLOT_SAMPLES
        stream_i = window_slice(samples_i, first, span)
        stream_q = window_slice(samples_q, first, span)
        stream_r8_i = window_slice(rounded_i, first, span)
        stream_r8_q = window_slice(rounded_q, first, span)

        start = 0                    # first sample that the correlator bank takes
        captured = 0                 # first sample that the burst buffer captures
        burst = None
        rejects = []
        while start < length:
            found = frontend.search(window_i[start:], window_q[start:], n_bins, threshold, start)
            if found is None:
                break
            peak_index = int(found["peak_index"])
            peak_bin = int(found["bin"])
            p_bank = peak_index - 255
            # The search's first entry can confirm a preamble that starts one sample before the
            # search's first sample; the estimator reads a sample that the burst buffer did not
            # capture in this search as zero.
            if p_bank < start - 1:
                raise AssertionError("slot %d: preamble starts before the search" % slot)
            pre_i = searched_samples(stream_r8_i, captured, p_bank - 1, c.PREAMBLE_SAMPLES + 2)
            pre_q = searched_samples(stream_r8_q, captured, p_bank - 1, c.PREAMBLE_SAMPLES + 2)
            estimate = dict(estimator.estimate(pre_i, pre_q, peak_bin, n_bins))
            estimate.setdefault("bin", peak_bin)
            estimate.setdefault("n_bins", n_bins)
            sync_threshold = registers.stable(SYNC_THRESHOLD, first + peak_index, first + p_bank + 360,
                                              "slot %d sync" % slot)
            handoff = sync.correlate(stream_r8_i, stream_r8_q, p_bank, estimate, sync_threshold)
            if handoff["accept"]:
                burst = dict(peak=found, peak_index=peak_index, p_bank=p_bank, estimate=estimate,
                             handoff=handoff)
                break
            result.counters.step(REJECT_COUNT)
            captured, restart = restart_indices(p_bank, handoff)
            if restart >= length - 1:
                raise AssertionError("slot %d: rejection at or after the window's end" % slot)
            rejects.append(dict(peak_index=peak_index, bin=peak_bin, restart=restart, captured=captured,
                                candidate=int(handoff["candidate"])))
            start = restart

        if burst is None:
            result.counters.step(MISS_COUNT)
            closing = CYCLES_PER_SAMPLE * (close - 1) + WINDOW_CLOSE_DELAY
            banks.append((opening, closing, closing + 8))
            result.windows.append(dict(slot=slot, first=first, close=close, outcome="miss", rejects=rejects))
            continue

        # HANDOFF
        handoff = burst["handoff"]
        nominal = burst["p_bank"] + 320
        data_start = int(handoff["start"]) & 0xFFF
        data_start += 4096 * int(round((nominal - data_start) / 4096.0))
        if abs(data_start - nominal) > 3:
            raise AssertionError("slot %d: hand-off start %d far from %d" % (slot, data_start, nominal))
        found_sample = first + burst["peak_index"]
        load_sample = first + data_start
        if slot + 1 < len(strobes) and found_sample - 8 <= strobes[slot + 1] <= load_sample + 16:
            raise AssertionError("slot %d: next strobe between the peak and the hand-off" % slot)
        beats = min(registers.stable(DATA_BEATS, found_sample, load_sample, "slot %d copy" % slot) & 0x7F,
                    MAX_BEATS - 1) + 1
        bits = 8 * beats
        gains = registers.stable(LOOP_GAINS, load_sample, load_sample + 4 * bits, "slot %d tracking" % slot)
        last_sample = load_sample + 4 * bits - 1
        if last_sample + 8 >= first + span or last_sample + 8 >= total:
            raise AssertionError("slot %d: burst runs past the samples" % slot)

        # Tracking indexes its samples by the 12-bit search index
        base = 4096 * (data_start // 4096)
        words = tracking.track(stream_i[base:], stream_q[base:], handoff, beats, gains)
        if len(words) != bits:
            raise AssertionError("tracking gave %d words for %d bits" % (len(words), bits))
        llrs = detector.detect(list(words), beats)
        if len(llrs) != bits:
            raise AssertionError("detector gave %d values for %d bits" % (len(llrs), bits))

        # DETECTOR SCHEDULE
        full = (CYCLES_PER_SAMPLE * last_sample + TRACKING_LAG[0],
                CYCLES_PER_SAMPLE * last_sample + TRACKING_LAG[1])
        start_window = (max(full[0], detector_free[0]), max(full[1], detector_free[1]))
        done = detector_bounds(start_window, bits, ready)
        detector_free = done
        banks.append((opening, done[0], done[1]))
        output_end = done[1] + OUTPUT_DRAIN + ready.blocked(done[1], done[1] + OUTPUT_DRAIN)
        result.busy_until = max(result.busy_until, output_end)

        scale = registers.stable(LLR_SCALE, start_window[0] // CYCLES_PER_SAMPLE,
                                 output_end // CYCLES_PER_SAMPLE + 1, "slot %d output" % slot)
        beat_list = pack_beats(llrs, scale)
        result.beats.extend(beat_list)

        candidate = int(handoff["candidate"])
        if candidate > 1:
            candidate -= 4
        record = dict(slot=slot, first=first, peak_index=burst["peak_index"], p_bank=burst["p_bank"],
                      bin=int(burst["peak"]["bin"]), magnitude=int(burst["peak"].get("magnitude", 0)),
                      candidate=candidate, cycles=int(handoff["cycles"]), beats=beats,
                      data_start=load_sample, last_sample=last_sample, llrs=list(llrs),
                      estimate=burst["estimate"], handoff=handoff, words=list(words),
                      detector_start=start_window, detector_done=done, rejects=rejects)
        result.bursts.append(record)
        result.windows.append(dict(slot=slot, first=first, close=close, outcome="burst", rejects=rejects))
        result.counters.step(BURST_COUNT)

    return result


def searched_samples(stream, captured, first, count):
    # Samples first to first + count - 1 as the estimator reads them: the burst buffer holds the
    # search's samples from captured on, and one before them reads as zero.
    out = np.zeros(count, dtype=np.int64)
    for k in range(count):
        if first + k >= captured:
            out[k] = stream[first + k]
    return out


def restart_indices(p_bank, handoff):
    # The rejection comes REJECT_LATENCY cycles after the port cycle of the late candidate's last
    # sync sample. The burst buffer captures again from the first sample at the port in that cycle
    # or later, and the correlator bank takes samples again from the first one at the port in a later
    # cycle, since its clock starts a cycle after the capture's.
    nominal = p_bank + c.PREAMBLE_SAMPLES + c.SYNC_SAMPLES
    winner_start = nominal + ((int(handoff["start"]) - nominal + 2048) % 4096 - 2048)
    late_last = winner_start - int(handoff["candidate"])
    captured = late_last + -(-sync.REJECT_LATENCY // CYCLES_PER_SAMPLE)
    search = late_last + -(-(sync.REJECT_LATENCY + 1) // CYCLES_PER_SAMPLE)
    return captured, search
