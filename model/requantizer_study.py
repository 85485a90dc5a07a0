"""SNR, stability and overload recovery of the bit-exact requantizer."""

import sys
from multiprocessing import Pool

import numpy as np

import requantizer
import snr

LENGTH = 1 << 20
TONE = 1_000.0
SNR_LEVELS = (-140.0, -120.0, -100.0, -80.0, -60.0, -40.0, -20.0, -10.0, -6.0, -4.0, -3.0)
STABILITY_LEVELS = (-2.7, -2.6, -2.5, -2.4, -2.3, -2.2, -2.0)
STABILITY_TONES = (1_000.0, 19_000.0)
OVERLOAD_FRAMES = 1 << 16
NORMAL_LEVEL = -6.0


def tone(level, frequency=TONE):
    _, cycles = snr.coherent_tone(frequency, LENGTH)
    return snr.tone_samples(10 ** (level / 20), cycles, LENGTH)


def level_run(job):
    level, frequency = job
    samples = tone(level, frequency)
    bits, clips = requantizer.Requantizer().run(samples.tolist())
    ratio, signal, noise = snr.in_band_snr(snr.bipolar(bits))
    input_ratio, _, _ = snr.in_band_snr(samples / requantizer.FULL_SCALE)
    return level, frequency, ratio, signal, noise, input_ratio, clips


def recovery_run(job):
    name, level = job
    normal = tone(NORMAL_LEVEL)
    if name == "tone":
        overload = tone(level)[:OVERLOAD_FRAMES]
    else:
        value = min(int(round(10 ** (level / 20) * requantizer.FULL_SCALE)), requantizer.FULL_SCALE - 1)
        overload = np.full(OVERLOAD_FRAMES, value)

    modulator = requantizer.Requantizer()
    modulator.run(normal[:OVERLOAD_FRAMES].tolist())
    _, overload_clips = modulator.run(overload.tolist())

    # normal tone again, from the first frame after the overload
    bits = bytearray(LENGTH)
    last_clip = None
    for index, sample in enumerate(normal.tolist()):
        bits[index], clipped = modulator.step(sample)
        if clipped:
            last_clip = index
    ratio, _, _ = snr.in_band_snr(snr.bipolar(bits))
    return name, level, overload_clips, last_clip, ratio


def main():
    parts = sys.argv[1:] or ["snr", "stability", "recovery"]
    frequency, _ = snr.coherent_tone(TONE, LENGTH)
    print("record %d frames, bin %.2f Hz, tone %.2f Hz" % (LENGTH, snr.SAMPLE_RATE / LENGTH, frequency))

    with Pool() as pool:
        if "snr" in parts:
            print("\nSNR in 20 Hz..20 kHz against input level (1 kHz)")
            print("level dBFS  signal dBFS  noise dBFS  SNR dB  input alone dB  clipped frames")
            for level, _, ratio, signal, noise, input_ratio, clips in pool.map(
                    level_run, [(level, TONE) for level in SNR_LEVELS]):
                print("%10.1f  %11.2f  %10.1f  %6.1f  %14.1f  %14d" % (level, signal, noise, ratio, input_ratio, clips))

        if "stability" in parts:
            print("\nclipped frames near the stability limit")
            print("level dBFS  tone Hz  clipped frames  SNR dB")
            jobs = [(level, tone_hz) for tone_hz in STABILITY_TONES for level in STABILITY_LEVELS]
            for level, tone_hz, ratio, _, _, _, clips in pool.map(level_run, jobs):
                print("%10.1f  %7.0f  %14d  %6.1f" % (level, tone_hz, clips, ratio))

        if "recovery" in parts:
            print("\noverload for %d frames, then a %.0f dBFS tone" % (OVERLOAD_FRAMES, NORMAL_LEVEL))
            print("overload        clipped frames  last clip after it  SNR after dB")
            jobs = [("tone", 0.0), ("tone", -1.0), ("dc", 0.0), ("dc", -1.0)]
            for name, level, clips, last_clip, ratio in pool.map(recovery_run, jobs):
                label = "%s %+.0f dBFS" % (name, level)
                after = "none" if last_clip is None else "frame %d" % last_clip
                print("%-14s  %14d  %18s  %12.1f" % (label, clips, after, ratio))


if __name__ == "__main__":
    main()
