"""Response error and in-band arithmetic noise of the EQ section, against a direct-form biquad.

Run from the project root: python3 -m model.eq_study
"""

import math
import time

import numpy as np

from .eq import (FS, COEF_FRACTION, EqSection, delta_coefficients, peaking_sums, quantize,
                 saturate)

BANDS_HZ = (20.0, 50.0, 200.0, 1000.0, 5000.0, 20000.0)
GAINS_DB = (12.0, -12.0)
QS = (0.7, 4.0)

AUDIO_LOW_HZ = 20.0
AUDIO_HIGH_HZ = 20000.0
GRID = np.geomspace(AUDIO_LOW_HZ, AUDIO_HIGH_HZ, 600)

SAMPLES = 1 << 19
TONE_HZ = 997.0
# -6 dBFS at the output: boosts get a tone 12 dB lower so that it never clips
TONE_LEVELS = {12.0: 0.125, -12.0: 0.5}
FULL_SCALE = 1 << 23

# direct form for comparison: 28-bit coefficients, 1.0 = 2^26 (range -2 to 2)
DIRECT_FRACTION = 26


def sums_response(sums, freqs_hz):
    """Response from (b0, 2b0+b1, b0+b1+b2, 2+a1, 1+a1+a2), accurate near z = 1."""
    b0, b_first, b_second, a_first, a_second = sums
    w = 2.0 * np.pi * np.asarray(freqs_hz) / FS
    delta = 2j * np.sin(0.5 * w) * np.exp(0.5j * w)
    numerator = b0 * delta * delta + b_first * delta + b_second
    denominator = delta * delta + a_first * delta + a_second
    return numerator / denominator


def stored_sums(coefficients):
    """Exact sums of a quantized delta-form section (the inverse of delta_coefficients)."""
    *values, shift = coefficients
    b0, p1, p2, q1, q2 = (value / (1 << COEF_FRACTION) for value in values)
    step = 2.0 ** -shift
    return (b0, p1 * step, p2 * step * step, q1 * step, q2 * step * step)


def direct_form(sums):
    """28-bit direct-form integers (b0, b1, b2, a1, a2) and their exact sums."""
    b0, b_first, b_second, a_first, a_second = sums
    real = (b0, b_first - 2.0 * b0, b_second - b_first + b0, a_first - 2.0, a_second - a_first + 1.0)
    one = 1 << DIRECT_FRACTION
    b0, b1, b2, a1, a2 = (round(value * one) for value in real)
    exact = (b0 / one, (2 * b0 + b1) / one, (b0 + b1 + b2) / one, (2 * one + a1) / one,
             (one + a1 + a2) / one)
    return (b0, b1, b2, a1, a2), exact


def max_error_db(sums, reference):
    error = 20.0 * np.log10(np.abs(sums_response(sums, GRID)) / np.abs(sums_response(reference, GRID)))
    return float(np.max(np.abs(error)))


def tone(level):
    return level * FULL_SCALE * np.sin(2.0 * np.pi * TONE_HZ * np.arange(SAMPLES) / FS)


def test_signal(level):
    rng = np.random.default_rng(1)
    dither = rng.uniform(-0.5, 0.5, SAMPLES) + rng.uniform(-0.5, 0.5, SAMPLES)
    return [int(v) for v in np.round(tone(level) + dither)]


def float_section(sums, x, shift):
    """Unrounded delta-form recurrence with the given sums, the noise-free reference."""
    b0, p1, p2, q1, q2 = delta_coefficients(sums, shift)
    delta = 2.0 ** -shift
    w1 = 0.0
    w2 = 0.0
    out = np.empty(len(x))
    for i, sample in enumerate(x):
        y = b0 * sample + w1
        w1 += delta * (p1 * sample - q1 * y + w2)
        w2 += delta * (p2 * sample - q2 * y)
        out[i] = y
    return out


def direct_section(words, x):
    """Bit-exact direct form I: full-precision accumulation, y rounded to 24 bits."""
    b0, b1, b2, a1, a2 = words
    half = 1 << (DIRECT_FRACTION - 1)
    x1 = x2 = y1 = y2 = 0
    out = np.empty(len(x))
    for i, sample in enumerate(x):
        accumulator = b0 * sample + b1 * x1 + b2 * x2 - a1 * y1 - a2 * y2
        y = saturate((accumulator + half) >> DIRECT_FRACTION, 24)
        x2, x1 = x1, sample
        y2, y1 = y1, y
        out[i] = y
    return out


def in_band_noise_dbfs(error):
    """Hann-windowed power of the error in 20 Hz to 20 kHz, relative to a full-scale sine."""
    window = np.hanning(len(error))
    spectrum = np.abs(np.fft.rfft(error * window)) ** 2
    bin_hz = FS / len(error)
    low = int(math.ceil(AUDIO_LOW_HZ / bin_hz))
    high = int(math.floor(AUDIO_HIGH_HZ / bin_hz))
    power = 2.0 * np.sum(spectrum[low:high + 1]) / (len(error) * np.sum(window * window))
    return 10.0 * math.log10(power / (FULL_SCALE * FULL_SCALE / 2.0) + 1e-300)


def delta_case(f0, gain_db, q, x):
    sums = peaking_sums(f0, gain_db, q)
    coefficients = quantize(sums)
    quantized = stored_sums(coefficients)
    section = EqSection()
    section.set_coefficients(*coefficients)
    y = np.array(section.run(x), dtype=float)
    error = y - float_section(quantized, x, coefficients[-1])
    return coefficients, max_error_db(quantized, sums), in_band_noise_dbfs(error)


def direct_case(f0, gain_db, q, x):
    sums = peaking_sums(f0, gain_db, q)
    words, exact = direct_form(sums)
    y = direct_section(words, x)
    error = y - float_section(exact, x, quantize(sums)[-1])
    low_db = 20.0 * math.log10(abs(sums_response(exact, [AUDIO_LOW_HZ])[0])
                               / abs(sums_response(sums, [AUDIO_LOW_HZ])[0]) + 1e-300)
    return words, exact, max_error_db(exact, sums), low_db, in_band_noise_dbfs(error)


def main():
    start = time.time()
    signals = {gain_db: test_signal(level) for gain_db, level in TONE_LEVELS.items()}
    level = TONE_LEVELS[-12.0]
    idle = in_band_noise_dbfs(np.array(signals[-12.0], dtype=float) - tone(level))

    print("Delta-form section, %d samples, %.0f Hz tone with TPDF dither at %.0f dBFS (cuts)" % (
        SAMPLES, TONE_HZ, 20.0 * math.log10(level)))
    print("and %.0f dBFS (boosts)" % (20.0 * math.log10(TONE_LEVELS[12.0])))
    print("in-band noise of the 24-bit input itself: %.1f dBFS" % idle)
    print()
    print("| f0 (Hz) | gain (dB) | Q   | k  | max abs coef | response error (dB) | noise (dBFS) |")
    print("|---------|-----------|-----|----|--------------|---------------------|--------------|")
    for f0 in BANDS_HZ:
        for gain_db in GAINS_DB:
            for q in QS:
                coefficients, error_db, noise = delta_case(f0, gain_db, q, signals[gain_db])
                largest = max(abs(c) for c in coefficients[:5]) / (1 << COEF_FRACTION)
                print("| %7.0f | %+9.0f | %3.1f | %2d | %12.3f | %19.1e | %12.1f |" % (
                    f0, gain_db, q, coefficients[-1], largest, error_db, noise))

    print()
    print("Direct form I, 28-bit coefficients (1.0 = 2^%d), y rounded to 24 bits" % DIRECT_FRACTION)
    print()
    print("| f0 (Hz) | gain (dB) | Q   | b0+b1+b2 (LSB) | 1+a1+a2 (LSB) | gain error at 20 Hz (dB) | response error (dB) | noise (dBFS) |")
    print("|---------|-----------|-----|----------------|---------------|--------------------------|---------------------|--------------|")
    for gain_db in GAINS_DB:
        for q in QS:
            words, exact, error_db, low_db, noise = direct_case(200.0, gain_db, q, signals[gain_db])
            ideal = peaking_sums(200.0, gain_db, q)[2] * (1 << DIRECT_FRACTION)
            summed = "%d (%.2f)" % (words[0] + words[1] + words[2], ideal)
            feedback = (1 << DIRECT_FRACTION) + words[3] + words[4]
            print("| %7.0f | %+9.0f | %3.1f | %14s | %13d | %24.1f | %19.1f | %12.1f |" % (
                200.0, gain_db, q, summed, feedback, low_db, error_db, noise))
    print()
    print("%.0f s" % (time.time() - start))


if __name__ == "__main__":
    main()
