# Floating-point reference receiver

import numpy as np

import generator

FILTER_TAPS = 63
FILTER_DELAY = (FILTER_TAPS - 1) // 2
DECIMATION = 4
NARROW_FFT = generator.FFT_SIZE // DECIMATION


def lowpass():
    # Pass the 191 subcarriers and stop well short of the aliases
    cutoff = 110.0 / generator.FFT_SIZE
    n = np.arange(FILTER_TAPS) - FILTER_DELAY
    taps = 2 * cutoff * np.sinc(2 * cutoff * n) * np.kaiser(FILTER_TAPS, 7.0)
    return taps / taps.sum()


def narrow_samples(samples, upper, frequency_offset=0.0):
    centre = generator.CENTRE if upper else -generator.CENTRE
    n = np.arange(len(samples))
    mixed = samples * np.exp(-2j * np.pi * (centre + frequency_offset) * n / generator.FFT_SIZE)
    filtered = np.convolve(mixed, lowpass())[FILTER_DELAY:FILTER_DELAY + len(samples)]
    return filtered


def demodulate(samples, last_sample, upper, frequency_offset=0.0, advance=16):
    """Hard decisions for one symbol from genie timing, as 360 bits."""
    filtered = narrow_samples(samples, upper, frequency_offset)
    end = last_sample - advance
    start = end - generator.FFT_SIZE + 1
    start += (-start) % DECIMATION
    window = filtered[start:start + generator.FFT_SIZE:DECIMATION]
    bins = np.fft.fft(window)

    offsets = np.arange(-generator.HALF_WIDTH, generator.HALF_WIDTH + 1)
    values = bins[offsets % NARROW_FFT]

    # Interpolate the channel between the references
    amplitude = generator.sideband_amplitude()
    reference_k = np.array(generator.REFERENCE_INDICES)
    known = amplitude * np.array(generator.REFERENCE_SIGNS) * (1 + 1j)
    estimate_at_reference = values[reference_k + generator.HALF_WIDTH] / known
    estimate = (np.interp(offsets, reference_k, estimate_at_reference.real)
                + 1j * np.interp(offsets, reference_k, estimate_at_reference.imag))
    equalized = values / estimate

    bits = []
    for k in generator.DATA_INDICES:
        value = equalized[k + generator.HALF_WIDTH]
        bits.append(int(value.real < 0))
        bits.append(int(value.imag < 0))
    return bits


def bit_errors(samples, records, upper, frequency_offset=0.0, advance=16, clock_ppm=0.0):
    # Add the shift that the sampling clock error gives the sideband centre
    centre = generator.CENTRE if upper else -generator.CENTRE
    frequency_offset += centre * clock_ppm * 1e-6
    errors = []
    for record in records:
        if record["last_sample"] - generator.FFT_SIZE - advance < FILTER_TAPS:
            continue
        if record["last_sample"] >= len(samples):
            continue
        bits = demodulate(samples, record["last_sample"], upper, frequency_offset, advance)
        sent = record["upper_bits"] if upper else record["lower_bits"]
        errors.append((record["symbol"], sum(a != b for a, b in zip(bits, sent))))
    return errors


if __name__ == "__main__":
    i_samples, q_samples, records = generator.generate(6, snr_db=30.0)
    samples = np.array(i_samples) + 1j * np.array(q_samples)
    for upper in (False, True):
        print("upper" if upper else "lower", bit_errors(samples, records, upper))
