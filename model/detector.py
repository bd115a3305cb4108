import numpy as np

# TRELLIS
STATES = 20
PHASE_STEP = 7
METRIC_MAX = 511

# Coefficients round(64 * cos(n * 9 degrees)) for n = 0..10.
COEFFICIENTS = (64, 63, 61, 57, 52, 45, 38, 29, 20, 10, 0)
PROJECTION_SHIFT = 6


def angle_coefficients(n):
    n = n % 20
    if n <= 10:
        return COEFFICIENTS[n], COEFFICIENTS[10 - n]
    return -COEFFICIENTS[20 - n], COEFFICIENTS[n - 10]


def signed8(value):
    value &= 0xFF
    return value - 256 if value & 0x80 else value


def unpack(word):
    return (signed8(word), signed8(word >> 8), signed8(word >> 16), signed8(word >> 24))


def projection(sample_i, sample_q, n):
    cosine, sine = angle_coefficients(n)
    value = (sample_i * cosine + sample_q * sine) >> PROJECTION_SHIFT
    return -value if (n % 40) >= 20 else value


def projections(word):
    i0, q0, i1, q1 = unpack(word)
    even = [projection(i0, q0, 2 * j) for j in range(10)]
    odd = [projection(i1, q1, 2 * j + 1) for j in range(10)]
    return even, odd


def branch_metrics(word):
    even, odd = projections(word)
    metric = np.zeros((STATES, 2), dtype=np.int64)
    for m in range(STATES):
        e = even[m % 10] if m < 10 else -even[m % 10]
        for b in range(2):
            a = 2 * b - 1
            n1 = (2 * m + PHASE_STEP * a) % 40
            o = odd[((n1 % 20) - 1) // 2]
            metric[m, b] = e + (o if n1 < 20 else -o)
    return metric


def successor(m, b):
    return (m + PHASE_STEP * (2 * b - 1)) % STATES


SUCCESSORS = np.array([[successor(m, b) for b in range(2)] for m in range(STATES)])


def normalize(new):
    return np.minimum(METRIC_MAX, new.max() - new)


def forward_step(alpha, metric):
    new = np.full(STATES, np.iinfo(np.int64).min, dtype=np.int64)
    for m in range(STATES):
        for b in range(2):
            target = SUCCESSORS[m, b]
            new[target] = max(new[target], metric[m, b] - alpha[m])
    return normalize(new)


def backward_step(beta_next, metric):
    new = np.empty(STATES, dtype=np.int64)
    for m in range(STATES):
        new[m] = max(metric[m, b] - beta_next[SUCCESSORS[m, b]] for b in range(2))
    return normalize(new)


def llr_step(alpha, metric, beta_next):
    best = [None, None]
    for b in range(2):
        terms = metric[:, b] - alpha - beta_next[SUCCESSORS[:, b]]
        best[b] = int(terms.max())
    return best[0] - best[1]


def detect(words, beats):
    bits = 8 * beats
    metrics = [branch_metrics(int(words[k])) for k in range(bits)]

    # Metrics are distances below the best state, 0..511.
    beta = [None] * (bits + 1)
    beta[bits] = np.zeros(STATES, dtype=np.int64)
    for k in range(bits - 1, 0, -1):
        beta[k] = backward_step(beta[k + 1], metrics[k])

    alpha = np.full(STATES, METRIC_MAX, dtype=np.int64)
    alpha[0] = 0
    llrs = []
    for k in range(bits):
        llrs.append(llr_step(alpha, metrics[k], beta[k + 1]))
        alpha = forward_step(alpha, metrics[k])
    return llrs


def cpfsk_words(bits, amplitude=64.0, noise=0.0, h=0.7, seed=1):
    generator = np.random.default_rng(seed)
    words = []
    phase = 0.0
    for bit in bits:
        a = 2 * int(bit) - 1
        samples = []
        for offset in (0.0, 0.5):
            value = amplitude * np.exp(1j * (phase + np.pi * h * a * offset))
            value += noise * (generator.standard_normal() + 1j * generator.standard_normal())
            samples.append(value)
        word = 0
        for index, value in enumerate(samples):
            i = int(np.clip(np.round(value.real), -128, 127)) & 0xFF
            q = int(np.clip(np.round(value.imag), -128, 127)) & 0xFF
            word |= (i | (q << 8)) << (16 * index)
        words.append(word)
        phase += np.pi * h * a
    return words


def float_llrs(words, h=0.7):
    # Max-log reference with exact phases and no quantization of the metrics.
    bits = len(words)
    samples = np.array([[complex(*unpack(w)[0:2]), complex(*unpack(w)[2:4])] for w in words])
    phases = np.arange(STATES) * np.pi / 10
    metric = np.zeros((bits, STATES, 2))
    for b in range(2):
        a = 2 * b - 1
        expected0 = np.exp(1j * phases)
        expected1 = np.exp(1j * (phases + a * np.pi * h / 2))
        metric[:, :, b] = (np.real(samples[:, 0:1] * np.conj(expected0))
                           + np.real(samples[:, 1:2] * np.conj(expected1)))
    alpha = np.full((bits + 1, STATES), -np.inf)
    alpha[0, 0] = 0.0
    for k in range(bits):
        for m in range(STATES):
            for b in range(2):
                target = SUCCESSORS[m, b]
                alpha[k + 1, target] = max(alpha[k + 1, target], alpha[k, m] + metric[k, m, b])
    beta = np.full((bits + 1, STATES), 0.0)
    for k in range(bits - 1, -1, -1):
        beta[k] = np.max(metric[k] + beta[k + 1][SUCCESSORS], axis=1)
    llrs = np.empty(bits)
    for k in range(bits):
        terms = alpha[k][:, None] + metric[k] + beta[k + 1][SUCCESSORS]
        llrs[k] = terms[:, 0].max() - terms[:, 1].max()
    return llrs


def reference_check(bit_count=944, seed=7):
    generator = np.random.default_rng(seed)
    bits = generator.integers(0, 2, bit_count)
    results = []
    for noise in (0.0, 8.0, 16.0):
        words = cpfsk_words(bits, noise=noise, seed=seed)
        fixed = np.array(detect(words, bit_count // 8))
        reference = float_llrs(words)
        errors = int(np.count_nonzero((fixed < 0) != (bits == 1)))
        reference_errors = int(np.count_nonzero((reference < 0) != (bits == 1)))
        results.append((noise, errors, reference_errors, int(np.abs(fixed).max())))
    return results


if __name__ == "__main__":
    for noise, errors, reference_errors, largest in reference_check():
        print(f"noise {noise:5.1f}: {errors} bit errors (float max-log {reference_errors}), largest |LLR| {largest}")
