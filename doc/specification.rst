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

The latency is L = 18 + 4N edges, 26 for two sections, one inside the bound of
19 + 4N. It does not depend on the data or on the frame, because every stage runs
at fixed phases of the frame timer. Throughput is one bit per bus per frame for
every N.

The mute state travels with the frame. The core registers keep the mute state of
the last four frames, and a unit acting at edge En of a frame uses the state of
the frame that started n/12 frames earlier (integer division).

Register path
-------------

A ring packet is handed to the core as one FIFO entry: a read at its header, a
write when its word 2 has arrived. The core takes one entry per frame at the
apply edge (phase 4), and its result is returned with the read pointer. The
status word has to wait for the slowest round trip, which we add up in ring
cycles of 40 ns from the edge R that pushed the entry:

======================================================= ===================
Step                                                    Worst case
======================================================= ===================
write pointer through two ``clk`` flops                 3 cycles, 22.1 ns
wait for the next apply edge                            12 cycles, 88.6 ns
result register and read-pointer increment              2 cycles, 14.8 ns
total in the core domain                                125.5 ns
first ``ring_clk`` flop after that (one edge late if    R+4 or R+5
metastable)
second flop                                             R+5 or R+6
usable at the next edge                                 R+7
======================================================= ===================

So a read pushed at word 0 can return its data in words 7 and 8, and a write
pushed at word 2 has its status ready for word 9. At the specified clocks the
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
through. The FIFO has a third reset, the AND of both raw resets, synchronized
into each domain, so that a reset of either side clears both pointers and every
pointer synchronizer together. This avoids the replay of old entries that a
one-sided pointer reset would cause.

=========================================== ====================== ==============
Crossing                                    Scheme                 From -> to
=========================================== ====================== ==============
FIFO write pointer (Gray)                   two-flop synchronizer  ring -> core
FIFO words                                  qualified by it        ring -> core
FIFO read pointer (Gray)                    two-flop synchronizer  core -> ring
result register (status, reason, data)      qualified by it        core -> ring
``rst_n``, ``ring_rst_n`` and their AND     reset synchronizers    port -> both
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
``scan_en`` is high.

Scan
----

Full scan in eight chains, each inside one clock domain. Chains 0 to 6 hold the
core registers, balanced to within one flop, and chain 7 holds the ring-domain
registers. The flow replaces the flops after synthesis and stitches the chains by
placement. No chain ends on a synchronizer's first stage. Each ``scan_out`` is
gated by ``scan_en``, so it is constant in the functional mode.
