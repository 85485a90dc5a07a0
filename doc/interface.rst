Hapuku-DSP interface
====================

Hapuku-DSP takes eight one-bit DSD256 stems and returns a stereo one-bit master.
It is controlled over a 16-bit register ring. This page gives everything that can
be seen at the ports and in the registers, so that the block can be verified from
it. The datapath arithmetic is in the specification.

Ports
-----

=================== ===== ========== ======== ==================================================
Port                Dir   Width      Clock    Function
=================== ===== ========== ======== ==================================================
``clk``             in    1                   core clock, 135.4752 MHz (7.3814 ns), or
                                              147.456 MHz (6.7816 ns) in the speed grade
``rst_n``           in    1          async    core reset, active low
``stem_bit``        in    8          clk      one bit per stem, sampled with ``stem_strobe``
``stem_strobe``     in    1          clk      high for one cycle in every 12
``master_bit``      out   2          clk      bit 0 left bus, bit 1 right bus
``master_strobe``   out   1          clk      high for one cycle in every 12, with the bits
``ring_clk``        in    1                   ring clock, 25 MHz, asynchronous to ``clk``
``ring_rst_n``      in    1          async    ring reset, active low
``ring_in_valid``   in    1          ring_clk word valid from upstream
``ring_in_first``   in    1          ring_clk first word of a packet
``ring_in_data``    in    16         ring_clk word from upstream
``ring_out_valid``  out   1          ring_clk word valid to downstream
``ring_out_first``  out   1          ring_clk first word of a packet
``ring_out_data``   out   16         ring_clk word to downstream
``scan_en``         in    1          clk      scan shift enable, clock-gate test enable
``scan_mode``       in    1          clk      test mode: reset synchronizers bypassed
``scan_in``         in    8          clk      chain inputs; chain 7 is clocked by ``ring_clk``
``scan_out``        out   8          clk      chain outputs, low while ``scan_en`` is low
=================== ===== ========== ======== ==================================================

All registers capture on the rising edge. West-edge inputs are timed against
``clk`` with 2.6 ns of outside delay, east-edge outputs with 3.3 ns, and the
south-edge ring and scan ports with 18 ns each way.

Stems and framing
-----------------

The console drives ``stem_strobe`` high for one ``clk`` cycle in every 12, together
with the eight stem bits of that frame (bit value 1 is +1, 0 is -1). We call the
``clk`` edge that samples the strobe high E0, and number the following edges E1,
E2 and so on. The frame phase of edge En is n mod 12.

After a core reset the block waits for the first strobe and locks to it. From then
on it samples ``stem_bit`` at every phase-0 edge, whether or not the strobe is high
there. A strobe seen at any other phase, or a phase-0 edge without the strobe, sets
``STATUS.FRAME_ERR`` and changes nothing else: the block keeps its phase, so the
latency never changes. To lock to a strobe that has moved, apply a core reset.

Before lock ``master_strobe`` and ``master_bit`` are low. The core still serves the
ring on a 12-cycle count of its own, which applies entries at the 7th, 19th, 31st and
every twelfth ``clk`` edge after ``rst_n`` rises, so packets are answered as usual, and a
commit made before the lock is copied on that count. ``CONTROL.MUTED`` reads 1 until the
lock, whatever ``MUTE`` holds. Once locked,
``master_strobe`` is high at every edge whose phase is (18 + 4N) mod 12, which is
phase 10 for the one EQ section per bus of this design, and ``master_bit``
changes only at those edges. These are the launch edges of the latency below.

Latency
-------

The latency L is the number of ``clk`` edges from the edge E0 that samples a frame's
stem bits to the edge that launches the first ``master_bit`` that those bits affect.
With N EQ sections per bus L = 18 + 4N, so 22 for the one section of this
design. It is the same in every
frame, and it is measured by the testbench in every frame of its workload. The bound
of the specification is 19 + 4N.

Muting
------

``CONTROL.MUTE`` is 1 after a core reset. A change of it takes effect at the next
phase-0 edge after the write is applied, so every frame is either muted or not
through the whole datapath. For a muted frame the mixer input is zero, the EQ and
requantizer states are cleared before the frame, no SRAM reads are made, the
overload flags are held clear, and both master bits carry the DSD silence pattern.
The pattern is the byte 0x69 sent MSB first (0, 1, 1, 0, 1, 0, 0, 1) on both buses.
It restarts at its first bit in the first muted output frame. After a lock, the
launch at E10 of the lock frame counts as the first muted output frame.

The first unmuted frame is processed from cleared EQ and requantizer states, so its
output equals that of the reference model started at that frame.

Register ring
-------------

The ring carries packets of ten 16-bit words. ``ring_in_first`` marks word 0.
Every word entering on ``ring_in_*`` leaves on ``ring_out_*`` exactly one
``ring_clk`` cycle later, changed only where the table below says so. Gaps between
words (valid low) are passed on as gaps, and a packet's words must be sent on
consecutive cycles.

==== ========================= =========================================================
Word Write packet              Read packet
==== ========================= =========================================================
0    header                    header
1    data [31:16]              passed on
2    data [15:0]               passed on
3-6  passed on                 passed on
7    passed on                 replaced by read data [31:16]
8    passed on                 replaced by read data [15:0]
9    replaced by the status    replaced by the status
==== ========================= =========================================================

Header: bits [15:14] are the operation (01 write, 10 read), bits [13:12] are zero,
bits [11:0] are the register address. A packet with operation 00 or 11 passes
unchanged. The master sends words 3 to 9 as zero. Read data of a refused or queued
read is zero.

Status word: bits [15:14] give the outcome, bits [3:0] the reason for a refusal,
and the other bits are zero.

======= ========= ==========================================================================
Code    Outcome   Meaning
======= ========= ==========================================================================
00      none      no block took the packet (as sent by the master)
01      accepted  the core applied the write, or returned the read data
10      refused   nothing was changed; the reason field says why
11      queued    the write is in the FIFO but the core has not answered yet (see below)
======= ========= ==========================================================================

====== ====================================================================
Reason Refusal
====== ====================================================================
1      the core is in reset, or a core reset flushed the entry
2      the write FIFO was full
3      table access while the core is not muted
4      address not mapped (in this revision the crossfade registers too)
5      write to a read-only register
====== ====================================================================

A packet is handed to the core as one entry of a four-entry dual-clock FIFO: a write
when word 2 has arrived, a read at the header. The core takes at most one entry per
frame, at the phase-4 edge (the apply edge), decides the outcome there, and returns
it with the read data. Only the core decides; the ring side never judges the mute
state or an address. At 25 MHz and 135.4752 MHz (or 147.456 MHz) the answer is always back in time
for word 9 (and for word 7 of a read), so the status is never 11. The
specification derives this budget. Status 11 is seen
only if the core clock is slower than specified or stopped. A queued write is still
applied or refused by the core later. Every refusal by the core (reasons 3 to 5) sets
``STATUS.REFUSED``, also when its status came back in time. Refusals by the ring side
(1 and 2) leave it.

Resets
------

========================== ===================================================================
Event                      Outcome
========================== ===================================================================
core reset alone           core registers return to reset values, the core is muted, the frame
                           timer unlocks, and the FIFO is flushed on both sides. The ring
                           keeps passing words. The ring side takes the reset at the first
                           ``ring_clk`` edge after ``rst_n`` falls. An entry in flight whose
                           status word leaves after that edge is refused with reason 1, even
                           if the core had applied it, since the reset clears whatever it
                           wrote. A status word that leaves at that edge or earlier carries
                           the core's answer. Packets are refused with reason 1 until the
                           ring side's flush ends, two ``ring_clk`` edges after ``rst_n``
                           rises. If ``clk`` is stopped when ``rst_n``
                           rises, the ring side takes packets as usual once it has seen the
                           release and answers them 11, and the core applies the queued
                           entries in order once ``clk`` has run its own release. The SRAM
                           tables are undefined after a core reset and must be loaded again
                           before unmuting.
ring reset alone           the ring side returns to idle and the FIFO is flushed on both
                           sides. ``ring_out_valid`` is low and ``ring_in_*`` is ignored
                           until two ``ring_clk`` edges after ``ring_rst_n`` rises. The core
                           keeps running on its current settings and takes the reset at the
                           first ``clk`` edge after ``ring_rst_n`` falls. An entry that the
                           core applies at that edge or earlier stays applied; its status is
                           lost with its packet. Every setting and table word is either as
                           it was or as one whole entry sets it.
both                       as both of the above
========================== ===================================================================

No port accepts a transfer while the logic behind it is in reset: stems are ignored
until the core reset has ended and the first strobe has been seen, and ring words are
ignored as above. A write whose header arrives in the first ``ring_clk`` cycle after
the ring side's synchronized reset ends is taken normally, and so is a read.

Register map
------------

Addresses are 12 bits, data words 32 bits. Unused bits read as zero and are ignored
on writes.

============= ===================== ====== ======== =================================================
Address       Register              Access Reset    Contents
============= ===================== ====== ======== =================================================
0x000-0x7FF   ``TABLE``             RW     undef.   table k = address [10:8], entry = address [7:0];
                                                    32-bit two's complement; muted frames only
0x800         ``CONTROL``           RW     0x3      bit 0 MUTE (requested); bit 1 MUTED (in effect,
                                                    read only)
0x801         ``STATUS``            R/W1C  0x0      bit 0 OVL_LEFT, bit 1 OVL_RIGHT, bit 2 FRAME_ERR,
                                                    bit 3 REFUSED (write 1 to clear); bit 4 LOCKED
                                                    (read only); bit 5 RAMP (read only, revision 2
                                                    of the final revision and of the grade, and
                                                    revision 3); bit 6 RAMP_DONE (write 1 to clear,
                                                    revision 3 of the final revision)
0x802         ``EQ_COMMIT``         RW     0x0      write bit j = 1 to commit section j; reads give
                                                    the commits not yet done
0x803         ``INFO``              R      0x1      bits [3:0] EQ sections per bus, bits [7:4]
                                                    revision (0 base, 1 final, 2 and 3 its
                                                    revisions 2 and 3)
0x810 + 2s+b  ``GAIN``              RW     0x0      gain of stem s onto bus b (0 left, 1 right),
                                                    18-bit two's complement, 1.0 = 0x10000
0x820 + 2s+b  ``XFADE_TARGET``      --              reserved: refused (4) in the base revision; the
                                                    final revision's target of the gain
0x830 + 2s+b  ``XFADE_STEP``        --              reserved: refused (4) in the base revision; the
                                                    final revision's step per frame
0x900 + 0x20j ``EQ_COEF``           RW     see text shadow coefficient c of section j, bus b:
+ 0x10b + c                                         c = 0 B0, 1 P1, 2 P2, 3 Q1, 4 Q2 (28-bit two's
                                                    complement, 1.0 = 0x100_0000); c = 5 SHIFT
                                                    (4 bits); other c refused (4); j below the
                                                    section count in ``INFO``, other sections
                                                    refused (4)
============= ===================== ====== ======== =================================================

The crossfade document gives the final revision's registers and ramp law, the RAMP
bit of its revision 2 and the RAMP_DONE flag of its revision 3. RAMP never reads 0 while a
gain differs from its crossfade target, and it reads 0 from the frame after the one in
which the last gain lands. RAMP_DONE is set at the edge at which RAMP falls and stays set
until a write of 1 to bit 6. ``INFO`` reads 0x31 in revision 3. Reads of
``EQ_COEF`` return the shadow set. The reset value of both the shadow and
the active set is the pass-through section: B0 = 0x100_0000, all others zero.
Status flags are sticky. ``OVL_LEFT`` and ``OVL_RIGHT`` are set by a clip of any of
the seven requantizer states in an unmuted frame.

Where requests meet
-------------------

The core applies one entry per frame at the apply edge (phase 4), so two ring
requests never meet in the core. The cases below are where a request meets the
datapath or a reset.

==================================== ==========================================================
Case                                 Outcome
==================================== ==========================================================
overload or ``FRAME_ERR`` event and  the event wins: the flag stays set
a ``STATUS`` clear of it at the same
edge
table write and a mute change        a table write is accepted only if the frame in which it
                                     is applied is muted. An unmute written in frame f makes
                                     frame f+1 unmuted, so a table write applied in frame f is
                                     accepted and one applied in f+1 is refused (3)
gain write                           used from the frame whose E0 precedes its apply edge
coefficient write and a commit       a commit applied in frame f is copied for section j at
                                     edge E(14+4j) of frame f, the edge that loads frame f's
                                     EQ input into that section, so every section uses the new
                                     set from frame f on. A coefficient write applied in a
                                     later frame waits for the next commit
commits in consecutive frames        each gives its own copy. At the specified clocks a
                                     packet takes 4.5 frames, so no coefficient write can be
                                     applied between a commit and its copies. If the core
                                     clock is slow enough for one to be applied in frame f+1,
                                     it is included in the copies of sections 1 and 2
entry waiting at the lock edge       nothing is applied at the lock edge, even where the
                                     count before the lock reaches its apply phase there.
                                     The entry is applied at E4 of the lock frame, so with
                                     ``MUTE`` cleared before the lock a table access is
                                     refused (3)
full write FIFO                      the packet is refused (2) and nothing is queued
write during a core reset            refused (1), never applied
write during a ring reset            ignored and not passed on
first cycle after a reset            as in Resets above
ring write and a running ramp        final revision only: a write of ``GAIN`` sets the gain
                                     and stops its ramp; a write of ``XFADE_TARGET`` or
                                     ``XFADE_STEP`` starts or changes the ramp from the
                                     current gain at the next frame
``XFADE_TARGET`` write before lock   revision 2: RAMP is set at once and stays 1 until the
                                     first frame after the lock whose moves all reach their
                                     targets has ended
``GAIN``, landing frame              revision 2: a gain write applied in the frame in which a
                                     ramp lands ends it before the frame's moves, and RAMP
                                     reads 0 from the next frame unless another ramp runs
``XFADE_TARGET``, landing frame      revision 2: a target write applied in that frame turns
                                     the frame's move toward the new target, and RAMP stays 1
                                     unless that move reaches it
``STATUS`` write as RAMP changes     revision 2: cannot happen, since RAMP changes at phase 1
                                     and at the apply edge of a target write only. Writes to
                                     bit 5 are ignored
core reset alone in mid-ramp         revision 2: RAMP reads 0 with the gains and targets
                                     cleared, from the first read after the reset
ring reset alone in mid-ramp         revision 2: the ramps and RAMP go on, and the first read
                                     after the reset sees RAMP as the ramps give it
RAMP falls and RAMP_DONE is cleared  revision 3: cannot happen, since RAMP falls only at
at the same edge                     phase 1 and a ``STATUS`` write is applied at phase 4.
                                     The set would win, as for the overload flags
RAMP_DONE clear in the landing frame revision 3: applied at E4, before RAMP falls at E13, so
                                     the flag reads 1 afterwards. A clear applied in the next
                                     frame clears it
``GAIN`` write stops the last ramp   revision 3: RAMP falls at the next E13 and sets RAMP_DONE
core reset alone                     revision 3: RAMP_DONE reads 0 from the first read after
                                     the reset
ring reset alone                     revision 3: RAMP_DONE keeps its value
==================================== ==========================================================
