import numpy as np

import constants as c


# MODULATION

def burst_bit_list(data_bits, sync_word=c.SYNC):
    sync = [(sync_word >> i) & 1 for i in range(c.SYNC_BITS)]
    return c.PREAMBLE_LIST + sync + [int(b) & 1 for b in data_bits]


def burst_phase(bits, h=c.H_NOMINAL, tau=0.0, slip=0):
    # Sample n of the burst is taken at time n - tau. A slip of s samples moves everything after the
    # preamble by s more samples (the phase is held across an inserted gap), so the sync word and the
    # data arrive at a timing the preamble does not predict.
    count = c.SAMPLES_PER_BIT * len(bits)
    n = np.arange(count + slip, dtype=float)
    t = n - tau
    if slip:
        edge = float(c.PREAMBLE_SAMPLES)
        late = t >= edge
        t = np.where(late, np.maximum(t - slip, edge), t)
    return c.phi_mod(t, bits, h)


def burst_signal(bits, h=c.H_NOMINAL, tau=0.0, slip=0, freq_hz=0.0, phase=0.0, amplitude=c.AMPLITUDE):
    phi = burst_phase(bits, h, tau, slip)
    n = np.arange(len(phi), dtype=float)
    carrier = 2.0 * np.pi * freq_hz * n / c.SAMPLE_RATE + phase
    return amplitude * np.exp(1j * (phi + carrier))


# STREAM

class Stream:
    def __init__(self, length, seed):
        self.rng = np.random.default_rng(seed)
        self.x = np.zeros(length, dtype=complex)
        self.bursts = []

    def __len__(self):
        return len(self.x)

    def random_bits(self, count):
        return [int(b) for b in self.rng.integers(0, 2, count)]

    def add_burst(self, offset, data_bits, h=c.H_NOMINAL, tau=0.0, slip=0, freq_hz=0.0, phase=0.0,
                  amplitude=c.AMPLITUDE, sync_word=c.SYNC):
        bits = burst_bit_list(data_bits, sync_word)
        signal = burst_signal(bits, h, tau, slip, freq_hz, phase, amplitude)
        if offset < 0 or offset + len(signal) > len(self.x):
            raise ValueError("burst does not fit the stream")
        self.x[offset:offset + len(signal)] += signal
        record = dict(offset=offset, data=list(data_bits), h=h, tau=tau, slip=slip, freq_hz=freq_hz,
                      phase=phase, amplitude=amplitude, length=len(signal), sync_word=sync_word)
        record["first_data"] = offset + c.PREAMBLE_SAMPLES + c.SYNC_SAMPLES + slip
        record["last_data"] = record["first_data"] + c.SAMPLES_PER_BIT * len(data_bits) - 1
        self.bursts.append(record)
        return record

    def add_noise(self, es_n0_db, start=0, stop=None, amplitude=c.AMPLITUDE):
        # Es/N0 per sample, so the complex noise power is amplitude^2 / 10^(Es/N0 / 10)
        stop = len(self.x) if stop is None else stop
        sigma = amplitude / np.sqrt(2.0 * 10.0 ** (es_n0_db / 10.0))
        count = stop - start
        noise = self.rng.normal(0.0, sigma, count) + 1j * self.rng.normal(0.0, sigma, count)
        self.x[start:stop] += noise

    def quantised(self):
        return c.quantise12(self.x.real), c.quantise12(self.x.imag)
