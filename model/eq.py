"""Bit-exact model and coefficient design of the delta-operator EQ section."""

import math

FS = 11_289_600

SAMPLE_WIDTH = 24
COEF_WIDTH = 28
COEF_FRACTION = 24
STATE_WIDTH = 60
SHIFT_MAX = 15

# y rounding puts the sample LSB at bit 31 of the state words
STATE_FRACTION = 31
PRODUCT_ALIGN = STATE_FRACTION - COEF_FRACTION

PASS_THROUGH = (1 << COEF_FRACTION, 0, 0, 0, 0, 0)


def signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def saturate(value, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return max(low, min(high, value))


def scale(value, shift):
    """Multiply by Delta = 2^-shift and align to the state fraction (floor)."""
    if shift <= PRODUCT_ALIGN:
        return value << (PRODUCT_ALIGN - shift)
    return value >> (shift - PRODUCT_ALIGN)


class EqSection:
    """One bus of one EQ section, stepped once per frame.

    Coefficients are the stored integers (28-bit, 1.0 = 2^24) and the shift k (0..15);
    raw register words are accepted and sign-extended. In a muted frame the hardware
    computes y from zero states and leaves both states zero, which is step(x, muted=True);
    clear() alone does the same for the states.
    """

    def __init__(self):
        self.reset()

    def reset(self):
        self.set_coefficients(*PASS_THROUGH)
        self.clear()

    def clear(self):
        self.w1 = 0
        self.w2 = 0

    def set_coefficients(self, b0, p1, p2, q1, q2, shift):
        self.b0, self.p1, self.p2, self.q1, self.q2 = (
            signed(value, COEF_WIDTH) for value in (b0, p1, p2, q1, q2))
        self.shift = shift & 0xF

    def coefficients(self):
        return (self.b0, self.p1, self.p2, self.q1, self.q2, self.shift)

    def step(self, x, muted=False):
        x = signed(x, SAMPLE_WIDTH)
        k = self.shift
        if muted:
            self.clear()

        y = ((self.b0 * x) << PRODUCT_ALIGN) + self.w1 + (1 << (STATE_FRACTION - 1))
        y = saturate(y >> STATE_FRACTION, SAMPLE_WIDTH)

        w1 = self.w1 + scale(self.p1 * x - self.q1 * y, k) + (self.w2 >> k)
        w2 = self.w2 + scale(self.p2 * x - self.q2 * y, k)
        self.w1 = saturate(w1, STATE_WIDTH)
        self.w2 = saturate(w2, STATE_WIDTH)
        if muted:
            self.clear()
        return y

    def run(self, samples):
        return [self.step(x) for x in samples]


# Coefficient design
#
# The delta-form coefficients need b0+b1+b2, 2b0+b1, 1+a1+a2 and 2+a1, which are tiny
# differences of numbers near 2 for bands far below fs. We write every RBJ biquad with
# 1 - cos(w0) = 2 sin^2(w0/2) and form these sums directly, so no cancellation occurs.

def _band(f0_hz, q, fs):
    w0 = 2.0 * math.pi * f0_hz / fs
    half = math.sin(0.5 * w0)
    return 2.0 * half * half, math.sin(w0) / (2.0 * q)


def peaking_sums(f0_hz, gain_db, q, fs=FS):
    """(b0, 2b0+b1, b0+b1+b2, 2+a1, 1+a1+a2) of the RBJ peaking biquad, a0 = 1."""
    one_minus_cos, alpha = _band(f0_hz, q, fs)
    amplitude = 10.0 ** (gain_db / 40.0)
    a0 = 1.0 + alpha / amplitude
    b0 = 1.0 + alpha * amplitude
    b_first = 2.0 * one_minus_cos + 2.0 * alpha * amplitude
    b_second = 2.0 * one_minus_cos
    a_first = 2.0 * one_minus_cos + 2.0 * alpha / amplitude
    a_second = 2.0 * one_minus_cos
    return tuple(value / a0 for value in (b0, b_first, b_second, a_first, a_second))


def low_shelf_sums(f0_hz, gain_db, q, fs=FS):
    one_minus_cos, alpha = _band(f0_hz, q, fs)
    amplitude = 10.0 ** (gain_db / 40.0)
    root = 2.0 * math.sqrt(amplitude) * alpha
    cos_w0 = 1.0 - one_minus_cos
    a0 = (amplitude + 1.0) + (amplitude - 1.0) * cos_w0 + root
    b0 = amplitude * ((amplitude + 1.0) - (amplitude - 1.0) * cos_w0 + root)
    b_first = amplitude * (4.0 * amplitude * one_minus_cos + 2.0 * root)
    b_second = 4.0 * amplitude * amplitude * one_minus_cos
    a_first = 4.0 * one_minus_cos + 2.0 * root
    a_second = 4.0 * one_minus_cos
    return tuple(value / a0 for value in (b0, b_first, b_second, a_first, a_second))


def high_shelf_sums(f0_hz, gain_db, q, fs=FS):
    one_minus_cos, alpha = _band(f0_hz, q, fs)
    amplitude = 10.0 ** (gain_db / 40.0)
    root = 2.0 * math.sqrt(amplitude) * alpha
    cos_w0 = 1.0 - one_minus_cos
    a0 = (amplitude + 1.0) - (amplitude - 1.0) * cos_w0 + root
    b0 = amplitude * ((amplitude + 1.0) + (amplitude - 1.0) * cos_w0 + root)
    b_first = amplitude * (4.0 * one_minus_cos + 2.0 * root)
    b_second = 4.0 * amplitude * one_minus_cos
    a_first = 4.0 * amplitude * one_minus_cos + 2.0 * root
    a_second = 4.0 * amplitude * one_minus_cos
    return tuple(value / a0 for value in (b0, b_first, b_second, a_first, a_second))


def delta_coefficients(sums, shift):
    """Real-valued (B0, P1, P2, Q1, Q2) for Delta = 2^-shift."""
    b0, b_first, b_second, a_first, a_second = sums
    step = 2.0 ** shift
    return (b0, b_first * step, b_second * step * step, a_first * step, a_second * step * step)


def quantize(sums):
    """Stored integers (B0, P1, P2, Q1, Q2, k) with the largest k whose coefficients fit."""
    limit = 1 << (COEF_WIDTH - 1)
    for shift in range(SHIFT_MAX, -1, -1):
        values = [round(c * (1 << COEF_FRACTION)) for c in delta_coefficients(sums, shift)]
        if all(-limit <= value < limit for value in values):
            return tuple(values) + (shift,)
    raise ValueError("band cannot be represented: B0 = %g" % sums[0])


def design_peaking(f0_hz, gain_db, q, fs=FS):
    return quantize(peaking_sums(f0_hz, gain_db, q, fs))


def design_low_shelf(f0_hz, gain_db, q=0.7071, fs=FS):
    return quantize(low_shelf_sums(f0_hz, gain_db, q, fs))


def design_high_shelf(f0_hz, gain_db, q=0.7071, fs=FS):
    return quantize(high_shelf_sums(f0_hz, gain_db, q, fs))


def register_words(coefficients):
    """EQ_COEF words for c = 0..5 (B0, P1, P2, Q1, Q2, SHIFT)."""
    *values, shift = coefficients
    mask = (1 << COEF_WIDTH) - 1
    return [value & mask for value in values] + [shift & 0xF]


def response(coefficients, freqs_hz, fs=FS):
    """Complex response of a section with the given (B0, P1, P2, Q1, Q2, k) integers.

    Float coefficients (such as delta_coefficients() scaled by 2^24) give the unquantized
    response. z - 1 is formed as 2j sin(w/2) e^(jw/2) to keep its accuracy near DC.
    """
    *values, shift = coefficients
    b0, p1, p2, q1, q2 = (value / (1 << COEF_FRACTION) for value in values)
    results = []
    for f in freqs_hz:
        w = 2.0 * math.pi * f / fs
        z_minus_one = 2j * math.sin(0.5 * w) * complex(math.cos(0.5 * w), math.sin(0.5 * w))
        delta = z_minus_one * 2.0 ** shift
        numerator = b0 * delta * delta + p1 * delta + p2
        denominator = delta * delta + q1 * delta + q2
        results.append(numerator / denominator)
    return results


if __name__ == "__main__":
    for f0 in (20.0, 200.0, 1000.0, 20000.0):
        coefficients = design_peaking(f0, 6.0, 1.0)
        gain = abs(response(coefficients, [f0])[0])
        print("%7.0f Hz  k = %2d  words %s  |H(f0)| = %.3f dB" % (
            f0, coefficients[-1], " ".join("%07x" % w for w in register_words(coefficients)[:5]),
            20.0 * math.log10(gain)))
