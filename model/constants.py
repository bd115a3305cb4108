import numpy as np

# BURST FORMAT
PREAMBLE = 0xB1F36A0CD94E2758
PREAMBLE_BITS = 64
SYNC = 0xEB90
SYNC_BITS = 16
MIN_DATA_BITS = 8
MAX_DATA_BITS = 944
LLR_LANES = 8

# MODULATION
H_NOMINAL = 0.7
H_MIN = 0.65
H_MAX = 0.75
SAMPLES_PER_BIT = 4

# RATES
SAMPLE_RATE = 40e6
CLOCK_RATE = 120e6
CYCLES_PER_SAMPLE = 3
SLOT_SAMPLES = 4096
SLOT_CYCLES = SLOT_SAMPLES * CYCLES_PER_SAMPLE

# SAMPLE FORMAT
SAMPLE_BITS = 12
SAMPLE_MIN = -2048
SAMPLE_MAX = 2047
AMPLITUDE = 1024
ROUND_BITS = 8

# PHASE AND FREQUENCY WORDS
PHASE_BITS = 16
PHASE_ONE_TURN = 1 << PHASE_BITS
FREQ_BITS = 20
FREQ_FRACTION_BITS = 24
FREQ_LSB_HZ = SAMPLE_RATE / (1 << FREQ_FRACTION_BITS)

# FREQUENCY BINS
N_BINS_DEFAULT = 6
N_BINS_MIN = 6
N_BINS_MAX = 12
BIN_SPACING_HZ = 50e3
BIN_HALF_STEP = 10486

# CORRELATOR BANK AND SEARCH
BANK_ENTRIES = 128
BANK_TAPS = 64
PREAMBLE_SAMPLES = PREAMBLE_BITS * SAMPLES_PER_BIT
SYNC_SAMPLES = SYNC_BITS * SAMPLES_PER_BIT
SEARCH_INDEX_BITS = 12


def bits_lsb_first(value, count):
    return [(value >> i) & 1 for i in range(count)]


PREAMBLE_LIST = bits_lsb_first(PREAMBLE, PREAMBLE_BITS)
SYNC_LIST = bits_lsb_first(SYNC, SYNC_BITS)


def symbols(bits):
    return np.array([1 if b else -1 for b in bits], dtype=np.int64)


def bin_frequency_word(b, n_bins=N_BINS_DEFAULT):
    if not N_BINS_MIN <= n_bins <= N_BINS_MAX:
        raise ValueError("n_bins out of range")
    if not 0 <= b < n_bins:
        raise ValueError("bin out of range")
    return (2 * b - (n_bins - 1)) * BIN_HALF_STEP


def bin_frequency_hz(b, n_bins=N_BINS_DEFAULT):
    return bin_frequency_word(b, n_bins) * FREQ_LSB_HZ


def freq_word_to_hz(word):
    return word * FREQ_LSB_HZ


def hz_to_freq_word(hz):
    return int(np.round(hz / FREQ_LSB_HZ))


def phase_to_word(radians):
    return int(np.round(radians * PHASE_ONE_TURN / (2 * np.pi))) % PHASE_ONE_TURN


def word_to_phase(word):
    return (word % PHASE_ONE_TURN) * 2 * np.pi / PHASE_ONE_TURN


def saturate(x, low, high):
    return np.minimum(np.maximum(x, low), high)


def r8(x):
    # floor((x + 8) / 16) on integers, then clip to the signed 8-bit range
    x = np.asarray(x, dtype=np.int64)
    return saturate((x + 8) >> 4, -128, 127)


def quantise12(x):
    return saturate(np.round(np.asarray(x, dtype=float)), SAMPLE_MIN, SAMPLE_MAX).astype(np.int64)


def phi_mod(n, bits, h=H_NOMINAL):
    # Phase in radians at (possibly fractional) sample time n from the first bit's start.
    # Before the first bit the phase is 0, after the last bit it stays at the final value.
    a = symbols(bits).astype(float)
    total = np.concatenate(([0.0], np.cumsum(a)))
    t = np.asarray(n, dtype=float)
    length = SAMPLES_PER_BIT * len(a)
    inside = np.clip(t, 0.0, float(length))
    k = np.minimum(np.floor(inside / SAMPLES_PER_BIT).astype(np.int64), len(a) - 1)
    s = inside - SAMPLES_PER_BIT * k
    return np.pi * h * (total[k] + a[k] * s / SAMPLES_PER_BIT)


def burst_bits(data_bits):
    return PREAMBLE_LIST + SYNC_LIST + list(data_bits)


def preamble_phase(n, h=H_NOMINAL):
    return phi_mod(n, PREAMBLE_LIST, h)
