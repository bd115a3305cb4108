import numpy as np

import constants as c
import estimator

CANDIDATES = 5
FIRST_OFFSET = -2
LEVEL_SAMPLES = c.SYNC_SAMPLES
PROCESSED_SAMPLES = c.SYNC_SAMPLES + CANDIDATES - 1
THRESHOLD_DEFAULT = 36
THRESHOLD_SHIFT = 6
SIDE_SHIFT = 9
DATA_OFFSET = c.PREAMBLE_SAMPLES + c.SYNC_SAMPLES
DISTANCE_BASE = 8320
CODE_MIN = -(c.N_BINS_MAX - 1)
CODE_MAX = c.N_BINS_MAX - 1
LATENCY_LATE = 16
REJECT_LATENCY = 6
SAMPLE_CYCLES = c.CYCLES_PER_SAMPLE


def reference_signs(step_bin):
    # Complex sign of the nominal burst phase over the sync word: quadrant of the accumulator
    phase = estimator.accumulator_phases(DATA_OFFSET, step_bin)[c.PREAMBLE_SAMPLES:DATA_OFFSET]
    quadrant = (phase >> (estimator.ACCUMULATOR_BITS - 2)) & 3
    sign_c = np.where((quadrant == 0) | (quadrant == 3), 1, -1)
    sign_s = np.where(quadrant <= 1, 1, -1)
    return phase, sign_c, sign_s


def phase_offset(code):
    # Modulation phase at the first data sample, the bin rotation from the sync centre and the
    # quantisation bias of the sign reference, in phase words
    step_bin = code * c.BIN_HALF_STEP
    phase, sign_c, sign_s = reference_signs(step_bin)
    gain = np.sum(np.exp(2j * np.pi * phase / (1 << estimator.ACCUMULATOR_BITS)) * (sign_c - 1j * sign_s))
    bias = np.angle(gain) * c.PHASE_ONE_TURN / (2.0 * np.pi)
    symbols = c.symbols(c.PREAMBLE_LIST + c.SYNC_LIST)
    modulation = (estimator.MODULATION_STEP * c.SAMPLES_PER_BIT * int(symbols.sum())) % (1 << estimator.ACCUMULATOR_BITS)
    rotation = step_bin * (DATA_OFFSET - (c.SYNC_SAMPLES + 1) / 2.0)
    total = (modulation + rotation) / 256.0 - bias
    return int(np.floor(total + 0.5)) % c.PHASE_ONE_TURN


def index_gain():
    # Phase words per index unit (2^-15) from the sync window's mean modulation phase to the first data sample
    symbols = c.symbols(c.PREAMBLE_LIST + c.SYNC_LIST).astype(float)
    n = np.arange(c.PREAMBLE_SAMPLES, DATA_OFFSET, dtype=float)
    window = np.mean(c.phi_mod(n, c.PREAMBLE_LIST + c.SYNC_LIST, 1.0))
    end = np.pi * symbols.sum()
    return (end - window) * c.PHASE_ONE_TURN / (2.0 * np.pi) / (1 << 15)


INDEX_GAIN_SHIFT = 8
INDEX_GAIN = int(round(index_gain() * (1 << INDEX_GAIN_SHIFT)))


def magnitude(i, q):
    a = abs(int(i))
    b = abs(int(q))
    return max(a, b) + (min(a, b) >> 1)


def centre(timing):
    return estimator.clamp((int(timing) + 128) >> 8, -1, 1)


def correlate(r8_i, r8_q, p_bank, est, threshold):
    code = 2 * est["bin"] - (est["n_bins"] - 1)
    _, sign_c, sign_s = reference_signs(code * c.BIN_HALF_STEP)
    first = p_bank + c.PREAMBLE_SAMPLES + FIRST_OFFSET
    x_i = [int(r8_i[first + m]) for m in range(PROCESSED_SAMPLES)]
    x_q = [int(r8_q[first + m]) for m in range(PROCESSED_SAMPLES)]

    # CANDIDATE SUMS
    sums = []
    for e in range(CANDIDATES):
        acc_i = 0
        acc_q = 0
        for m in range(c.SYNC_SAMPLES):
            ri = x_i[m + e]
            rq = x_q[m + e]
            acc_i += sign_c[m] * ri + sign_s[m] * rq
            acc_q += sign_c[m] * rq - sign_s[m] * ri
        sums.append((int(acc_i), int(acc_q)))
    level = sum(abs(x_i[m]) + abs(x_q[m]) for m in range(LEVEL_SAMPLES))

    # WINNER AND THRESHOLD
    middle = centre(est["timing"])
    mags = {d: magnitude(*sums[middle + d - FIRST_OFFSET]) for d in (-1, 0, 1)}
    # The magnitude falls only about 15% per sample, so the side candidates are weighed by their difference
    # against a bar that moves with the estimated fraction
    fraction = estimator.clamp(est["timing"] - 256 * middle, -128, 127)
    difference = mags[1] - mags[-1]
    d = 0
    if (difference << SIDE_SHIFT) > (128 + fraction) * level:
        d = 1
    if (-difference << SIDE_SHIFT) > (128 - fraction) * level:
        d = -1
    win_i, win_q = sums[middle + d - FIRST_OFFSET]
    accept = (mags[d] << THRESHOLD_SHIFT) >= threshold * level

    # PHASE AT THE FIRST DATA SAMPLE
    angle = estimator.cordic_angle(win_i, win_q)
    product = int(est["freq"]) * (DISTANCE_BASE + fraction)
    extrapolation = ((product + (1 << 15)) >> 16) & (c.PHASE_ONE_TURN - 1)
    index_term = ((int(est["index"]) - estimator.ls_weights.INDEX_NOMINAL) * INDEX_GAIN
                  + (1 << (INDEX_GAIN_SHIFT - 1))) >> INDEX_GAIN_SHIFT
    phase = (angle + phase_offset(code) + index_term + extrapolation) & (c.PHASE_ONE_TURN - 1)

    return dict(
        accept=bool(accept),
        phase=phase,
        freq=int(est["freq"]),
        start=(p_bank + middle + d + DATA_OFFSET) % (1 << c.SEARCH_INDEX_BITS),
        fraction=fraction,
        candidate=d,
        cycles=LATENCY_LATE + SAMPLE_CYCLES * (1 - d) if accept else REJECT_LATENCY,
        magnitude=mags[d],
        level=level,
        sums=sums,
        angle=angle,
    )
