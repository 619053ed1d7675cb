# Hybrid FM IBOC test signal

import numpy as np

SAMPLE_RATE = 744187.5
FFT_SIZE = 2048
PREFIX = 112
SYMBOL = FFT_SIZE + PREFIX
SPACING = SAMPLE_RATE / FFT_SIZE
CENTRE = 451
HALF_WIDTH = 95
REFERENCE_SIGNS = [+1, -1, +1, +1, -1, +1, -1, -1, +1, +1, -1]
REFERENCE_INDICES = [19 * r - HALF_WIDTH for r in range(11)]
DATA_INDICES = [k for k in range(-HALF_WIDTH, HALF_WIDTH + 1)
                if k not in REFERENCE_INDICES]
BITS_PER_SIDEBAND = 2 * len(DATA_INDICES)

HOST_AMPLITUDE = 12000.0
DEVIATION = 75000.0
SIDEBAND_BELOW_HOST_DB = 23.0

INTERPOLATOR_TAPS = 48


class Prbs23:
    def __init__(self, seed):
        self.state = (seed & 0x7FFFFF) or 1

    def bit(self):
        new = ((self.state >> 22) ^ (self.state >> 17)) & 1
        self.state = ((self.state << 1) | new) & 0x7FFFFF
        return new

    def bits(self, count):
        return [self.bit() for _ in range(count)]


def sideband_amplitude(host_amplitude=HOST_AMPLITUDE, sideband_db=SIDEBAND_BELOW_HOST_DB):
    # Subcarrier amplitude for sidebands sideband_db below the host
    host_power = host_amplitude ** 2
    sideband_power = host_power / 10 ** (sideband_db / 10)
    return np.sqrt(sideband_power / (2 * (2 * HALF_WIDTH + 1)))


def symbol_values(bits, amplitude):
    # Map one sideband's bits to subcarriers k = -95..95
    values = np.zeros(2 * HALF_WIDTH + 1, dtype=complex)
    for r, k in enumerate(REFERENCE_INDICES):
        values[k + HALF_WIDTH] = amplitude * REFERENCE_SIGNS[r] * (1 + 1j)
    for d, k in enumerate(DATA_INDICES):
        sign_i = 1 - 2 * bits[2 * d]
        sign_q = 1 - 2 * bits[2 * d + 1]
        values[k + HALF_WIDTH] = amplitude * (sign_i + 1j * sign_q)
    return values


def ofdm_symbol(lower_bits, upper_bits, amplitude):
    spectrum = np.zeros(FFT_SIZE, dtype=complex)
    offsets = np.arange(-HALF_WIDTH, HALF_WIDTH + 1)
    spectrum[(CENTRE + offsets) % FFT_SIZE] = symbol_values(upper_bits, amplitude)
    spectrum[(-CENTRE + offsets) % FFT_SIZE] = symbol_values(lower_bits, amplitude)
    useful = np.fft.ifft(spectrum) * FFT_SIZE
    return np.concatenate([useful[-PREFIX:], useful])


def fm_host(count, amplitude=HOST_AMPLITUDE):
    # Build the stereo multiplex from tones, |m| <= 1
    t = np.arange(count) / SAMPLE_RATE
    left_plus_right = 0.45 * np.sin(2 * np.pi * 1000.0 * t)
    pilot = 0.10 * np.sin(2 * np.pi * 19000.0 * t)
    left_minus_right = 0.45 * np.sin(2 * np.pi * 7000.0 * t) * np.sin(2 * np.pi * 38000.0 * t)
    multiplex = left_plus_right + pilot + left_minus_right

    phase = 2 * np.pi * DEVIATION * np.cumsum(multiplex) / SAMPLE_RATE
    return amplitude * np.exp(1j * phase)


def multipath(signal, taps, doppler_hz, rng):
    # Sum delayed copies, each with a slowly turning complex gain
    output = np.zeros_like(signal)
    t = np.arange(len(signal)) / SAMPLE_RATE
    for delay, gain_db in taps:
        gain = 10 ** (gain_db / 20) * np.exp(2j * np.pi * rng.random())
        rate = doppler_hz * (2 * rng.random() - 1)
        delayed = np.zeros_like(signal)
        delayed[delay:] = signal[:len(signal) - delay]
        output += gain * np.exp(2j * np.pi * rate * t) * delayed
    return output


def resample(signal, positions):
    # Kaiser-windowed sinc interpolation at fractional positions
    half = INTERPOLATOR_TAPS // 2
    base = np.floor(positions).astype(int)
    fraction = positions - base
    offsets = np.arange(-half + 1, half + 1)
    distance = offsets[None, :] - fraction[:, None]
    window = np.kaiser(INTERPOLATOR_TAPS + 1, 8.0)
    window_value = np.interp(distance, np.arange(-half, half + 1), window)
    kernel = np.sinc(distance) * window_value
    index = np.clip(base[:, None] + offsets[None, :], 0, len(signal) - 1)
    return np.sum(signal[index] * kernel, axis=1)


def generate(symbols, start_offset=24, seed=1, snr_db=40.0, taps=((0, 0.0),),
             doppler_hz=0.0, frequency_offset=0.0, clock_ppm=0.0, fade=None, tail=INTERPOLATOR_TAPS,
             host_amplitude=HOST_AMPLITUDE, sideband_db=SIDEBAND_BELOW_HOST_DB, noise_rms=None):
    """Return the received I and Q samples and a record of every symbol.

    The tuner offset is in subcarriers. A record's last_sample is the received
    sample that holds the symbol's last transmitted sample. With snr_db None
    no noise is added. A fade (first symbol, length in symbols, which may end
    inside a symbol) switches the sidebands off while the host stays, and
    the symbol timing runs on unchanged through it. The signal ends tail samples
    after the last whole symbol, at most one symbol less the interpolator's taps.
    The host's peak amplitude and the sidebands' level below it can be set;
    noise_rms, when given, adds white Gaussian noise of that rms in each of I
    and Q in place of snr_db's.
    """
    rng = np.random.default_rng(seed)
    prbs = Prbs23(seed * 7919 + 12345)

    # Build the transmitted symbols and one more, so that the last is whole
    amplitude = sideband_amplitude(host_amplitude, sideband_db)
    bits = []
    transmitted = []
    for _ in range(symbols + 1):
        lower = prbs.bits(BITS_PER_SIDEBAND)
        upper = prbs.bits(BITS_PER_SIDEBAND)
        bits.append((lower, upper))
        transmitted.append(ofdm_symbol(lower, upper, amplitude))
    digital = np.concatenate(transmitted)

    # Switch the sidebands off for the fade
    faded = np.zeros(len(digital), dtype=bool)
    if fade:
        first, length = fade
        faded[int(first * SYMBOL):int(round((first + length) * SYMBOL))] = True
        digital[faded] = 0

    # Add the host and the channel
    host = fm_host(len(digital), host_amplitude)
    signal = multipath(host + digital, taps, doppler_hz, rng)

    # Sample with the receiver's clock
    ratio = 1.0 + clock_ppm * 1e-6
    count = int((symbols * SYMBOL - start_offset + tail) / ratio)
    positions = start_offset + np.arange(count) * ratio
    if clock_ppm == 0.0:
        received = signal[start_offset:start_offset + count].copy()
    else:
        received = resample(signal, positions)

    # Turn by the tuner offset
    n = np.arange(count)
    received *= np.exp(2j * np.pi * frequency_offset * n * ratio / FFT_SIZE)

    # Add noise for the stated sideband SNR
    if noise_rms is not None:
        received += noise_rms * (rng.standard_normal(count) + 1j * rng.standard_normal(count))
    elif snr_db is not None:
        sideband_power = amplitude ** 2 * 2 * (2 * HALF_WIDTH + 1)
        noise_power = sideband_power / 10 ** (snr_db / 10) * FFT_SIZE / (2 * HALF_WIDTH + 1)
        noise = np.sqrt(noise_power / 2) * (rng.standard_normal(count) + 1j * rng.standard_normal(count))
        received += noise

    # Round and saturate at 16 bits
    i_samples = np.clip(np.round(received.real), -32768, 32767).astype(int)
    q_samples = np.clip(np.round(received.imag), -32768, 32767).astype(int)

    records = []
    for s in range(symbols):
        last = (s + 1) * SYMBOL - 1
        records.append(dict(symbol=s,
                            last_sample=int(np.ceil((last - start_offset) / ratio)),
                            lower_bits=bits[s][0], upper_bits=bits[s][1],
                            faded=bool(faded[s * SYMBOL:(s + 1) * SYMBOL].any())))
    return i_samples.tolist(), q_samples.tolist(), records
