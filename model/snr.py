"""In-band SNR of a one-bit stream."""

import numpy as np

SAMPLE_RATE = 11_289_600.0
BAND_LOW = 20.0
BAND_HIGH = 20_000.0
SIGNAL_HALF_WIDTH = 3


def coherent_tone(frequency, length, sample_rate=SAMPLE_RATE):
    """Nearest frequency with an odd whole number of cycles in the record, and its bin."""
    cycles = int(round(frequency * length / sample_rate))
    if cycles % 2 == 0:
        cycles += 1
    return cycles * sample_rate / length, cycles


def tone_samples(amplitude, cycles, length, full_scale=1 << 23):
    phase = 2 * np.pi * cycles * np.arange(length) / length
    values = np.round(amplitude * full_scale * np.sin(phase))
    return np.clip(values, -full_scale, full_scale - 1).astype(np.int64)


def bipolar(bits):
    """Bit 1 is +1 and bit 0 is -1."""
    return 2.0 * np.frombuffer(bytes(bits), dtype=np.uint8) - 1.0


def spectrum(values):
    """Power spectrum with a periodic Hann window, values in full-scale units."""
    values = np.asarray(values, dtype=float)
    length = len(values)
    window = 0.5 - 0.5 * np.cos(2 * np.pi * np.arange(length) / length)
    return np.abs(np.fft.rfft(values * window)) ** 2


def in_band_snr(values, sample_rate=SAMPLE_RATE, low=BAND_LOW, high=BAND_HIGH):
    """SNR in dB from the strongest in-band bin, its Hann main lobe and the rest of the band.

    Values are in full-scale units (a bit stream goes through bipolar() first). Bins below
    `low` are left out, so DC and its leakage never count as noise. Returns (snr_db,
    signal_dbfs, noise_dbfs), where 0 dBFS is a full-scale sine.
    """
    power = spectrum(values)
    length = len(values)
    first = max(int(np.ceil(low * length / sample_rate)), 2)
    last = int(np.floor(high * length / sample_rate))
    band = np.zeros(len(power), dtype=bool)
    band[first:last + 1] = True

    peak = first + int(np.argmax(power[first:last + 1]))
    lobe = np.zeros(len(power), dtype=bool)
    lobe[max(peak - SIGNAL_HALF_WIDTH, 0):peak + SIGNAL_HALF_WIDTH + 1] = True

    signal = power[lobe].sum()
    noise = power[band & ~lobe].sum()

    # a full-scale sine through the same window
    window_sum = length / 2.0
    reference = 1.5 * (window_sum / 2) ** 2
    return (
        10 * np.log10(signal / noise),
        10 * np.log10(signal / reference),
        10 * np.log10(noise / reference),
    )
