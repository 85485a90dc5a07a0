"""One-bit DSD256 test stems: tones through a second-order modulator, or random bits."""

import math

import numpy as np

FS = 11_289_600
DITHER = 1e-6


def tone_stem(frames, tones, seed=0):
    """Bits (1 = +1) of a sum of sines, full scale 1.0, from an error-feedback modulator.

    The loop has the noise transfer function (1 - z^-1)^2 and stays stable for peak inputs up
    to about 0.7, so keep the sum of the amplitudes at or below 0.5.
    """
    generator = np.random.default_rng(seed)
    phases = generator.uniform(0.0, 2.0 * math.pi, len(tones))
    dither = generator.uniform(-DITHER, DITHER, frames)
    steps = [2.0 * math.pi * frequency / FS for frequency, _ in tones]
    amplitudes = [amplitude for _, amplitude in tones]

    bits = []
    error_1 = 0.0
    error_2 = 0.0
    for n in range(frames):
        signal = float(dither[n])
        for step, amplitude, phase in zip(steps, amplitudes, phases):
            signal += amplitude * math.sin(step * n + phase)

        value = signal + 2.0 * error_1 - error_2
        output = 1.0 if value >= 0.0 else -1.0
        error_2 = error_1
        error_1 = value - output
        bits.append(1 if output > 0.0 else 0)
    return bits


def sine_stem(frames, frequency_hz, amplitude, seed=0):
    return tone_stem(frames, [(frequency_hz, amplitude)], seed)


def random_stem(frames, seed=0):
    generator = np.random.default_rng(seed)
    return [int(bit) for bit in generator.integers(0, 2, frames)]


def pack_frames(stems):
    """Per-frame stem words, bit s from stem s."""
    length = min(len(stem) for stem in stems)
    frames = []
    for n in range(length):
        word = 0
        for index, stem in enumerate(stems):
            word |= (stem[n] & 1) << index
        frames.append(word)
    return frames
