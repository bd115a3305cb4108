import math

import constants as c


# FORMATS
FRACTION_BITS = 16           # timing fraction, 1/65536 sample
PHASE_ACC_BITS = c.FREQ_FRACTION_BITS
INDEX_MASK = (1 << c.SEARCH_INDEX_BITS) - 1
NU_MIN = -(1 << 19)
NU_MAX = (1 << 19) - 1
ANGLE_TURN = 640             # detector angle unit pi/320
ANGLE_GUARD = 4
TABLE_AMPLITUDE = 341
OUTPUT_SHIFT = 13
TIMING_STEP_LIMIT = 32767
TIMING_ERROR_LIMIT = 64
SLOPE = 112                  # 7/40 turn, half the phase step of one bit at h = 0.7


def _table():
    return [int(math.floor(TABLE_AMPLITUDE * math.sin(2 * math.pi * (j + 0.5) / 256) + 0.5))
            for j in range(64)]


QUARTER_TABLE = _table()
ATAN_TABLE = [int(math.floor(math.atan(2.0 ** -i) * ANGLE_TURN * (1 << ANGLE_GUARD) / (2 * math.pi) + 0.5))
              for i in range(8)]


def sat(x, low, high):
    return low if x < low else high if x > high else x


def signed(x, bits):
    x &= (1 << bits) - 1
    return x - (1 << bits) if x >> (bits - 1) else x


# NCO TABLE

def sine(p):
    p &= 255
    j = p & 63
    if p & 64:
        j = 63 - j
    v = QUARTER_TABLE[j]
    return -v if p & 128 else v


# FARROW INTERPOLATOR

def farrow(window, u):
    xm, x0, x1, x2 = window
    d3 = (x2 - xm) + 3 * (x0 - x1)
    d2 = xm - 2 * x0 + x1
    d1 = -2 * xm - 3 * x0 + 6 * x1 - x2
    h1 = ((u * d3) >> 8) + 3 * d2
    h2 = ((u * h1) >> 8) + d1
    h3 = ((u * h2) >> 8) + 6 * x0
    return h3 >> 2


# DEROTATOR

def derotate(yi, yq, phase):
    p = phase >> (PHASE_ACC_BITS - 8)
    s = sine(p)
    co = sine(p + 64)
    zi = (yi * co + yq * s + (1 << (OUTPUT_SHIFT - 1))) >> OUTPUT_SHIFT
    zq = (yq * co - yi * s + (1 << (OUTPUT_SHIFT - 1))) >> OUTPUT_SHIFT
    return sat(zi, -128, 127), sat(zq, -128, 127)


# ANGLE

def angle(i, q):
    ax = abs(i)
    ay = abs(q)
    swap = ay > ax
    a, b = (ay, ax) if swap else (ax, ay)
    x = a << 3
    y = b << 3
    z = 0
    for k in range(8):
        if y >= 0:
            x, y, z = x + (y >> k), y - (x >> k), z + ATAN_TABLE[k]
        else:
            x, y, z = x - (y >> k), y + (x >> k), z - ATAN_TABLE[k]
    octant = sat((z + (1 << (ANGLE_GUARD - 1))) >> ANGLE_GUARD, 0, ANGLE_TURN // 8)
    quadrant = ANGLE_TURN // 4 - octant if swap else octant
    half = ANGLE_TURN // 2 - quadrant if i < 0 else quadrant
    theta = ANGLE_TURN - half if q < 0 else half
    return 0 if theta == ANGLE_TURN else theta


def wrap_angle(d):
    if d >= ANGLE_TURN // 2:
        return d - ANGLE_TURN
    if d < -(ANGLE_TURN // 2):
        return d + ANGLE_TURN
    return d


# LOOP DETECTORS

def carrier_error(theta_start, backward, forward, parity):
    # The bit start sample carries half the weight and the two neighbouring middle samples a quarter
    # each, once the known slope of 7/40 turn per half bit is taken off.
    slope_forward = SLOPE if forward >= 0 else -SLOPE
    slope_backward = SLOPE if backward >= 0 else -SLOPE
    offset = (forward - slope_forward) - (backward - slope_backward)
    return signed(theta_start + 32 * parity + (offset >> 2), 6)


def timing_error(first, second):
    error = first - second if first + second >= 0 else second - first
    return sat(error, -TIMING_ERROR_LIMIT, TIMING_ERROR_LIMIT - 1)


def split_gains(gains):
    return gains & 15, (gains >> 4) & 15, (gains >> 8) & 15


# TRACKING

def track(x_i, x_q, handoff, beats, gains, trace=None):
    # Every delayed sample is one event. Each stage reads the registers as they stood after the
    # previous event, so a sample reaches the loop update seven events after the Farrow event.
    proportional, integral, timing_shift = split_gains(gains)
    words_total = c.LLR_LANES * beats
    outputs = 2 * words_total
    fraction = handoff["fraction"] & 255
    first_event = (handoff["start"] & INDEX_MASK) - (1 if fraction & 128 else 0) + 2
    freq = signed(handoff["freq"], c.FREQ_BITS)
    mask = (1 << PHASE_ACC_BITS) - 1

    phase = ((handoff["phase"] % c.PHASE_ONE_TURN) << (PHASE_ACC_BITS - c.PHASE_BITS)) & mask
    nu = 0
    kick = 0
    step = 0
    mu = fraction << 8
    countdown = 0
    produced = 0
    history = (0, 0)       # last angle, last phase difference
    detector_reg = None
    held = (0, 0)

    farrow_reg = None      # (m, yi, yq) after the Farrow event
    nco_reg = None         # (m, yi, yq, phase) after the NCO event
    rotated_reg = None     # (m, i, q) after the derotator event
    angle_regs = [None, None, None]
    words = []

    n = first_event
    while len(words) < words_total:
        if n - 3 < 0 or n >= len(x_i):
            raise ValueError("sample window does not cover the burst")

        # loop update
        next_nu, next_kick, next_step = nu, kick, step
        carrier_update = False
        timing_update = False
        if detector_reg is not None:
            m, theta_start, newer, older = detector_reg
            if m % 2 == 1 and m >= 3:
                e = carrier_error(theta_start, older, newer, (m >> 1) & 1)
                next_nu = sat(nu + (e << (16 - integral)), NU_MIN, NU_MAX)
                next_kick = e << (16 - proportional)
                carrier_update = True
                if trace is not None:
                    trace["carrier"].append(e)
                    trace["nu"].append(next_nu)
            elif m % 2 == 0 and m >= 2:
                e = timing_error(older, newer)
                next_step = sat(-((e << 12) >> timing_shift), -TIMING_STEP_LIMIT, TIMING_STEP_LIMIT)
                timing_update = True
                if trace is not None:
                    trace["timing"].append(e)

        # phase differences of consecutive samples
        next_detector = None
        next_history = history
        if angle_regs[2] is not None:
            m, theta = angle_regs[2]
            newer = wrap_angle(theta - history[0])
            next_detector = (m, history[0], newer, history[1])
            next_history = (theta, newer)

        # angle pipeline and word assembly
        next_angles = [None, angle_regs[0], angle_regs[1]]
        next_held = held
        if rotated_reg is not None:
            m, i8, q8 = rotated_reg
            next_angles[0] = (m, angle(i8, q8))
            if m % 2 == 0:
                next_held = (i8, q8)
            else:
                words.append(((q8 & 255) << 24) | ((i8 & 255) << 16) | ((held[1] & 255) << 8) | (held[0] & 255))

        # derotator
        next_rotated = None
        if nco_reg is not None:
            m, yi, yq, p = nco_reg
            zi, zq = derotate(yi, yq, p)
            next_rotated = (m, zi, zq)

        # NCO
        next_nco = None
        next_phase = phase
        if farrow_reg is not None:
            m, yi, yq = farrow_reg
            next_nco = (m, yi, yq, phase)
            next_phase = (phase + 2 * (freq + nu) + kick) & mask
            if not carrier_update:
                next_kick = 0

        # Farrow interpolator and timing step
        next_farrow = None
        if produced == 0:
            fire = n == first_event
        else:
            fire = produced < outputs and countdown == 1
        next_mu, next_countdown = mu, countdown
        if fire:
            u = mu >> 8
            window_i = [x_i[n - 3], x_i[n - 2], x_i[n - 1], x_i[n]]
            window_q = [x_q[n - 3], x_q[n - 2], x_q[n - 1], x_q[n]]
            next_farrow = (produced, farrow(window_i, u), farrow(window_q, u))
            total = mu + (2 << FRACTION_BITS) + step
            next_countdown = total >> FRACTION_BITS
            next_mu = total & ((1 << FRACTION_BITS) - 1)
            produced += 1
            if not timing_update:
                next_step = 0
            if trace is not None:
                trace["position"].append(n - 2 + total / 65536.0)
        elif countdown > 0:
            next_countdown = countdown - 1

        farrow_reg, nco_reg, rotated_reg, angle_regs = next_farrow, next_nco, next_rotated, next_angles
        phase, nu, kick, step, mu, countdown = next_phase, next_nu, next_kick, next_step, next_mu, next_countdown
        history, held, detector_reg = next_history, next_held, next_detector
        n += 1
    return words


def new_trace():
    return dict(carrier=[], timing=[], nu=[], position=[])
