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

The requantizer's integer recurrence is given in its own section below.

Output
~~~~~~

The requantizer's output bit v goes to ``master_bit[b]`` (1 for +1). In a muted
frame both buses carry the DSD silence pattern of the interface document.

EQ sections
-----------

Each bus runs N biquad sections in series, one sample per 12-cycle frame. A section is
built in delta-operator form with the step Delta = 2^-k, and its exact integer recurrence
is given under Datapath arithmetic (EQ sections). One section serves both buses with a single
28x24 multiplier, which makes ten products per frame. The section adds four cycles of
latency, so section j+1 takes its input four cycles after section j.

Why the delta form
~~~~~~~~~~~~~~~~~~

At 11.29 MHz every audio band has its poles and zeros within about 10^-2 of z = 1. The
direct-form coefficients are then close to 2 and 1, and the response depends on the tiny
sums b0 + b1 + b2 and 1 + a1 + a2, which are of the order of (2 pi f0 / fs)^2. For a 200 Hz
band that is 1.2 * 10^-8, less than one LSB of a 28-bit coefficient with 1.0 = 2^26. The
rounded sums decide the low-frequency gain, so a peaking band whose b0 + b1 + b2 rounds to
zero loses its DC gain altogether. The output rounding is also fed back through 1 / A(z),
whose gain near DC is 1 / (1 + a1 + a2), about 158 dB for the same band.

The delta form stores those small sums directly, scaled up by 2^k or 2^2k so that they use
the full coefficient word. The states carry 31 bits below the sample LSB, so the recurrence
adds no noise that is visible above the 24-bit output rounding. The study below compares
both forms on the same bands.

Coefficients
~~~~~~~~~~~~

For a normalized biquad (b0 + b1 z^-1 + b2 z^-2) / (1 + a1 z^-1 + a2 z^-2) the stored
coefficients are

============ ==================================== ==========================
Coefficient  Value                                Scale
============ ==================================== ==========================
B0           b0                                   1.0 = 2^24
P1           (2 b0 + b1) / Delta                  1.0 = 2^24
P2           (b0 + b1 + b2) / Delta^2             1.0 = 2^24
Q1           (2 + a1) / Delta                     1.0 = 2^24
Q2           (1 + a1 + a2) / Delta^2              1.0 = 2^24
============ ==================================== ==========================

The four sums must be computed without cancellation. For the peaking band of the usual
audio cookbook (gain A^2, alpha = sin(w0) / (2Q), a0 = 1 + alpha / A) we write
1 - cos(w0) = 2 sin^2(w0 / 2), which gives

    b0 + b1 + b2 = 1 + a1 + a2 = 4 sin^2(w0 / 2) / a0
    2 b0 + b1 = (4 sin^2(w0 / 2) + 2 alpha A) / a0
    2 + a1 = (4 sin^2(w0 / 2) + 2 alpha / A) / a0

The shelves are rewritten the same way, and double precision is then ample. The model's
design functions (``design_peaking``, ``design_low_shelf`` and ``design_high_shelf`` in
``model/eq.py``) return the stored integers and k, and ``register_words`` turns them into
the six ``EQ_COEF`` words.

We choose k as the largest value from 0 to 15 for which all five rounded coefficients fit
in 28 bits (magnitude below 8). A larger k gives P2 and Q2 more significant bits, so it is
always the more accurate choice while the words fit. A 20 Hz or 50 Hz band gets k = 15,
200 Hz gets 14, 1 kHz gets 12, 5 kHz gets 9 and 20 kHz gets 7.

Multiplier
~~~~~~~~~~

The section has one multiply-add unit with three pipeline stages that computes

    R = (+/-) C * m + (2^23 if rounding) + addend

exactly in 54 bits. The 24-bit multiplicand is radix-4 Booth coded into 12 rows of 29
bits. A negative product is taken by inverting the Booth digits, so -Q * y is exact even for
C = -2^27 and y = -2^23. Stage 1 selects the operands, forms the rows and reduces them to
four in carry-save form. Stage 2 adds the addend, which arrives one cycle after the
operands, and leaves two rows. Stage 3 is the carry-propagate adder.

The addend does two jobs. For B0 * x it is W1 >>> 7 together with the rounding constant,
so that R >>> 24 is already the rounded y of the recurrence. The 7 bits of W1 below the
product LSB never carry into y, because the product has zeros there. For a Q product it is
the P product issued two cycles earlier, which is in the result register just then, so the
multiplier delivers P * x - Q * y exactly without a separate adder.

Schedule
~~~~~~~~

Edge T is the edge that loads ``x_left`` (phase START_PHASE = (14 + 4j) mod 12 for section
j). ``x_right`` follows at T+1. An issue at edge E means that stage 1 captures the operands
at E, so the result is in R after E+2.

====== ============================ ================================= =====================================
Edge   Multiplier issues            Result register after the edge    Output and state registers
====== ============================ ================================= =====================================
T+1    B0 xL + W1L / 2^7 + round
T+2    B0 xR + W1R / 2^7 + round
T+3    P1 xL                        B0 xL + W1L (left sum)
T+4    P1 xR                        B0 xR + W1R (right sum)           ``y_left`` loaded
T+5    -Q1 yL + R                   P1 xL                             ``y_right`` loaded
T+6    -Q1 yR + R                   P1 xR
T+7    P2 xL                        v1L = P1 xL - Q1 yL               update takes k and mute of left
T+8    P2 xR                        v1R = P1 xR - Q1 yR               carry-save for W1L, k of right taken
T+9    -Q2 yL + R                   P2 xL                             W1L updated, carry-save for W1R
T+10   -Q2 yR + R                   P2 xR                             W1R updated
T+11   idle                         v2L = P2 xL - Q2 yL               update takes k and mute of left
T+12   idle (next x_left loaded)    v2R = P2 xR - Q2 yR               carry-save for W2L, k of right taken
T+13   next B0 xL + W1L                                               W2L updated, carry-save for W2R
T+14   next B0 xR + W1R                                               W2R updated
T+15   next P1 xL                   next left sum
T+16   next P1 xR                   next right sum                    next ``y_left`` loaded
====== ============================ ================================= =====================================

Each state update takes three steps after its v lands in R. First the bus's k and the
frame's mute bit are captured. Next a carry-save stage adds the state, the scaled product
(v << 7) >>> k and, for W1, W2 >>> k. Finally a 62-bit carry-propagate adder with
saturation to 60 bits loads the state.

The hazards work out as follows:

* W1L enters the left B0 product in stage 2 (captured at T+2 and T+14) and is written at
  T+9, so every frame sees the state of the frame before. W1R is captured at T+3 and T+15
  and written at T+10.
* W2 of each bus is read by that bus's W1 update (carry-save at T+8 and T+9) and written at
  T+13 and T+14. The next read is at T+20 and T+21.
* Coefficients are read only by the issues at T+1 to T+10, and the shift and mute bit of
  each update are captured by T+12. A commit copy at edge T+12 therefore takes effect with
  the next frame exactly.

``y_left`` is loaded at T+4 and ``y_right`` at T+5, each four cycles after its own input,
and both are held for 12 cycles. The section's latency is thus exactly 4 cycles, and the
next section's edge T is this section's T+4.

Muted frames
~~~~~~~~~~~~

``frame_muted`` is sampled at edge T and applies to the frame loaded there. In a muted
frame the B0 issues get a zero addend in place of W1, so y is computed from zero states
(y = 0 for the zero input of a muted frame), and the carry-save stage loads zeros, so all
four states are zero after the frame. The first unmuted frame therefore starts from
cleared states.

Ports
~~~~~

================ ===== ====== ===================================================================
Port             Dir   Width  Function
================ ===== ====== ===================================================================
``clk``          in    1      core clock
``rst_n``        in    1      asynchronous reset; clears the states and outputs
``scan_en``      in    1      test enable of the clock gates
``phase``        in    4      frame phase from the frame timer
``frame_muted``  in    1      mute of the frame loaded at edge T, sampled at T
``x_left``       in    24     left input, valid from edge T for 12 cycles
``x_right``      in    24     right input, valid from edge T+1 for 12 cycles
``coef_left``    in    5x28   left coefficients, element c = 0 B0, 1 P1, 2 P2, 3 Q1, 4 Q2
``shift_left``   in    4      left k
``coef_right``   in    5x28   right coefficients, same order
``shift_right``  in    4      right k
``y_left``       out   24     left output, loaded at T+4 and held 12 cycles
``y_right``      out   24     right output, loaded at T+5 and held 12 cycles
================ ===== ====== ===================================================================

The coefficient ports are packed arrays ``[4:0][27:0]``, so B0 sits in bits 27 to 0. The
coefficients and shifts must be stable from edge T to edge T+12, which the commit copy at
edge T guarantees. The four states and both outputs are loaded through clock gates that open
once per frame, and their enables are registered one cycle ahead.

Results
~~~~~~~

The study (``python3 -m model.eq_study``, about 80 s) runs each band through the bit-exact
section. The input is a 997 Hz tone with triangular dither, at -6 dBFS for cuts and
-18 dBFS for boosts so that the output never clips, over 2^19 samples. The response error
is the largest deviation of the quantized section from the unquantized biquad between 20 Hz
and 20 kHz. The noise is the error against the same section computed without rounding,
taken with a Hann window and summed from 20 Hz to 20 kHz relative to a full-scale sine. For
reference, the 24-bit input itself carries -166.2 dBFS in that band.

======== ========= ===== ==== ================ ===================== ==============
f0 (Hz)  Gain (dB) Q     k    Largest coef.    Response error (dB)   Noise (dBFS)
======== ========= ===== ==== ================ ===================== ==============
20       +12       0.7   15   1.040            1.4e-06               -170.6
20       +12       4.0   15   1.000            5.3e-06               -171.2
20       -12       0.7   15   1.040            7.1e-07               -170.9
20       -12       4.0   15   1.000            3.0e-06               -170.9
50       +12       0.7   15   2.599            3.0e-07               -170.5
50       +12       4.0   15   1.000            2.6e-06               -170.7
50       -12       0.7   15   2.599            1.7e-07               -170.8
50       -12       4.0   15   1.000            1.2e-06               -170.9
200      +12       0.7   14   5.198            7.0e-08               -170.7
200      +12       4.0   14   3.326            9.5e-07               -170.2
200      -12       0.7   14   5.198            1.9e-07               -170.8
200      -12       4.0   14   3.326            1.3e-06               -170.9
1000     +12       0.7   12   6.498            1.3e-07               -170.6
1000     +12       4.0   12   5.196            1.0e-06               -168.8
1000     -12       0.7   12   6.494            1.9e-07               -171.5
1000     -12       4.0   12   5.196            1.1e-06               -170.2
5000     +12       0.7   9    4.061            1.5e-07               -169.4
5000     +12       4.0   9    2.030            1.4e-06               -164.3
5000     -12       0.7   9    4.049            1.3e-07               -175.4
5000     -12       4.0   9    2.029            1.1e-06               -169.1
20000    +12       0.7   7    4.061            2.3e-07               -173.3
20000    +12       4.0   7    2.029            4.5e-07               -163.5
20000    -12       0.7   7    4.013            1.8e-07               -184.9
20000    -12       4.0   7    2.024            1.1e-06               -172.2
======== ========= ===== ==== ================ ===================== ==============

The same 200 Hz bands in direct form I, with 28-bit coefficients (1.0 = 2^26, the finest
scale that holds a1 and b1), exact accumulation and y rounded to 24 bits, give the following.
The ideal b0 + b1 + b2 is 0.83 LSB in every case.

========= ===== ============== ============= ======================== =================== ==============
Gain (dB) Q     b0+b1+b2 (LSB) 1+a1+a2 (LSB) Gain error at 20 Hz (dB) Response error (dB) Noise (dBFS)
========= ===== ============== ============= ======================== =================== ==============
+12       0.7   0              1             -12.8                    12.8                -25.0
+12       4.0   1              1             0.0                      5.5                 -40.0
-12       0.7   0              1             -24.3                    24.3                -17.0
-12       4.0   1              1             0.0                      5.5                 -28.1
========= ===== ============== ============= ======================== =================== ==============

So the delta form keeps the response within 10^-5 dB and the arithmetic noise at the
level of the 24-bit input itself across the audio band, where the direct form is off by
up to 24 dB and about 130 to 150 dB noisier.

Requantizer
-----------

Each bus ends in a seventh-order one-bit modulator that runs once per frame on the
24-bit output u of the last EQ section. The loop is a single-loop cascade of
resonators with feed-forward, as in Section 2.3 of "An FPGA-based Re-configurable
24-bit 96kHz Sigma-Delta Audio DAC" (Cheung, Pun, Yuen, Tsoi and Leong). It has one
integrator and three resonator pairs, and its floating-point coefficients are
replaced by fixed shift-and-add digits, so no multiplier is needed. The sample u is
also fed forward to the quantizer, which makes the signal transfer function exactly
one. The loop filter then sees only the quantization error, and its states stay
small and nearly independent of the signal.

Noise transfer function
~~~~~~~~~~~~~~~~~~~~~~~

The NTF has a zero at DC and three zero pairs spread over the 20 kHz band at the
Gauss-Legendre nodes of the band, which minimizes the in-band noise for a flat
weighting. The poles are the maximally flat high-pass set whose radius gives an
out-of-band gain H_inf of 1.3 at fs/2. We chose 1.3 rather than the usual 1.5
because a seventh-order loop with a one-bit quantizer and H_inf = 1.5 is stable only
up to about -5.7 dBFS, which leaves no margin for a -6 dBFS signal. At 1.3 the loop
is stable up to -2.6 dBFS, and the in-band NTF is still below -169 dB, far under the
noise of a 24-bit input.

The table gives the NTF as realized by the rounded coefficients below. Rounding
moves the zeros by less than 80 Hz and changes the NTF magnitude by at most 0.24 dB
against the ideal design.

========================= ==================================================
Property                  Value
========================= ==================================================
order                     7
zeros                     z = 1; pairs on the unit circle at 8041.0 Hz,
                          14837.2 Hz and 19060.8 Hz
poles                     0.91520; 0.88395 +/- 0.09652j; 0.92869 +/- 0.06280j;
                          0.97087 +/- 0.11057j (largest radius 0.97715)
H_inf                     1.333 (at 527 kHz)
largest in-band gain      -169.9 dB
========================= ==================================================

Loop and recurrence
~~~~~~~~~~~~~~~~~~~

The seven states are 26-bit two's complement words. State x0 is the integrator, and
(x1, x2), (x3, x4) and (x5, x6) are the resonator pairs. Each pair is an LDI
resonator: the first state integrates with a delay, and the second adds the first
state's new value, so the pair's poles lie exactly on the unit circle. A coefficient
C is a short list of digits (s, k) with s = +1 or -1, and ``C{x}`` is the sum of
``s * (x >>> k)`` over its digits. Every digit is shifted on its own, so each term
rounds toward minus infinity before the terms are added.

Per frame, with ``sat26`` clipping to [-2^25, 2^25 - 1]::

    y   = u + A0{x0} + A1{x1} + A2{x2} + A3{x3} + A4{x4} + A5{x5} + A6{x6}
    bit = (y >= 0) ? 1 : 0
    v   = bit ? 2^23 : -2^23

    x0' = sat26(x0 + u - v)
    x1' = sat26(x1 + (x0 >>> 2) - G1{x2})
    x3' = sat26(x3 + (x2 >>> 3) - G2{x4})
    x5' = sat26(x5 + (x4 >>> 4) - G3{x6})

    x2' = sat26(x2 + (x1' >>> 3))
    x4' = sat26(x4 + (x3' >>> 4))
    x6' = sat26(x6 + (x5' >>> 4))

The output bit is 1 for +1. Note that x2', x4' and x6' use the new, clipped x1', x3'
and x5'. The frame's overload event is the OR of all seven clips. The sum y needs 29
bits even with every state clipped, so its sign is always exact.

===== =============================== ========== ===============
Name  Digits                          Value      Before rounding
===== =============================== ========== ===============
A0    2^-1 + 2^-6 + 2^-9              0.517578   0.524202
A1    2^-1 - 2^-5 - 2^-8              0.464844   0.463435
A2    2^-1 + 2^-3 + 2^-6              0.640625   0.641897
A3    2^-1 + 2^-4 - 2^-7              0.554688   0.553172
A4    2^-1 + 2^-2 - 2^-5              0.718750   0.714209
A5    2^-1 + 2^-4 + 2^-7              0.570312   0.566486
A6    2^-2 - 2^-5 - 2^-11             0.218262   0.217899
G1    2^-13 + 2^-15 + 2^-17           0.00016022
G2    2^-10 + 2^-13 - 2^-17           0.00109100
G3    2^-9 - 2^-13 - 2^-15            0.00180054
===== =============================== ========== ===============

The pair inputs (2^-2, 2^-3, 2^-4) and the couplings inside the pairs (2^-3, 2^-4,
2^-4) are single shifts. Together they set the state scaling. We simulated the loop
with unit gains at 0.75 of full scale and chose a power of two per state, so that
every state peaks below 2^24 there, half of its clip level. The integrator is left
unscaled, so it adds u - v exactly, and it peaks at about 2.3 x 2^23. Each resonance
is ``2 - 2 cos(w) = G * coupling``, and the feedback G carries the rest of the value
in at most three digits. The feed-forward gains A are solved for the wanted poles
with the rounded pairs in place, and then rounded to three digits each, picking the
neighbour that keeps the NTF closest to the design.

Clipping at the register range is also the overload recovery. When the input is
beyond the stable range the states run into their clip levels, and the loop returns
to normal operation within about 100 frames after the input is back in range.

Schedule
~~~~~~~~

The requantizer of a bus works on the edges S, S + 1, S + 2 and S + 3 of every frame,
where S is the edge that registers u (phase START_PHASE). All phases are mod 12.

====== =========================================================================
Edge   Action
====== =========================================================================
S      u registered by the last EQ section, held for 12 cycles
S + 1  carry-save pair of y registered (a 23-row 3:2 compressor tree)
S + 2  carry-propagate add gives the sign of y; ``bit_out`` registered and held
       until the next frame; x0, x1, x3 and x5 updated
S + 3  x2, x4 and x6 updated from the new x1, x3 and x5; ``overload`` high for
       the following cycle if a state clipped in the frame
====== =========================================================================

``frame_muted`` is sampled at edge S + 2 only. In a muted frame all seven states are
zero after edge S + 3, ``bit_out`` is 0 and ``overload`` stays low. Each group of state
registers has its own clock gate, enabled from a register set one edge earlier.

Performance
~~~~~~~~~~~

We measure the bit-exact model with a 1 kHz tone (1001.29 Hz, a whole number of
cycles), 2^20 frames, a Hann window and an FFT, as in Section 4 of the paper above.
The noise is everything from 20 Hz to 20 kHz outside the tone's seven bins, and
0 dBFS is a full-scale sine. The requirement is an SNR of at least 120 dB at
-6 dBFS. The requantizer adds no measurable noise to its 24-bit input: at every
level the SNR is within 0.1 dB of that of the rounded input tone alone, whose
in-band noise is -171 dBFS.

========== =========== ========
Level dBFS Noise dBFS  SNR dB
========== =========== ========
-120       -153.6      33.6
-100       -164.6      64.6
-80        -172.7      92.7
-60        -171.1      111.1
-40        -170.8      130.8
-20        -170.9      150.9
-6         -170.8      164.8
-3         -171.0      168.0
========== =========== ========

The maximum stable input is -2.6 dBFS for a 1 kHz tone (no clipped frame in 2^20)
and -2.4 dBFS at 19 kHz. At -2.5 dBFS and 1 kHz, 236 frames clip. We therefore
specify -3 dBFS as the largest input for full performance. Above it the overload
flag may be set.

For overload recovery the model first runs 2^16 frames of a -6 dBFS tone, then 2^16
frames of overload, then 2^20 frames of the -6 dBFS tone again.

================ =============== ===================== ============
Overload         Clipped frames  Last clip afterwards  SNR after
================ =============== ===================== ============
tone 0 dBFS      25818           frame 17              164.7 dB
tone -1 dBFS     16341           none                  164.8 dB
DC 0 dBFS        65511           frame 91              164.8 dB
DC -1 dBFS       65484           frame 55              164.8 dB
================ =============== ===================== ============

The NTF figures come from ``python3 model/ntf.py``, and the SNR, stability and
recovery tables from ``python3 model/requantizer_study.py`` (about one minute on 15
cores).

Frame schedule and latency
--------------------------

Edges are counted from E0, the ``clk`` edge that samples a frame's stem bits. The
eight tables are read together, one stem per cycle, so every unit works on one
stem or one bus sample per cycle and the whole frame fits in 12 cycles.

========================================== ================ ==================
Stage                                      Edge (stem s)    Cycles on the path
========================================== ================ ==================
history shift, clock gated by the strobe   E0               0
SRAM samples the address of stem s         E1+s             8 (stem 7 at E8)
read register at the SRAM pins             E2+s             1
carry-save tree, then carry-propagate      E3+s, E4+s       2
gain multiply (two stages)                 E5+s, E6+s       2
accumulate, round, EQ input register       E7+s (E14)       1
EQ section j, x loaded at E(14+4j)         +4 each          4N
right bus one slot behind                  +1               1
requantizer (sum, then sign and update)    +2               2
output register                            +1               1
========================================== ================ ==================

The latency is L = 18 + 4N edges, one inside the bound of 19 + 4N. The design has
one section per bus (N = 1, ``EQ_SECTIONS`` in the package), so L = 22 against a
bound of 23. The first full synthesis gave 39,806 cells with two sections and about
8,000 cells per section, and one section brings the block nearest the planned 31,500
cells (31,408 at the next synthesis). It does not depend on the data or on the frame, because every stage runs
at fixed phases of the frame timer. Throughput is one bit per bus per frame for
every N.

The mute state travels with the frame. The core registers keep the mute state of
the last four frames. A unit that samples the mute state at edge En of a frame
uses the state of the frame that started (n - 1)/12 frames earlier (integer
division), because an edge that is itself an E0 still sees the old history.

Register path
-------------

A ring packet is handed to the core as one FIFO entry: a read at its header, a
write when its word 2 has arrived. The core takes one entry per frame at the
apply edge (phase 4), and its result is returned with the read pointer. The
status word has to wait for the slowest round trip, which we add up in ring
cycles of 40 ns from the edge R that pushed the entry:

======================================================= ==========================================
Step                                                    Worst case
======================================================= ==========================================
write pointer through two ``clk`` flops                 3 cycles, 22.1 ns
command register ahead of the decoder                   1 cycle, 7.4 ns
wait for the next apply edge                            12 cycles, 88.6 ns (16 cycles, 118.1 ns,
                                                        for an entry that waits at the lock edge)
table access, read register and answer                  3 cycles, 22.1 ns
total in the core domain                                140.3 ns (169.8 ns at the lock edge)
first ``ring_clk`` flop after that (one edge late if    R+4 or R+5 (R+5 at the lock edge)
metastable)
second flop                                             R+5 or R+6
usable at the next edge                                 R+7
======================================================= ==========================================

So a read pushed at word 0 can return its data in words 7 and 8, and a write
pushed at word 2 has its status ready for word 9. The margin is one ring edge
when the first flop samples the pointer cleanly, and none when it resolves late or the entry waited at
the lock edge. At the specified clocks the
queued status (11) cannot occur. The same budget shows why the FIFO never holds
more than one entry at the specified clocks, since one packet takes 400 ns. It
fills only when the core clock stops or runs far slower, and it then refuses
packets rather than dropping them.

Clocks, resets and crossings
----------------------------

``clk`` drives every core register and the SRAMs. ``ring_clk`` drives the ring
slave and the write side of the FIFO. Clock gates (``clock_gate``, the kit's
latch-based gate with its test enable on ``scan_en``) gate the history, the gain
and coefficient registers, and the EQ and requantizer states, which change once a
frame or less.

Each raw reset has a synchronizer in its own domain that asserts at once and
releases after two edges. With ``scan_mode`` high the synchronizers pass the port
through. The FIFO has a third reset, the AND of both raw resets, so that a reset of
either side flushes both sides. This avoids the replay of old entries that a
one-sided pointer reset would cause. Each side takes it through a flush
synchronizer: a reset synchronizer of two flops, whose output clears the Gray
pointer copy that the other side samples, so the copies restart at zero together,
also while a clock is stopped, and one more flop with no asynchronous clear. That
flop flushes the side's own count, Gray pointer, pointer synchronizer and
``cmd_valid`` at the next edge of the side's own clock, and the flush ends with the
synchronizer's release, two edges after the reset rises. A reset of one domain therefore
never changes a register that the other domain's logic reads between that domain's
edges. The result register has no reset, and the ring side reads it only for an
entry whose pointer step it has seen.

=========================================== ====================== ==============
Crossing                                    Scheme                 From -> to
=========================================== ====================== ==============
FIFO write pointer (Gray)                   two-flop synchronizer  ring -> core
FIFO words                                  qualified by it        ring -> core
FIFO read pointer (Gray)                    two-flop synchronizer  core -> ring
result register (status, reason, data)      qualified by it        core -> ring
``rst_n``, ``ring_rst_n``                   reset synchronizers    port -> both
their AND                                   flush synchronizers    port -> both
=========================================== ====================== ==============

Memories
--------

Eight RM_IHPSG13_1P_256x32_c2_bm_bist of 416.64 x 118.78 um (395,908 um2 in all).
Clock to data out is 5.19 ns at the slow corner, so A_DOUT goes straight into the
read register, which is placed within about 150 um of the pins. Input hold is 0.85
to 1.0 ns at the slow corner, so the flow's hold repair adds delay cells on every
address, data and control pin, and the channels in front of the pins leave room
for them. A_DLY is tied high, A_BM to all ones and the BIST inputs low. A_MEN is
high only in read slots and for table accesses, and is forced low while
``scan_en`` is high. A muted frame has no read slots, so a table's A_MEN is then
high only in the cycle after the apply edge of a ring access to that table, and at
most one SRAM is enabled in the frame.

Scan
----

Full scan in eight chains, each inside one clock domain. Chains 0 to 6 hold the
core registers, balanced to within one flop, and chain 7 holds the ring-domain
registers. The flow replaces the flops after synthesis and stitches the chains by
placement. No chain ends on a synchronizer's first stage. Each ``scan_out`` is
gated by ``scan_en``, so it is constant in the functional mode.

Floorplan
---------

The outline is a 1.6:1 rectangle with its long side west to east. Utilization is
the placed standard-cell area (clock tree and repair buffers included, fill and
decap left out) over the core area less the SRAMs' 395,908 um2, and the base is
sized for 51% once routed:

    core area = A_routed / 0.51 + 395,908 um2

This RTL synthesizes to 445,292 um2 of standard cells. Placement adds 25.7% (scan
flops about 12.5%, tie cells 2.5%, buffers and setup repair about 10.5%, measured
in run 004). The first outline allowed 6% more for the clock trees and the hold
repair, which gave 1579.20 x 986.58 um, and the first routed run (105) measured
A_routed = 603,725 um2 in it (52.0%). The outline is now sized on that
measurement: a core of 603,725 / 0.51 + 395,908 = 1,579,700 um2, so
1589.76 x 994.14 um (1,580,444 um2) after rounding to sites (0.48 um) and rows
(3.78 um). The die adds a margin of about 10 um all round (1609.92 x 1016.82 um,
1,636,999 um2).

::

                         north: no pins
   +--------------------------------------------------------------+
   |[T0 ]  tree  [T4 ]                                             |
   |[T1 ] column [T5 ]        EQ section        requantizers      |
   |[T2 ]        [T6 ]                                     output E
   |[T3 ]        [T7 ]                                            |
   W history   mixer      core registers    ring slave            |
   +--------------------------------------------------------------+
                   south: ring and scan pins

The SRAMs stand in two strips of four in the north-west corner. Strip A is flush
with the west and north core edges, and strip B stands east of a column for the
FIR tree. In each strip the two SRAMs of a pair face each other across a channel
(the upper one in R0 with its pins on the bottom edge, the lower one mirrored),
so all pins of a pair open onto one channel. Strip A's channels open only to the
east and carry the address, write data, read data and control of two SRAMs, so
they are wide. Narrower channels (50.4, 64.3 and 75.6 um) overflowed at that
mouth in global routing. With 90.72 um the lower channel of strip A was 83%
covered by the history slices, read registers, tie cells, SRAM hold cells and
tree buffers of SRAMs 2 and 3, and the router left 178 markers there (run 105),
while the upper channel was a third full. The upper channels are therefore
90.72 um (24 rows) and the lower ones 113.40 um (30 rows). The two pairs of a
strip stand 3.78 um apart, because abutting SRAMs break the kit's Metal2 spacing
(M2.b) and well spacing (NW.b1) rules. For the same well rule, the cell rows keep
2.6 um above and below each SRAM and 2 um at its sides. The read registers stand in the first rows
at each SRAM's pin edge, within 150 um of their pins. The strips are 683.0 um
tall, which leaves a band of 311 um below them for the history, the mixer, the
core registers and the ring slave. The EQ section and the requantizers fill the
east part and end at the output pins on the east edge.

Stems, ``clk`` and ``rst_n`` are on the west edge below strip A, the master
outputs on the east edge, and the ring and scan ports on the south edge. The
north edge has no pins. Signals route on Metal1 to Metal5 and cross the strips
on Metal5, which the SRAMs leave free. Note that the global router is given
TopMetal1 as its top layer with no capacity, because with Metal5 on top it
copies the SRAMs' Metal4 obstructions onto Metal5 (run 002 records the test).
Pin positions and SRAM placement are fixed at the base RTL freeze, and the final
revision keeps them. They moved once after the freeze, with the outline, for the
rule and router markers of run 105 described above (run 009 onward).

Power
-----

VDD and VSS. The SRAMs' VDD! and VDDARRAY! join VDD. Metal1 rails follow the cell
rows. TopMetal1 straps (4 um wide at a 75.6 um pitch) run north to south over the
whole core, carry the block's supply pins, and reach the rails through via stacks.
Over each SRAM, Metal5 straps (2 um at a 24 um pitch) cross its upright Metal4
supply pins and join the TopMetal1 straps. Metal5 straps over the rows are left
out, because where they cross a rail of the other net they block its via stack.
TopMetal2 is left to the chip. The static IR drop must stay within 3% of the
supply on each rail, fed where the chip's TopMetal2 rails cross the TopMetal1
straps. We assume rails that run west to east, VDD and VSS alternating, each net
every 201.6 um with the first VDD rail 50.4 um above the core's bottom edge, so
each net is fed at 105 points (5 rails by 21 straps). The chip must feed the block
at least that densely. The sign-off configuration lists these points.

Size and the final revision
---------------------------

The first full synthesis gave 39,806 cells with two EQ sections per bus, about
8,000 of them per section. One section per bus gives 31,408 cells, nearest the
planned 31,500, so ``EQ_SECTIONS`` is 1.

The final revision must land near 55% and never above 56% in the base's outline.
From 51%, the drop may therefore add at most 56 / 51 - 1 = 9.8% of the base's
cell area, and we hold it to 9.5% to leave room for the repair that the new
logic brings. Its trial synthesis adds 7.3% (crossfade document), which would
place the final revision at about 54.7%.

48 kHz-family speed grade
-------------------------

The speed grade runs the final revision at 147.456 MHz, twelve times the DSD256 bit
rate of the 48 kHz family (12.288 MHz), so that one core serves both sample-rate
families. Its period is 6.7816 ns (6.78168 ns rounded down). The function, the
12-cycle frame, the latency of 22 edges against the bound of 23 and the throughput
of one bit per bus per frame do not change. A frame lasts 81.4 ns instead of
88.6 ns. Every other target is the specification's: 0.2 ns of setup uncertainty
with 5% OCV at the slow corner, hold with 50 ps at both corners, the ring clock and
scan shift at 25 MHz, the port budgets of 2.6, 3.3 and 18 ns, Metal1 to Metal5, 3%
of IR drop, and at most 56% of the free core. The grade is laid out in the base's
slot, with the base's outline, pins, pin order, SRAM placement and power grid.

The shorter period leaves each register-to-register path about 0.6 ns less at the
slow corner. We count it as follows for a path that launches and captures on leaf
registers of the same tree:

=========================================== ============ ============
Item                                        135.4752 MHz 147.456 MHz
=========================================== ============ ============
period                                      7.381 ns     6.782 ns
setup uncertainty                           -0.20        -0.20
register setup time                         -0.35        -0.35
clock to output                             -0.40        -0.40
5% OCV on about 5.5 ns of path and on the   -0.40        -0.37
branches below the common clock buffer
logic and wires                             6.03 ns      5.46 ns
=========================================== ============ ============

The clock insertion delay (about 2.2 ns at the slow corner) cancels on such paths
apart from the skew. It does not cancel in three places:

* A clock gate's enable is checked at the gate, whose clock arrives 0.6 to 0.9 ns
  ahead of its registers, so the enable paths from the register write decoder have
  about 4.6 ns. They were the tightest paths of the trial once the clock tree
  was built (run 119).
* The port budgets count from the mean clock arrival. An input leaves 6.78 - 2.6 -
  0.2 - 0.35 = 3.6 ns on chip to its first register, less that register's offset
  from the mean (at most 0.3 ns), and an output leaves 6.78 - 3.3 - 0.2 = 3.3 ns
  from the mean arrival for clock to output, buffer and wire. Both are single
  registers behind a port buffer.
* The SRAM's clock to data out is 5.19 ns at the slow corner, so the read register
  has 6.78 - 0.2 - 5.19 - 0.35 = 1.04 ns less OCV for the wire from A_DOUT, and
  gains or loses the difference between its clock and the SRAM's. This is why the
  read registers are placed within about 150 um of the pins.

The requantizer's update takes two cycles, the 23-row compressor tree at S + 1 and
the carry-propagate add with the state update at S + 2. Its loop closes once a
frame, so neither cycle needs more than the 5.46 ns above. Each biquad stage is one
cycle as well: the three multiplier stages and the three steps of a state update.
The recursions close within the frame on the shared multiplier (W1 is written at
T+9 and read at T+14, W2 at T+13 and T+20), so the schedule is kept as it is.
The longest of these cycles is the state update's 62-bit carry-propagate add
with saturation, so the grade's synthesis builds carry networks as Sklansky
prefix trees (six levels for 62 bits) in place of Brent-Kung ones (eleven). The
reset synchronizer's release must reach every RESET_B pin within one cycle, which
leaves 6.78 - 0.2 - 0.4 - 0.34 = 5.8 ns for the reset distribution. In the grade it
is a planned buffer tree (at most eight loads for each buffer, three levels for the
core reset) and not the chain that the electrical repair builds.

The crossfade ramp's step toward the target is the one path that the grade changes
in the RTL (design review DR15). Its cycle selects the stem's target and step,
compares target and gain, and moves the gain by the step. The grade forms the
raised and the lowered gain beside the compare, which then only picks one, so
the compare and the adder no longer follow each other. The step taken and its
timing are the same as in the final revision.

The register path is counted in ``clk`` cycles, so it gets shorter: 20.3, 6.8, 81.4
and 20.3 ns, 128.8 ns in all (156.0 ns for an entry that waits at the lock edge), and the first
``ring_clk`` flop still samples the pointer at R+4 or R+5.

The bench cases time their register writes in frames against the 40 ns ring, so
the grade's cases are written for 6.7816 ns, and the bench runs at that period.

Registers that are loaded before every use have no reset, and every other register
resets to the value of the interface document:

=============================================== ============================================
Registers without a reset                       Loaded
=============================================== ============================================
FIFO words                                      by the ring side, before the write pointer
                                                announces them
ring command (``cmd_addr``, ``cmd_wdata``,      every cycle from the entry at the read
``cmd_write``)                                  pointer, and read only with ``cmd_valid``
EQ multiplier pipeline (stage 1, level 4,       at each issue, ahead of the result
stage 2 and result)
requantizer carry-save pair                     at S + 1, ahead of the sign at S + 2
=============================================== ============================================

The FIR read registers reset as well, although they are loaded from the SRAM in
every read slot before the tree reads them. Without a reset they would take 256 of
3,746 loads off the core reset and would leave the tree's depth as it is, so the
grade keeps them as they are.

Revision 2: crossfade status
----------------------------

Revision 2 of the final revision (``hapuku_dsp_final_r2``, 135.4752 MHz) and of
the speed grade (``hapuku_dsp_48k_r2``, 147.456 MHz) adds one read-only status bit,
``RAMP`` in bit 5 of ``STATUS``, and ``INFO`` reads 0x21 (revision 2, one EQ
section). The host learns that every crossfade has ended from one read of
``STATUS``, instead of reading the 16 ``GAIN`` and 16 ``XFADE_TARGET`` registers
over the ring. Nothing else changes: pins, latency, frame timing, the other
registers and every target of this specification are those of the revision it
changes.

The rule the host relies on is that ``RAMP`` never reads 0 while any gain differs
from its target. Each ramp unit already decides at its write slot whether the step
reaches the target, and when it does the gain written equals the target. A
collector register takes that result over the frame's 16 moves, starting at stem
0's slot (E6) and ending at stem 7's slot (E13, phase 1 of the next frame), and
``RAMP`` takes the collected value at E13. An accepted ``XFADE_TARGET`` write sets
``RAMP`` at the apply edge E4, which covers a target written before lock, when no
ramp slot runs. A ``STATUS`` read applied in frame F therefore sees 1 until the
frame after the one in which the last gain lands. ``RAMP`` resets to 0 with the
core, together with every gain and target.

The change is made as a functional ECO on each revision's released routed
database, because the chip has been laid out around the released block. The RTL
change is two flops and a few gates in ``core_regs``, and it goes in the patch
``eco/ramp_status.patch`` on top of ``eco/crossfade.patch``. The layout change
taps existing nets, found by their function on the released netlist: the two ramp
units' reached results, the apply strobe, the address decodes of ``STATUS``,
``INFO`` and ``XFADE_TARGET``, and the read multiplexer. The ``INFO`` term at bit
4 is taken out by tying its gate input low, and the bit 5 term (``INFO``, or
``STATUS`` and ``RAMP``) joins the read multiplexer at the gate input with the
most setup slack. A gate copy of the 16 target compares and of the read
multiplexer slices would have been several hundred cells, against about 290 cells
that the grade has left below 56%.

The patch itself is ten cells, the two flops and eight gates. A tapped net with
under 0.5 ns of setup slack takes its tap through a buffer beside its driver, and
each new flop is followed by a delay cell ahead of the next scan input. The final
revision 2 adds 18 cells (two tap buffers and four hold delay cells besides those
twelve) and the grade's revision 2 adds 12, with no released cell moved, removed
or resized (runs 133 to 135).

The revision 2 model gives ``RAMP`` and ``INFO`` through ``read(address)``, and its
self-checks cover both ("Crossfades", section Verification). The bench checks
``RAMP`` in its own run, ``ramp_status``.

The round also gives the final revision's thinnest hold endpoints a delay cell,
so that no fast-corner hold endpoint is within 30 ps of zero (the released final
revision has +8 ps at SRAM 4's write enable).

Revision 3: ramp end flag
-------------------------

Revision 3 of the final revision (``hapuku_dsp_final_r3``, 135.4752 MHz) adds a sticky
flag, ``RAMP_DONE`` in bit 6 of ``STATUS``, to revision 2, and ``INFO`` reads 0x31
(revision 3, one EQ section). Nothing else changes: no pin, no latency, and no other
register or bit.

``RAMP`` at 0 cannot tell a ramp that has ended from a target write that never took
effect. Such a write may have been refused, or its status may have been lost with its
packet in a ring reset. ``RAMP_DONE`` records that a ramp has ended since the host last
cleared it.

``RAMP_DONE`` is set at the edge at which ``RAMP`` goes from 1 to 0, whatever ends the
last ramp (a landing, or a ``GAIN`` write that stops it). It is cleared by writing 1 to
bit 6, like bits 0 to 3, and a write of 0 leaves it alone. A set wins over a clear at the
same edge, as an overload does, although the two never meet, because ``RAMP`` falls only
at E13 and a ring write is applied at E4. A core reset clears the flag, and a ring reset
alone keeps it. Its reset value is 0.

The change is made in metal from spare cells in the layout of revision 2, so the RTL
change is kept to one flop (``ramp_done`` in ``core_regs``), its set and clear terms, its
term in the ``STATUS`` read multiplexer and the new ``INFO`` constant. The flop is set
from ``RAMP``'s register and its next state, and cleared by the ``STATUS`` write decode
with bit 6 of the write data. The patch ``eco/ramp_done.patch`` holds it on top of the
other two. The model gives ``RAMP_DONE`` through ``read(address)`` and clears it through
``write(address, value)``, and the bench checks it in its run ``ramp_done``.

Spare cells used
~~~~~~~~~~~~~~~~

*Left for the layout ECO's record: one sentence naming the spare cells that the change
uses.*

Reference model
---------------

The reference model is a bit-exact, frame-level Python description of the whole datapath.
It lives in the ``model`` package and is imported from the project root
(``from model.hapuku_model import HapukuModel``). One call of ``HapukuModel.step()`` takes
the eight stem bits of one input frame and returns the two master bits that the hardware
launches for that frame, L clock edges after its E0, together with the two overload
events. The model does not know about clock edges. The testbench aligns its output with
``master_bit`` and decides at which frame each register write takes effect, following the
interface document.

Inside a frame the model does what the hardware does, in this order. The shadow sets of the
sections named in ``copy_sections`` are copied to the active sets, and the EQ states are kept.
The frame's bits are shifted into the stem histories, also in muted frames. In an unmuted
frame each stem's FIR sum is formed from the eight table entries, and then the mixer, the N EQ
sections of each bus and the two requantizers run, all with the integer arithmetic of the
datapath section. The EQ section and the requantizer are the classes of ``model/eq.py`` and
``model/requantizer.py``. In a muted frame both buses carry the silence pattern, which starts
again at its first bit in the first frame of every run of muted frames. After a lock, the
launch at E10 of the lock frame, which carries no input frame, counts as the first muted
frame, so a muted lock frame carries the pattern's second bit. The EQ and
requantizer states are cleared and no overload is reported.

A new model, and one after ``reset()``, is in the state that a core reset leaves: muted
output from the first frame, zero gains, the pass-through EQ set in both the shadow and the
active registers, cleared states and all-zero stem histories. The tables are undefined after
a core reset, so the model refuses to run an unmuted frame until every one of the 2048 table
words has been loaded again.

================================================ ==============================================
Call                                             Effect
================================================ ==============================================
``HapukuModel(eq_sections=2)``                   model with N sections per bus
``load_table_word(address, value)``              table word, address k*256 + a
``set_gain(stem, bus, value)``                   ``GAIN`` of a stem onto a bus (0 left)
``set_eq_shadow(section, bus, c, value)``        shadow ``EQ_COEF`` c (5 is ``SHIFT``)
``write(address, value)``                        any of the three above by register address
``step(stem_bits, muted, copy_sections)``        one input frame, returns
                                                 (bit_left, bit_right, overload_left,
                                                 overload_right)
``commit_frames(apply_frame, eq_sections)``      first frame of the new set, per section
``run(stems, mutes, model, writes)``             a whole run with register writes placed at
                                                 the frames in which they are applied
================================================ ==============================================

Values are taken either as register words or as signed integers, since the model masks each
one to its field and sign-extends it. In ``stem_bits`` bit s is stem s. ``run()`` takes the
writes as a dictionary from the frame whose apply edge applies them to a list of
(address, value) pairs. It drops table writes in unmuted frames, as the core refuses them,
and turns every ``EQ_COMMIT`` into copies at the frames given by ``commit_frames()``. After
each step, ``fir``, ``mix`` and ``eq_out`` hold the frame's intermediate values for
debugging.

Test stems come from ``model/dsd_source.py``. ``tone_stem()`` runs a sum of sines through a
second-order error-feedback modulator with the noise transfer function (1 - z^-1)^2 at
11.2896 MHz, with a small dither from a seeded generator, so a stem is reproducible from its
seed and has the spectrum of real DSD. It is stable for a peak input of 0.5 of full scale,
which is the highest level we use. ``random_stem()`` gives plain random bits and
``pack_frames()`` turns eight stems into per-frame words.

FIR table generator
~~~~~~~~~~~~~~~~~~~

``model/tables.py`` designs the 64 tap weights and builds the eight partial-sum tables from
them. The filter is a linear-phase least-squares low-pass with a flat passband up to 40 kHz
and a stopband from 700 kHz up to half the bit rate, weighted 100 times more than the
passband. With 64 taps at 11.2896 MHz the transition cannot be steeper than this, so the
filter is a mild one. It keeps the audio band flat and removes the shaped noise of the stems
where it is strongest, well above 700 kHz. Everything in between passes largely unchanged and
is left to the EQ and the requantizer. All taps come out positive.

========== ========== ============================
Frequency  Response   Note
========== ========== ============================
20 kHz     -0.04 dB   audio band edge
40 kHz     -0.16 dB   passband edge
100 kHz    -1.0 dB
200 kHz    -4.1 dB
500 kHz    -28.9 dB
700 kHz    -81.8 dB   stopband edge
above      < -81.8 dB worst point over 0.7-5.64 MHz
========== ========== ============================

The taps are scaled so that they add up to exactly 2^30. The rounding is done on one half of
the symmetric filter with the largest-remainder method, so the taps stay symmetric and their
sum is exact. ``table_words()`` then returns the 2048 table words in register order
(address k*256 + a) as 32-bit two's complement words. The largest entry is 341 640 576, which
is 0.16 of the 32-bit range. Running ``python3 -m model.tables`` prints the tap sum, the
largest entry and the response above. ``python3 -m model.hapuku_model`` runs the model's own
checks:

- every FIR output equals sat24((sum of c[i] x[n-i] + 2^7) >>> 8) over the +-1 history, for
  3000 frames of eight stems (four random, four tones),
- the same holds for random taps of 28 bits, which take the tree into saturation,
- every mixer output equals the exact sum of the products, rounded and saturated,
- with the reset coefficients the EQ sections pass x unchanged,
- the silence pattern is 0, 1, 1, 0, 1, 0, 0, 1 and restarts after an unmuted run,
- an unmuted frame that follows a muted run gives the same output whatever came before the
  mute,
- gain writes, coefficient writes and a commit take effect at the expected frames in
  ``run()``,
- the commit offsets below are reproduced,
- the model runs well above 2000 frames per second.

EQ commit timing
~~~~~~~~~~~~~~~~

A commit applied in frame f (its apply edge is E4 of that frame) is armed at the next
E0 and copied for section j at edge E(14 + 4j) of frame f, the edge that loads frame
f's EQ input into that section. ``commit_frames()`` therefore returns f for every
section, and the whole bus switches with one input frame.

======= ========== ============================
Section Copy phase Copy edge
======= ========== ============================
0       2          E14 of frame f
1       6          E18 of frame f
2       10         E22 of frame f
======= ========== ============================

