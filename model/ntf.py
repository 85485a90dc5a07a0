"""Noise transfer function and loop coefficients of the requantizer."""

import numpy as np

SAMPLE_RATE = 11_289_600.0
BAND_EDGE = 20_000.0
ORDER = 7
H_INF = 1.3
CSD_DIGITS = 3

# dynamic range scaling
SCALING_AMPLITUDE = 0.75
SCALING_TONES = (1_000.0, 10_000.0, 19_000.0)
SCALING_SAMPLES = 1 << 16
STATE_PEAK_TARGET = 2.0

BAND_OMEGA = 2.0 * np.pi * BAND_EDGE / SAMPLE_RATE


def zero_angles():
    """Angles of the in-band zero pairs, spread over the band like Gauss-Legendre nodes."""
    nodes, _ = np.polynomial.legendre.leggauss(ORDER)
    return np.sort(nodes[nodes > 1e-9]) * BAND_OMEGA


def evaluate(points, zeros, poles):
    points = np.atleast_1d(points)
    value = np.ones(points.shape, dtype=complex)
    for zero in zeros:
        value = value * (points - zero)
    for pole in poles:
        value = value / (points - pole)
    return value


def synthesize_poles(zeros, h_inf=H_INF):
    # Maximally flat high-pass poles, radius tuned by secant steps until |NTF(-1)| = h_inf
    x = 0.3 ** (ORDER - 1)
    previous = None
    step = None
    angles = (2 * np.arange(1, ORDER + 1) - 1) * np.pi / ORDER
    for _ in range(200):
        me2 = -0.5 * x ** (2.0 / ORDER)
        mb2 = 1 + me2 * np.exp(1j * angles)
        poles = mb2 - np.sqrt(mb2 * mb2 - 1)
        outside = np.abs(poles) > 1
        poles[outside] = 1 / poles[outside]
        error = np.real(evaluate(-1.0, zeros, poles)[0]) - h_inf
        if abs(error) < 1e-12:
            break
        if previous is None:
            step = -error / 100
        else:
            step = -error * step / (error - previous)
        x = x + step if x + step > 0 else x * 0.1
        previous = error
    return np.sort_complex(poles)


def ideal_ntf():
    angles = zero_angles()
    zeros = np.concatenate([[1.0], np.exp(1j * angles), np.exp(-1j * angles)])
    return zeros, synthesize_poles(zeros)


# CSD helpers: a coefficient is a tuple of (sign, exponent) digits

def csd(value, digits=CSD_DIGITS):
    terms = []
    remainder = float(value)
    for _ in range(digits):
        if remainder == 0:
            break
        magnitude = abs(remainder)
        low = 2.0 ** np.floor(np.log2(magnitude))
        exponent = int(np.log2(low)) if magnitude - low <= 2 * low - magnitude else int(np.log2(low)) + 1
        sign = 1 if remainder > 0 else -1
        terms.append((sign, exponent))
        remainder -= sign * 2.0 ** exponent
    return tuple(terms)


def csd_value(terms):
    return sum(sign * 2.0 ** exponent for sign, exponent in terms)


def power_of_two(value):
    return ((1, int(np.round(np.log2(value)))),)


# loop structure

def state_matrix(inputs, feedbacks, couplings):
    """State update of the integrator and three LDI pairs, for x' = A x + B (u - v).

    The second integrator of each pair is non-delaying: it adds the pair's new first state.
    """
    matrix = np.zeros((ORDER, ORDER))
    matrix[0, 0] = 1.0
    previous = 0
    for pair in range(3):
        first = 1 + 2 * pair
        second = first + 1
        matrix[first, first] = 1.0
        matrix[first, previous] += inputs[pair]
        matrix[first, second] -= feedbacks[pair]
        matrix[second, :] += couplings[pair] * matrix[first, :]
        matrix[second, second] += 1.0
        previous = second
    drive = np.zeros(ORDER)
    drive[0] = 1.0
    return matrix, drive


def solve_feed_forward(matrix, drive, poles):
    """Feed-forward gains a with eig(A - B a^T) equal to the wanted poles."""
    zeros = np.linalg.eigvals(matrix)
    numerator = np.real(np.poly(poles) - np.poly(zeros))
    denominator = np.real(np.poly(zeros))
    impulse = np.zeros(ORDER + 1)
    for k in range(ORDER + 1):
        impulse[k] = numerator[k] - np.dot(denominator[1:k + 1], impulse[k - 1::-1][:k])
    markov = np.array([np.linalg.matrix_power(matrix, k) @ drive for k in range(ORDER)])
    return np.linalg.solve(markov, impulse[1:])


def float_loop(matrix, drive, gains, samples):
    state = np.zeros(ORDER)
    peak = np.zeros(ORDER)
    bits = np.empty(len(samples))
    for n, sample in enumerate(samples):
        feedback = 1.0 if sample + gains @ state >= 0 else -1.0
        state = matrix @ state + drive * (sample - feedback)
        np.maximum(peak, np.abs(state), out=peak)
        bits[n] = feedback
    return bits, peak


def loop_response(matrix, drive, gains):
    zeros = np.linalg.eigvals(matrix)
    poles = np.linalg.eigvals(matrix - np.outer(drive, gains))
    return zeros, poles


def response_deviation(poles, reference_poles):
    angles = np.concatenate([[0.0], np.logspace(-4, np.log10(np.pi), 400)])
    points = np.exp(1j * angles)
    ratio = evaluate(points, reference_poles, poles)
    return np.max(np.abs(20 * np.log10(np.abs(ratio))))


def quantize_feed_forward(matrix, drive, gains, reference_poles):
    """Round every gain to CSD, then walk each one over its neighbours while the response improves."""
    candidates = []
    for gain in gains:
        options = {csd(gain * (1 + delta)) for delta in np.linspace(-0.08, 0.08, 321)}
        candidates.append(sorted(options, key=lambda terms: abs(csd_value(terms) - gain)))
    chosen = [options[0] for options in candidates]

    def cost(selection):
        values = np.array([csd_value(terms) for terms in selection])
        _, poles = loop_response(matrix, drive, values)
        if np.max(np.abs(poles)) >= 0.995:
            return np.inf
        return response_deviation(poles, reference_poles)

    best = cost(chosen)
    for _ in range(6):
        improved = False
        for index, options in enumerate(candidates):
            for option in options[:12]:
                trial = list(chosen)
                trial[index] = option
                trial_cost = cost(trial)
                if trial_cost < best - 1e-9:
                    best = trial_cost
                    chosen = trial
                    improved = True
        if not improved:
            break
    return tuple(chosen), best


def design():
    zeros, poles = ideal_ntf()
    angles = zero_angles()
    resonance = 2.0 - 2.0 * np.cos(angles)

    # split each pair: power-of-two coupling, the rest in the feedback
    couplings = 2.0 ** np.round(np.log2(np.sqrt(resonance)))
    feedbacks = resonance / couplings
    matrix, drive = state_matrix(np.ones(3), feedbacks, couplings)
    gains = solve_feed_forward(matrix, drive, poles)

    # state peaks of the unscaled loop
    peaks = np.zeros(ORDER)
    time = np.arange(SCALING_SAMPLES) / SAMPLE_RATE
    for tone in SCALING_TONES:
        samples = SCALING_AMPLITUDE * np.sin(2 * np.pi * tone * time)
        _, peak = float_loop(matrix, drive, gains, samples)
        peaks = np.maximum(peaks, peak)

    # power-of-two scale per state, first integrator kept exact
    scales = 2.0 ** np.ceil(np.log2(peaks / STATE_PEAK_TARGET))
    scales[0] = 1.0

    input_terms = []
    feedback_terms = []
    coupling_terms = []
    previous = 0
    for pair in range(3):
        first = 1 + 2 * pair
        second = first + 1
        input_terms.append(power_of_two(scales[previous] / scales[first]))
        feedback_terms.append(csd(feedbacks[pair] * scales[second] / scales[first]))
        coupling_terms.append(power_of_two(couplings[pair] * scales[first] / scales[second]))
        previous = second

    matrix, drive = state_matrix(
        [csd_value(terms) for terms in input_terms],
        [csd_value(terms) for terms in feedback_terms],
        [csd_value(terms) for terms in coupling_terms],
    )
    scaled_gains = solve_feed_forward(matrix, drive, poles)
    gain_terms, deviation = quantize_feed_forward(matrix, drive, scaled_gains, poles)

    return {
        "zeros": zeros,
        "poles": poles,
        "peaks": peaks,
        "scales": scales,
        "input_terms": tuple(input_terms),
        "feedback_terms": tuple(feedback_terms),
        "coupling_terms": tuple(coupling_terms),
        "exact_gains": scaled_gains,
        "gain_terms": gain_terms,
        "deviation_db": deviation,
        "matrix": matrix,
        "drive": drive,
    }


def realized_ntf(input_terms, feedback_terms, coupling_terms, gain_terms):
    matrix, drive = state_matrix(
        [csd_value(terms) for terms in input_terms],
        [csd_value(terms) for terms in feedback_terms],
        [csd_value(terms) for terms in coupling_terms],
    )
    gains = np.array([csd_value(terms) for terms in gain_terms])
    return loop_response(matrix, drive, gains)


def peak_gain(zeros, poles, points=20001):
    angles = np.linspace(0, np.pi, points)
    magnitude = np.abs(evaluate(np.exp(1j * angles), zeros, poles))
    return magnitude.max(), angles[magnitude.argmax()]


def in_band_peak(zeros, poles, points=4001):
    angles = np.linspace(BAND_OMEGA / points, BAND_OMEGA, points)
    return np.abs(evaluate(np.exp(1j * angles), zeros, poles)).max()


def format_terms(terms):
    return " ".join(("+" if sign > 0 else "-") + "2^%d" % exponent for sign, exponent in terms)


def main():
    result = design()
    zeros, poles = result["zeros"], result["poles"]
    print("ideal NTF, order %d, H_inf %.3f" % (ORDER, H_INF))
    print("  zero pairs (Hz):", " ".join("%.1f" % f for f in zero_angles() * SAMPLE_RATE / (2 * np.pi)))
    print("  poles:", " ".join("%.5f%+.5fj" % (p.real, p.imag) for p in poles))
    print("  in-band peak %.1f dB" % (20 * np.log10(in_band_peak(zeros, poles))))
    print("unscaled state peaks at %.2f FS:" % SCALING_AMPLITUDE, np.round(result["peaks"], 3))
    print("state scales:", result["scales"])
    for pair in range(3):
        print("pair %d: input %s, feedback %s, coupling %s" % (
            pair + 1,
            format_terms(result["input_terms"][pair]),
            format_terms(result["feedback_terms"][pair]),
            format_terms(result["coupling_terms"][pair])))
    for index, terms in enumerate(result["gain_terms"]):
        print("a%d = %-28s (%.6f, exact %.6f)" % (
            index, format_terms(terms), csd_value(terms), result["exact_gains"][index]))
    print("response deviation after rounding %.3f dB" % result["deviation_db"])

    realized_zeros, realized_poles = realized_ntf(
        result["input_terms"], result["feedback_terms"], result["coupling_terms"], result["gain_terms"])
    gain, angle = peak_gain(realized_zeros, realized_poles)
    angles = np.sort(np.abs(np.angle(realized_zeros)))[1::2]
    print("realized NTF:")
    print("  zero pairs (Hz):", " ".join("%.1f" % f for f in angles * SAMPLE_RATE / (2 * np.pi)))
    print("  zero radius max %.12f" % np.max(np.abs(realized_zeros)))
    print("  poles:", " ".join("%.5f%+.5fj" % (p.real, p.imag) for p in np.sort_complex(realized_poles)))
    print("  pole radius max %.5f" % np.max(np.abs(realized_poles)))
    print("  H_inf %.4f at %.0f Hz" % (gain, angle * SAMPLE_RATE / (2 * np.pi)))
    print("  in-band peak %.1f dB" % (20 * np.log10(in_band_peak(realized_zeros, realized_poles))))

    # the bit-exact model must carry exactly these digits
    import requantizer
    committed = (
        requantizer.FEED_FORWARD,
        requantizer.PAIR_INPUT,
        requantizer.PAIR_FEEDBACK,
        requantizer.PAIR_COUPLING,
    )
    designed = (
        result["gain_terms"],
        result["input_terms"],
        result["feedback_terms"],
        result["coupling_terms"],
    )
    same = all(
        tuple(tuple(tuple(int(v) for v in digit) for digit in terms) for terms in group_a) == tuple(group_b)
        for group_a, group_b in zip(designed, committed)
    )
    print("model coefficient table:", "matches" if same else "DIFFERS")
    return result


if __name__ == "__main__":
    main()
