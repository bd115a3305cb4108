import numpy as np

import constants as c


# SEARCH PARAMETERS
PEAK_THRESHOLD_DEFAULT = 44
NOISE_SHIFT = 6
CONFIRM_OUTPUTS = 2
BLANK_ENTRIES = c.BANK_ENTRIES
FREQUENCY_INDEX_LIMIT = c.N_BINS_MAX - 1

# Reference phase unit: 80 * 2^24 per turn holds h / 2 = 28 / 80 and the bin frequency words exactly.
TURN = 80 << c.FREQ_FRACTION_BITS


def reference_bits(frequency_index):
    # Sign bits (1 = negative) of the preamble reference at the bank taps, for frequency word
    # frequency_index * 10486. Tap j sits at preamble sample 255 - 4j, the last sample of bit 63 - j.
    if c.H_NOMINAL != 0.7:
        raise ValueError("reference assumes h = 0.7")
    a = c.symbols(c.PREAMBLE_LIST)
    total = np.concatenate(([0], np.cumsum(a)))
    word = frequency_index * c.BIN_HALF_STEP
    ref_i = []
    ref_q = []
    for j in range(c.BANK_TAPS):
        n = c.PREAMBLE_SAMPLES - 1 - 4 * j
        k = n // c.SAMPLES_PER_BIT
        s = n % c.SAMPLES_PER_BIT
        modulation = 28 * int(total[k]) + 7 * int(a[k]) * s
        theta = ((modulation << c.FREQ_FRACTION_BITS) + 80 * word * n) % TURN
        ref_i.append(1 if TURN // 4 < theta < 3 * TURN // 4 else 0)
        ref_q.append(1 if theta > TURN // 2 else 0)
    return np.array(ref_i, dtype=np.int64), np.array(ref_q, dtype=np.int64)


def bin_reference(b, n_bins):
    return reference_bits(2 * b - (n_bins - 1))


def entry_correlations(entry_i, entry_q, n_bins):
    # Correlations for every entry of an entry stream (sign bits, oldest first). Row k is the bank
    # output after entry k arrived. Rows below 126 would need entries from before the stream, so
    # the validity mask is false there.
    entry_i = np.asarray(entry_i, dtype=np.int64)
    entry_q = np.asarray(entry_q, dtype=np.int64)
    count = len(entry_i)
    span = 2 * (c.BANK_TAPS - 1)
    re = np.zeros((count, n_bins), dtype=np.int64)
    im = np.zeros((count, n_bins), dtype=np.int64)
    valid = np.arange(count) >= span
    padded_i = np.concatenate((np.zeros(span, dtype=np.int64), entry_i))
    padded_q = np.concatenate((np.zeros(span, dtype=np.int64), entry_q))
    for b in range(n_bins):
        ref_i, ref_q = bin_reference(b, n_bins)
        agree_re = np.zeros(count, dtype=np.int64)
        agree_im = np.zeros(count, dtype=np.int64)
        for j in range(c.BANK_TAPS):
            tap_i = padded_i[span - 2 * j:span - 2 * j + count]
            tap_q = padded_q[span - 2 * j:span - 2 * j + count]
            agree_re += (tap_i == ref_i[j]).astype(np.int64) + (tap_q == ref_q[j]).astype(np.int64)
            agree_im += (tap_q == ref_i[j]).astype(np.int64) + (tap_i != ref_q[j]).astype(np.int64)
        re[:, b] = 2 * agree_re - 2 * c.BANK_TAPS
        im[:, b] = 2 * agree_im - 2 * c.BANK_TAPS
    return re, im, valid


def magnitude(re, im):
    # max + min / 2 on the even correlation values, exact in integers
    half_re = np.abs(re) >> 1
    half_im = np.abs(im) >> 1
    return 2 * np.maximum(half_re, half_im) + np.minimum(half_re, half_im)


def noise_start(n_bins):
    # mean of the largest bin magnitude on noise, about 22 + n_bins / 2, in accumulator units
    return (22 + n_bins // 2) << NOISE_SHIFT


def threshold_limit(noise, threshold):
    return (noise * threshold) >> (NOISE_SHIFT + 4)


class PeakSearch:
    def __init__(self, threshold, n_bins):
        self.threshold = int(threshold) & 0xFF
        self.start = noise_start(n_bins)
        self.state = "idle"
        self.fresh = 0
        self.noise = self.start
        self.candidate = None
        self.count = 0

    def restart(self):
        self.state = "blank"
        self.fresh = 1
        self.noise = self.start

    def output(self, first, index, mags):
        # One bank output; returns the confirmed peak or None.
        if first:
            self.restart()
            return None
        if self.state == "blank":
            self.fresh += 1
            if self.fresh < BLANK_ENTRIES:
                return None
            self.state = "search"
        if self.state not in ("search", "armed"):
            return None
        best = int(np.argmax(mags))
        level = int(mags[best])
        if self.state == "search":
            if level > threshold_limit(self.noise, self.threshold):
                self.state = "armed"
                self.candidate = (index, best, level)
                self.count = 0
            else:
                self.noise += level - (self.noise >> NOISE_SHIFT)
            return None
        if level > self.candidate[2]:
            self.candidate = (index, best, level)
            self.count = 0
            return None
        self.count += 1
        if self.count < CONFIRM_OUTPUTS:
            return None
        self.state = "done"
        self.confirm_index = index
        index, best, level = self.candidate
        return dict(peak_index=index, bin=best, magnitude=level)


def window_entries(r_i, r_q, first_index=0):
    r_i = np.asarray(r_i, dtype=np.int64)
    r_q = np.asarray(r_q, dtype=np.int64)
    index = (first_index + np.arange(len(r_i))) % (1 << c.SEARCH_INDEX_BITS)
    even = (index & 1) == 0
    return (r_i[even] < 0).astype(np.int64), (r_q[even] < 0).astype(np.int64), index[even]


def search_detail(r_i, r_q, n_bins, threshold, first_index=0):
    # Also gives the search index of the bank output that confirmed the peak.
    entry_i, entry_q, index = window_entries(r_i, r_q, first_index)
    if len(index) < BLANK_ENTRIES:
        return None, None
    re, im, _ = entry_correlations(entry_i, entry_q, n_bins)
    mags = magnitude(re, im)
    peak = PeakSearch(threshold, n_bins)
    for k in range(len(index)):
        found = peak.output(k == 0, int(index[k]), mags[k])
        if found is not None:
            return found, peak.confirm_index
    return None, None


def search(r_i, r_q, n_bins, threshold, first_index=0):
    return search_detail(r_i, r_q, n_bins, threshold, first_index)[0]


# GENERATED REFERENCE TABLE

def reference_table_lines():
    lines = []
    for name, part in (("REFERENCE_I", 0), ("REFERENCE_Q", 1)):
        lines.append("    localparam [64*%d-1:0] %s = {" % (2 * FREQUENCY_INDEX_LIMIT + 1, name))
        indices = list(range(FREQUENCY_INDEX_LIMIT, -FREQUENCY_INDEX_LIMIT - 1, -1))
        for position, m in enumerate(indices):
            bits = reference_bits(m)[part]
            value = sum(int(bit) << j for j, bit in enumerate(bits))
            tail = "," if position < len(indices) - 1 else " "
            lines.append("        64'h%016x%s  // frequency index %d" % (value, tail, m))
        lines.append("    };")
    return lines


def write_reference(path):
    begin = "    // REFERENCE TABLE (generated by model/frontend.py, do not edit)"
    end = "    // END OF REFERENCE TABLE"
    with open(path) as handle:
        text = handle.read().split("\n")
    start = text.index(begin)
    stop = text.index(end)
    text[start + 1:stop] = reference_table_lines()
    with open(path, "w") as handle:
        handle.write("\n".join(text))


if __name__ == "__main__":
    import sys
    if len(sys.argv) == 3 and sys.argv[1] == "--write-reference":
        write_reference(sys.argv[2])
    else:
        sys.exit("usage: frontend.py --write-reference rtl/correlator_bank.v")
