"""FIR tap weights and partial-sum tables for the stem filters."""

import numpy as np

FS = 11_289_600
TAPS = 64
GROUPS = 8
GROUP_TAPS = 8
TAP_SUM = 1 << 30

PASS_EDGE_HZ = 40_000.0
STOP_EDGE_HZ = 700_000.0
STOP_WEIGHT = 100.0


def prototype():
    """Linear-phase least-squares low-pass, normalized to unit DC gain."""
    half = TAPS // 2
    centre = (TAPS - 1) / 2
    pass_grid = np.linspace(0.0, PASS_EDGE_HZ, 200)
    stop_grid = np.linspace(STOP_EDGE_HZ, FS / 2, 2000)
    grid = np.concatenate([pass_grid, stop_grid])
    target = np.concatenate([np.ones(pass_grid.size), np.zeros(stop_grid.size)])
    weight = np.concatenate([np.ones(pass_grid.size), np.full(stop_grid.size, STOP_WEIGHT)])

    # even-length symmetric filter: amplitude is a cosine sum over the half
    offsets = np.arange(half) - centre
    basis = 2.0 * np.cos(2.0 * np.pi * np.outer(grid, offsets) / FS)
    solution, *_ = np.linalg.lstsq(basis * weight[:, None], target * weight, rcond=None)
    taps = np.concatenate([solution, solution[::-1]])
    return taps / taps.sum()


def design_taps():
    """Integer tap weights c[0..63], symmetric, summing to exactly 2^30."""
    half = TAPS // 2
    scaled = prototype()[:half] * TAP_SUM
    weights = np.floor(scaled).astype(np.int64)

    # Largest-remainder rounding on one half keeps the taps symmetric and the sum exact.
    shortfall = TAP_SUM // 2 - int(weights.sum())
    order = np.argsort(-(scaled - weights), kind="stable")
    for index in order[:shortfall]:
        weights[index] += 1

    half_taps = [int(value) for value in weights]
    taps = half_taps + half_taps[::-1]
    assert sum(taps) == TAP_SUM
    return taps


def partial_sum_tables(taps):
    """T[k][a] = sum over i of c[8k+i] * (+1 if bit i of a is set, else -1)."""
    if len(taps) != TAPS:
        raise ValueError("expected %d taps" % TAPS)
    tables = []
    for group in range(GROUPS):
        weights = taps[group * GROUP_TAPS:(group + 1) * GROUP_TAPS]
        entries = []
        for address in range(256):
            total = 0
            for bit, weight in enumerate(weights):
                total += weight if (address >> bit) & 1 else -weight
            entries.append(total)
        tables.append(entries)
    return tables


def table_words(taps=None):
    """The 2048 table register words (address k*256 + a), as unsigned 32-bit values."""
    if taps is None:
        taps = design_taps()
    words = []
    for entries in partial_sum_tables(taps):
        for value in entries:
            if not -(1 << 31) <= value < (1 << 31):
                raise ValueError("table entry %d does not fit 32 bits" % value)
            words.append(value & 0xFFFF_FFFF)
    return words


def response_db(taps, frequencies_hz):
    """Magnitude response of the integer taps in dB, 0 dB at DC."""
    frequencies = np.asarray(frequencies_hz, dtype=float)
    weights = np.asarray(taps, dtype=float) / TAP_SUM
    phases = np.exp(-2j * np.pi * np.outer(frequencies, np.arange(TAPS)) / FS)
    return 20.0 * np.log10(np.abs(phases @ weights) + 1e-300)


def _report():
    taps = design_taps()
    words = table_words(taps)
    tables = partial_sum_tables(taps)
    largest = max(abs(value) for entries in tables for value in entries)
    print("taps: sum %d (2^30 %s), symmetric %s, min %d, max %d"
          % (sum(taps), sum(taps) == TAP_SUM, taps == taps[::-1], min(taps), max(taps)))
    print("table words: %d, largest |entry| %d (%.4f of 2^31)"
          % (len(words), largest, largest / 2.0 ** 31))
    points = [1e3, 20e3, 40e3, 100e3, 200e3, 300e3, 500e3, 700e3, 1e6, 2e6, 4e6, 5.6e6]
    for frequency, level in zip(points, response_db(taps, points)):
        print("  %9.0f Hz  %8.2f dB" % (frequency, level))
    stop = np.linspace(STOP_EDGE_HZ, FS / 2, 20000)
    print("worst stopband level above %.0f kHz: %.1f dB"
          % (STOP_EDGE_HZ / 1e3, response_db(taps, stop).max()))


if __name__ == "__main__":
    _report()
