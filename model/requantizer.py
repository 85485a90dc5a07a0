"""Bit-exact model of the seventh-order one-bit requantizer."""

SAMPLE_WIDTH = 24
FULL_SCALE = 1 << (SAMPLE_WIDTH - 1)
STATE_WIDTH = 26
STATE_MAX = (1 << (STATE_WIDTH - 1)) - 1
STATE_MIN = -(1 << (STATE_WIDTH - 1))
ORDER = 7

# Coefficients as (sign, exponent) digits, the term being sign * (x << exponent)
# or sign * (x >>> -exponent). Every term is shifted on its own, so each one rounds
# toward minus infinity before the terms are summed.
FEED_FORWARD = (
    ((+1, -1), (+1, -6), (+1, -9)),
    ((+1, -1), (-1, -5), (-1, -8)),
    ((+1, -1), (+1, -3), (+1, -6)),
    ((+1, -1), (+1, -4), (-1, -7)),
    ((+1, -1), (+1, -2), (-1, -5)),
    ((+1, -1), (+1, -4), (+1, -7)),
    ((+1, -2), (-1, -5), (-1, -11)),
)
PAIR_INPUT = (
    ((+1, -2),),
    ((+1, -3),),
    ((+1, -4),),
)
PAIR_FEEDBACK = (
    ((+1, -13), (+1, -15), (+1, -17)),
    ((+1, -10), (+1, -13), (-1, -17)),
    ((+1, -9), (-1, -13), (-1, -15)),
)
PAIR_COUPLING = (
    ((+1, -3),),
    ((+1, -4),),
    ((+1, -4),),
)


def flatten(groups):
    """(sign, right shift) pairs per coefficient. Every coefficient here is below one."""
    flat = []
    for terms in groups:
        assert all(exponent < 0 for _, exponent in terms)
        flat.append(tuple((sign, -exponent) for sign, exponent in terms))
    return tuple(flat)


_FEED_FORWARD = tuple(
    (index, sign, shift) for index, terms in enumerate(flatten(FEED_FORWARD)) for sign, shift in terms
)
_PAIR_INPUT = flatten(PAIR_INPUT)
_PAIR_FEEDBACK = flatten(PAIR_FEEDBACK)
_PAIR_COUPLING = flatten(PAIR_COUPLING)


def weighted(value, terms):
    total = 0
    for sign, shift in terms:
        total += sign * (value >> shift)
    return total


def saturate(value):
    if value > STATE_MAX:
        return STATE_MAX, True
    if value < STATE_MIN:
        return STATE_MIN, True
    return value, False


class Requantizer:
    """One bus. step() runs one frame: one 24-bit sample in, one bit out (1 is +1)."""

    def __init__(self):
        self.state = [0] * ORDER

    def reset(self):
        self.state = [0] * ORDER

    def clear(self):
        """Muted frame: the states are zero after it, the bit is 0 and no clip is flagged."""
        self.state = [0] * ORDER
        return 0, False

    def quantizer_input(self, sample):
        total = sample
        state = self.state
        for index, sign, shift in _FEED_FORWARD:
            total += sign * (state[index] >> shift)
        return total

    def step(self, sample):
        if not -FULL_SCALE <= sample < FULL_SCALE:
            raise ValueError("sample outside 24 bits: %d" % sample)
        old = self.state
        new = list(old)

        bit = 1 if self.quantizer_input(sample) >= 0 else 0
        feedback = FULL_SCALE if bit else -FULL_SCALE

        # first integrator
        new[0], clipped = saturate(old[0] + sample - feedback)

        # resonator pairs, first state from the old states
        previous = 0
        for pair in range(3):
            first = 1 + 2 * pair
            second = first + 1
            total = old[first] + weighted(old[previous], _PAIR_INPUT[pair]) - weighted(old[second], _PAIR_FEEDBACK[pair])
            new[first], hit = saturate(total)
            clipped |= hit
            previous = second

        # second state of each pair from the new first state
        for pair in range(3):
            first = 1 + 2 * pair
            second = first + 1
            new[second], hit = saturate(old[second] + weighted(new[first], _PAIR_COUPLING[pair]))
            clipped |= hit

        self.state = new
        return bit, clipped

    def run(self, samples):
        bits = bytearray(len(samples))
        clips = 0
        for index, sample in enumerate(samples):
            bit, clipped = self.step(int(sample))
            bits[index] = bit
            clips += clipped
        return bits, clips
