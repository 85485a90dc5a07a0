Hapuku-DSP specification
========================

Hapuku-DSP mixes eight one-bit DSD256 stems into a stereo one-bit master. Each stem
runs through a 64-tap one-bit-input FIR built from partial-sum tables in eight
256x32 SRAMs. Gain-and-pan multipliers scale every stem onto the left and right
buses, and each bus then runs N biquad EQ sections and a seventh-order one-bit
requantizer. The core clock is 135.4752 MHz, twelve cycles per 11.2896 MHz bit, so
every unit works on a 12-cycle frame. A 25 MHz register ring loads tables, gains and
coefficients and reads the status back. Ports, packets and registers are in the
interface document; this document gives the arithmetic, the schedule and the
physical plan.

Datapath arithmetic
-------------------

All words are two's complement. ``sat24(v)`` clips v to [-2^23, 2^23 - 1], and
``a >>> n`` is an arithmetic shift right (rounding toward minus infinity).

Stem history and tables
~~~~~~~~~~~~~~~~~~~~~~~

Each stem keeps its last 64 bits, h[0] the newest. Bit value 1 counts as +1 and 0
as -1. Group k (k = 0 to 7) is h[8k] to h[8k+7], and forms the address of table k
with h[8k+i] as address bit i. Entry a of table k holds

    T_k[a] = sum over i = 0..7 of c[8k+i] * (a[i] ? +1 : -1)

for the integer tap weights c[0..63] of the FIR. The tables are loaded over the ring,
so the tap weights are the user's. The reference model's table generator builds them
from a 64-tap low-pass with the sum of all weights equal to 2^30, which keeps every
entry inside 32 bits and puts a steady all-ones stem at half of full scale.

FIR tree
~~~~~~~~

For each stem, the eight reads of one frame are summed exactly (35 bits) and then
rounded and saturated: ``fir = sat24((S + 2^7) >>> 8)``.

Mixer
~~~~~

Gain g[s][b] is 18 bits with 1.0 = 2^16. Each bus sums its eight 42-bit products
exactly, then ``x_b = sat24((A_b + 2^15) >>> 16)``. In a muted frame x_b = 0.

EQ sections
~~~~~~~~~~~

A biquad at 11.29 MHz with its poles near z = 1 is badly conditioned in direct
form, so each section is built in delta-operator form with a programmable step
Delta = 2^-k. The five coefficients then stay near one for bands from 20 Hz to
20 kHz, and the two wide integrator states carry the small per-sample changes.
Per bus and frame, with x the section input and y its output:

    y       = B0 * x + w1
    w1_next = w1 + Delta * (P1 * x - Q1 * y + w2)
    w2_next = w2 + Delta * (P2 * x - Q2 * y)

For a biquad (b0 + b1 z^-1 + b2 z^-2) / (1 + a1 z^-1 + a2 z^-2) the coefficients are
B0 = b0, P1 = (2 b0 + b1) / Delta, P2 = (b0 + b1 + b2) / Delta^2,
Q1 = (2 + a1) / Delta and Q2 = (1 + a1 + a2) / Delta^2.

In integers: x and y are 24 bits. Each coefficient C is 28 bits with 1.0 = 2^24,
and SHIFT holds k (0 to 15). A product P = C * x is kept exactly (52 bits, 24
fraction bits). The states W1 and W2 are 60 bits with 31 fraction bits below the
sample LSB. With ``scale(v) = k <= 7 ? v << (7 - k) : v >>> (k - 7)``:

    y       = sat24((((B0 * x) << 7) + W1 + 2^30) >>> 31)
    W1_next = sat60(W1 + scale(P1 * x - Q1 * y) + (W2 >>> k))
    W2_next = sat60(W2 + scale(P2 * x - Q2 * y))

``sat60`` clips to the 60-bit range. The states are cleared before every muted frame
and after reset. The reset coefficients (B0 = 1.0, the rest zero) pass x unchanged.

Requantizer
~~~~~~~~~~~

(see the requantizer section below)

Output
~~~~~~

The requantizer's output bit v goes to ``master_bit[b]`` (1 for +1). In a muted
frame both buses carry the DSD silence pattern of the interface document.
