import numpy as np

import constants as c
import ls_weights

# PHASE ACCUMULATOR
ACCUMULATOR_BITS = 24
ACCUMULATOR_MASK = (1 << ACCUMULATOR_BITS) - 1
MODULATION_STEP = int(round(c.H_NOMINAL / 8.0 * (1 << ACCUMULATOR_BITS)))

# ROTOR TABLE
ROTOR_AMPLITUDE = 31
ROTOR_INDEX_BITS = 7
ROTOR_TABLE = [int(round(ROTOR_AMPLITUDE * np.cos(2.0 * np.pi * (i + 0.5) / 128.0))) for i in range(32)]

# CORDIC
CORDIC_ITERATIONS = 16
CORDIC_WIDTH = 18
ANGLE_FRACTION_BITS = 2
ANGLE_BITS = c.PHASE_BITS + ANGLE_FRACTION_BITS
ATAN_TABLE = [int(round(np.arctan(2.0 ** -i) / (2.0 * np.pi) * (1 << ANGLE_BITS))) for i in range(CORDIC_ITERATIONS)]

# WIDTHS
SEGMENT_INPUT_SHIFT = 2
UNWRAP_BITS = 19
PRODUCT_DROP = 8
OPERAND_DROP = 3
FREQ_MIN = -(1 << (c.FREQ_BITS - 1))
FREQ_MAX = (1 << (c.FREQ_BITS - 1)) - 1
TIMING_MIN = -1024
TIMING_MAX = 1023


def wrap_signed(x, bits):
    x = int(x) & ((1 << bits) - 1)
    return x - (1 << bits) if x >> (bits - 1) else x


def clamp(x, low, high):
    return max(low, min(high, int(x)))


def reference_phases(count, n_bins, b):
    return accumulator_phases(count, c.bin_frequency_word(b, n_bins))


def accumulator_phases(count, step_bin):
    # Accumulator value at sample n of the burst (n = 0 at the preamble start), nominal index, bin offset
    bits = c.PREAMBLE_LIST + c.SYNC_LIST
    phase = np.zeros(count, dtype=np.int64)
    p = 0
    for n in range(count):
        phase[n] = p
        a = 1 if bits[n >> 2] else -1
        p = (p + a * MODULATION_STEP + step_bin) & ACCUMULATOR_MASK
    return phase


def rotor(p):
    index = (int(p) >> (ACCUMULATOR_BITS - ROTOR_INDEX_BITS)) & 127
    quadrant = index >> 5
    i = index & 31
    cosine = ROTOR_TABLE[i]
    sine = ROTOR_TABLE[31 - i]
    if quadrant == 0:
        return cosine, sine
    if quadrant == 1:
        return -sine, cosine
    if quadrant == 2:
        return -cosine, -sine
    return sine, -cosine


def cordic_angle(x, y):
    # Vectoring mode on 18 bits. A left-half vector is turned by half a turn with a one's complement,
    # and the angle starts at 2 so that dropping its two fraction bits rounds it.
    x = int(x)
    y = int(y)
    z = 1 << (ANGLE_FRACTION_BITS - 1)
    if x < 0:
        x = ~x
        y = ~y
        z += 1 << (ANGLE_BITS - 1)
    for i in range(CORDIC_ITERATIONS):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN_TABLE[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN_TABLE[i]
        x = wrap_signed(x, CORDIC_WIDTH)
        y = wrap_signed(y, CORDIC_WIDTH)
        z = z & ((1 << ANGLE_BITS) - 1)
    return z >> ANGLE_FRACTION_BITS


def segment_sums(x_i, x_q, n_bins, b):
    phase = reference_phases(c.PREAMBLE_SAMPLES, n_bins, b)
    sum_i = []
    sum_q = []
    for k in range(ls_weights.SEGMENTS):
        acc_i = 0
        acc_q = 0
        for n in range(k * ls_weights.SEGMENT_SAMPLES, (k + 1) * ls_weights.SEGMENT_SAMPLES):
            cosine, sine = rotor(phase[n])
            xi = int(x_i[n])
            xq = int(x_q[n])
            acc_i += xi * cosine + xq * sine
            acc_q += xq * cosine - xi * sine
        sum_i.append(acc_i)
        sum_q.append(acc_q)
    return sum_i, sum_q


def unwrap(angles):
    u = [wrap_signed(angles[0], c.PHASE_BITS)]
    for k in range(1, len(angles)):
        step = wrap_signed(angles[k] - angles[k - 1], c.PHASE_BITS)
        u.append(wrap_signed(u[-1] + step, UNWRAP_BITS))
    return u


def fit(u):
    # The operand drops OPERAND_DROP bits and each product the rest of PRODUCT_DROP; the sum starts at half a step
    table, shifts = ls_weights.quantised_weights()
    out = []
    for r in range(4):
        acc = 1 << (shifts[r] - PRODUCT_DROP - 1)
        for k in range(ls_weights.SEGMENTS):
            acc += (int(table[r][k]) * (int(u[k]) >> OPERAND_DROP)) >> (PRODUCT_DROP - OPERAND_DROP)
        out.append(acc >> (shifts[r] - PRODUCT_DROP))
    return out


def estimate(pre_i, pre_q, bin, n_bins):
    # pre_i and pre_q start one sample before the nominal preamble start
    x_i = [int(v) for v in pre_i[1:1 + c.PREAMBLE_SAMPLES]]
    x_q = [int(v) for v in pre_q[1:1 + c.PREAMBLE_SAMPLES]]
    sum_i, sum_q = segment_sums(x_i, x_q, n_bins, bin)
    angles = [cordic_angle(si >> SEGMENT_INPUT_SHIFT, sq >> SEGMENT_INPUT_SHIFT) for si, sq in zip(sum_i, sum_q)]
    u = unwrap(angles)
    phase, freq, index, timing = fit(u)
    return dict(
        freq=clamp(c.bin_frequency_word(bin, n_bins) + freq, FREQ_MIN, FREQ_MAX),
        timing=clamp(timing, TIMING_MIN, TIMING_MAX),
        index=clamp(ls_weights.INDEX_NOMINAL + index, 0, 65535),
        phase=phase & (c.PHASE_ONE_TURN - 1),
        bin=bin,
        n_bins=n_bins,
        angles=angles,
        unwrapped=u,
        sums=list(zip(sum_i, sum_q)),
    )
