Crossfades
==========

The final revision lets every one of the 16 gains glide to a new value on its own. The
host programs a target and a step for a gain, and from the next frame on the gain moves by
the step once per frame until it lands exactly on the target. The mixer keeps reading the
gain registers as before, so the ramps add no latency and no pins. The change is kept as a
patch against the base RTL (``eco/crossfade.patch``), and ``scripts/eco_apply.sh`` builds
the final revision from it in a copy of the sources.

Registers
---------

============= ======================= ====== ======== ==================================================
Address       Register                Access Reset    Contents
============= ======================= ====== ======== ==================================================
0x810 + 2s+b  ``GAIN``                RW     0x0      gain of stem s onto bus b, 18-bit two's
                                                      complement, 1.0 = 0x10000. Reads give the gain
                                                      in use, which moves while a ramp runs
0x820 + 2s+b  ``XFADE_TARGET``        RW     0x0      target of the gain, same format as ``GAIN``
0x830 + 2s+b  ``XFADE_STEP``          RW     0x0      step in gain LSBs per frame, 8 bits unsigned;
                                                      0 holds the gain where it is
0x801 bit 5   ``STATUS.RAMP``         R      0        revisions 2 and 3 only: 1 while a gain may still
                                                      differ from its target (Ramp status below)
0x801 bit 6   ``STATUS.RAMP_DONE``    R/W1C  0        revision 3 only: set when RAMP falls, cleared by
                                                      writing 1 (Ramp end flag below)
============= ======================= ====== ======== ==================================================

``INFO`` reads 0x11 in the final revision (revision 1, one EQ section). The crossfade
addresses are no longer refused.

Revision 2 of the final revision and of the speed grade (``hapuku_dsp_final_r2`` and
``hapuku_dsp_48k_r2``, Release 1.2) adds the read-only RAMP bit to ``STATUS``, and its
``INFO`` reads 0x21 (revision 2, one EQ section). Nothing else changes, neither a pin nor the
latency, the frame timing or another register. Its RTL is a second patch,
``eco/ramp_status.patch``, which ``scripts/r2_apply.sh`` applies on top of this one in a copy
of the sources, and it goes into each released layout as an ECO.

Revision 3 of the final revision (``hapuku_dsp_final_r3``) adds the sticky RAMP_DONE flag
in ``STATUS`` bit 6 on top of revision 2, and its ``INFO`` reads 0x31 (revision 3, one EQ
section). It is a metal-only change built from spare cells, so its RTL change is one flop
and a few gates. The third patch, ``eco/ramp_done.patch``, holds it, and
``scripts/r3_apply.sh`` applies it after the other two.

Ramp law
--------

Once per frame, after the mixer has used the gain g of the frame, every gain is moved
toward its target t by its step d:

    g_next = t                  if abs(t - g) <= d
    g_next = g + d              if t > g + d
    g_next = g - d              if t < g - d

So a ramp never overshoots, and it ends with the gain exactly equal to the target. With a
step of 0 the gain stays put, and a gain that has reached its target stays there. The
ramps run in muted frames too, so a fade can be set up while the block is muted.

Ring writes and a running ramp
------------------------------

All three registers are written at the apply edge (E4) like every other register, and
the ramp of frame F always sees the values written in frame F.

============================ ====================================================================
Write applied in frame F     Effect
============================ ====================================================================
``GAIN``                     sets the gain and its target, so any running ramp stops. Frame F
                             already uses the new gain, as in the base revision
``XFADE_TARGET``             frame F still uses the current gain, and frame F+1 uses it moved by
                             one step toward the new target. A ramp that was running turns from
                             wherever it has got to
``XFADE_STEP``               the new step applies from the move after frame F
============================ ====================================================================

A ramp is therefore started by writing the step and then the target, and it can be
redirected at any time by writing a new target.

Widths
------

The target is a full 18-bit gain, because a gain write copies the gain into it and a ramp
must be able to end on any gain.

The step is 8 bits. At 11.2896 MHz one frame is 88.6 ns, and the slope of a fade runs
from 1 to 255 LSBs per frame:

======================================= ================== =====================
Fade                                    Step 1 (slowest)   Step 255 (fastest)
======================================= ================== =====================
1.0 to silence (65,536 LSBs)            65,536 frames,     257 frames, 22.8 us
                                        5.8 ms
full swing, -2.0 to +2.0 (262,143 LSBs) 262,143 frames,    1,029 frames, 91.1 us
                                        23.2 ms
======================================= ================== =====================

A fade from unity in 23 us is already faster than any fade that is meant to be heard as
one, and a jump is simply a gain write. Each further step bit would only double the fast
end, at 16 flops and their selects (about 1,000 um2). The slow end is set by the integer
step of one LSB per frame and not by the width, so 8 bits are enough.

Note that the slowest fade from unity to silence takes 5.8 ms. Longer fades need a
fraction below the gain LSB in each gain register (16 flops per fraction bit) or a slower
ramp rate. Neither is in this revision.

Ramp units
----------

Each bus has one ramp unit, shared by its eight stems. The mixer takes the gain of stem s
at edge E5+s, and the ramp unit visits the same stem at the same edge, so it takes both its
schedule and the gain from the mixer's stem select and needs its own select only for the
target and the step. A copy of the stem select in the ramp logic would be merged with the
mixer's by synthesis, and the sign-off ``rtl`` check could not pair it (run 114).

====== ==================================================================================
Edge   Ramp unit of bus b, stem s
====== ==================================================================================
E5+s   gain (from the mixer's select), target and step of stem s are selected. The unit
       registers the target, the direction (t < g) and the moved gain g - d or g + d
       (19 bits)
E6+s   t - (moved gain) decides whether the step reaches the target. The gain register of
       stem s is loaded with t or with the moved gain
====== ==================================================================================

Stem 6 and stem 7 are written at E12 and E13, which are phases 0 and 1 of the next frame.
The ramp slots are phases 5 to 1, and the apply edge is phase 4, so a ring write and a
ramp step never load a gain in the same cycle, and every ramp step of frame F lies between
the apply edges of frames F and F+1. Before lock the frame phase rests outside the frame,
so no ramp moves until the first strobe.

The moved gain can leave the 18-bit range only when it passes the target, and it is never
stored then, so 19 bits are enough. Reads of ``XFADE_TARGET`` and ``XFADE_STEP`` go through
the ramp units' selects as well, which are idle at the apply edge. That saves a 16-way read
multiplexer for 26 bits. Targets and steps sit behind clock gates that open only on a
write, like the gains.

Ramp status (revision 2)
------------------------

A host that fades a gain wants to know when the fade is over without reading back all 16
gains and targets. ``STATUS`` bit 5, RAMP, tells it. RAMP never reads 0 while any of the 16
gains differs from its target, before lock as well, and it reads 0 from the frame after the
one in which the last gain lands. A step of 0 with the gain away from its target keeps RAMP
at 1. Writes to bit 5 do nothing, and bits 3 to 0 are still cleared by writing 1.

Each ramp unit already decides at E6+s whether the step of stem s reaches the target, since
that decision makes the target itself the new gain. RAMP is built from these 16 decisions. A
collector flop takes the "not reached" of stem 0 at E6 and ORs in every slot up to stem 7 at
E13. At E13 RAMP takes the collector together with stem 7's own decision, so it is 1 exactly
when some gain written in the frame differs from its target. Between E13 and the next E6 the
collector follows the idle ramp units, and E6 drops whatever it gathered there.

====================================== ==========================================================
Edge                                   RAMP after the edge
====================================== ==========================================================
E4 of frame F                          1 if an ``XFADE_TARGET`` write is applied at this edge,
                                       else unchanged
E13 of frame F (phase 1 of frame F+1)  1 if any of the 16 moves of frame F fell short of its
                                       target, else 0
core reset                             0
====================================== ==========================================================

Before lock there is no E13, and a target write applied on the core's local count sets
RAMP there. ``GAIN`` and ``XFADE_STEP`` writes leave RAMP alone. A gain write makes its gain
equal to its target, so the next E13 finds that move reached. A ring reset does not reach
RAMP at all.

A ``STATUS`` read is applied at E4 of some frame F. It sees RAMP as E13 of frame F-1 left it,
or 1 after a target write applied in an earlier frame whose ramp has not ended. So a read
finds RAMP at 1 up to the frame in which the last gain lands and at 0 from the next one.
RAMP falls at most seven cycles after the last gain lands, since stem 0 lands at E6 and
stem 7 at E13.

Once the block is locked, RAMP is loaded again at every E13. A wrong value set at any other
edge would therefore last less than a frame, and no read could see it. Before lock RAMP holds
whatever it has, which is why the bench also tries STATUS writes and a ring reset there.

Where requests meet a ramp
~~~~~~~~~~~~~~~~~~~~~~~~~~

===================================== ==============================================================
Case                                  Outcome (revision 2)
===================================== ==============================================================
``XFADE_TARGET`` write before lock    The write is applied at once on the local count and sets
                                      RAMP. No gain moves before lock, so RAMP stays 1 until E13
                                      of the first frame after the lock in which every move
                                      reaches its target. For a target equal to its gain that is
                                      the lock frame.
``GAIN`` write, landing frame         A gain write applied in the frame in which a ramp lands comes
                                      at E4, before the moves of the frame (E6 to E13), and ends
                                      that ramp at once. Its move then reaches the target, so
                                      RAMP falls at E13 of the same frame unless another gain is
                                      still away from its target.
``XFADE_TARGET`` write, landing frame RAMP is set at E4 and the frame's move already heads for the
                                      new target. If that lies beyond the step, the ramp goes on
                                      and RAMP stays 1. If the step reaches it, RAMP falls at E13
                                      of the same frame, as it would have without the write.
``STATUS`` write as RAMP changes      This cannot happen. RAMP changes at E13, which is phase 1,
                                      and at the E4 of a target write. A ``STATUS`` write is
                                      applied at an E4 of its own, since the core applies one
                                      entry per frame. Bit 5 ignores the write anyway, and bits 3
                                      to 0 are cleared as before.
core reset alone in mid-ramp          RAMP returns to 0 with the gains, targets and steps, so
                                      every gain equals its target and the ramp does not resume.
                                      A read in the first ring cycle after the reset reads 0, with
                                      LOCKED 0 until the block locks again.
ring reset alone in mid-ramp          The core keeps running, so the ramps go on and RAMP keeps
                                      following them. A read in the first ring cycle after the
                                      reset finds RAMP as the ramps give it. A target write whose
                                      word 2 arrived before the reset may have been applied, and
                                      then its ramp runs and RAMP shows it.
===================================== ==============================================================

Ramp end flag (revision 3)
--------------------------

A read of RAMP at 0 says that no ramp runs, but not that the ramp the host asked for has
run. A target write may have been refused, or its status lost with its packet in a ring
reset, and RAMP then reads 0 just as it does after a landing. RAMP_DONE, ``STATUS`` bit 6,
records that a ramp has ended since the host last cleared it.

The flag is set at the edge at which RAMP goes from 1 to 0, whatever ended the last ramp: a
landing, or a ``GAIN`` write that stopped it. It stays set until the host writes 1 to bit 6.
A write of 0 to bit 6 leaves it alone, so the host can clear bits 3 to 0 as before. A core
reset clears it, and a ring reset does not reach it. A target equal to its gain counts as a
ramp of no moves, since RAMP rises at its E4 and falls at E13 of the same frame.

A host that runs one fade at a time, and wants to know whether it has run, clears the flag
before it starts the fade:

=================================== ========== ===============================================
Host step                           ``STATUS`` Meaning
=================================== ========== ===============================================
write 0x40 to ``STATUS``            0x10       locked, flag cleared
write the step, then the target     0x30       the ramp runs (LOCKED and RAMP)
poll after the fade                 0x50       the ramp has ended (LOCKED and RAMP_DONE)
poll after the fade                 0x10       the target write never took effect
=================================== ========== ===============================================

The flag is one flop, ``ramp_done`` in ``core_regs``. It is set when RAMP's register is 1
and its next state is 0, so it needs no decode of the landing or of the gain write. The
RTL keeps RAMP's own block as revision 2 has it and forms the next state beside it
(``ramp_active_next``), so that the metal change leaves the released flop and its gates
alone.

====================================== =====================================================
Edge                                   RAMP_DONE after the edge
====================================== =====================================================
E13 at which RAMP falls                1
E4 of an accepted ``STATUS`` write     0 if bit 6 of the written data is 1, else unchanged
core reset                             0
ring reset                             unchanged
====================================== =====================================================

Before lock there is no E13, so RAMP cannot fall there and the flag is not set. A target
written before lock sets RAMP, and the flag follows at the E13 after the lock at which its
ramp lands.

The next state is written as a different expression from the flop's own load. Our first
version wrote it the same way, and synthesis merged the two and turned ``ramp_active``
into a flop without an enable, under another name. As written now, the project's
synthesis script keeps every flop of revision 2 under its name and adds
``registers.ramp_done``. Before technology mapping the netlist differs from revision 2's
by that flop and ten generic gates. ABC then maps the whole netlist afresh, to 33,145
cells against revision 2's 33,315, so the two mapped netlists cannot be compared cell by
cell.

Where requests meet the flag
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

====================================== =====================================================
Case                                   Outcome (revision 3)
====================================== =====================================================
clear and landing at the same edge     This cannot happen. RAMP falls only at E13 (phase 1)
                                       and a ``STATUS`` write is applied at E4 (phase 4).
                                       The RTL still lets the set win, as an overload event
                                       wins over its clear.
clear applied in the landing frame     The clear comes at E4, nine cycles before RAMP falls
                                       at E13, so the flag reads 1 afterwards.
clear applied in the next frame        The flag was set at E13 of the landing frame, three
                                       cycles before this E4, so the clear takes effect and
                                       the flag reads 0.
``GAIN`` write stops the last ramp     RAMP falls at the next E13 and sets the flag.
``GAIN`` write stops one of two ramps  RAMP stays 1, and the flag waits for the other ramp.
core reset alone in mid-ramp           The flag reads 0 with RAMP from the first read after
                                       the reset.
ring reset alone                       The flag keeps its value, and a read in the first ring
                                       cycle after the reset sees it.
====================================== =====================================================

Trial synthesis
---------------

Both revisions were run through the project's synthesis script, each in a copy of the
sources: the base as committed, and the final revision as built by
``scripts/eco_apply.sh``. The standard-cell area excludes the eight SRAMs (395,908 um2).

=============================== ============ ==================== =====================
Revision                        Cells        Standard-cell area   Flip-flops, clock
                                (no SRAMs)   (um2)                gates
=============================== ============ ==================== =====================
base                            31,751       439,427              3,766, 49
final (crossfades)              32,816       471,603              4,266, 81
increase                        1,065        32,176 (7.3%)        500, 32
=============================== ============ ==================== =====================

The increase is 7.3% of the base's standard-cell area against the budget of 9.5%. The
placed design adds scan flops and buffers in about the same proportion, so the final
revision should place at about 54.7% in the base's outline (51% times 1.073). Two earlier
trials show where the area goes. With 10-bit steps and a ramp unit that had its own gain
select and 16-way read multiplexers, the increase was 46,051 um2 (10.5%). Taking the gain
from the mixer and narrowing the step to 8 bits gave 40,303 um2 (9.2%), and reading the
targets and steps through the ramp selects gave the figure above. About three quarters of
the increase is the 416 flops of the targets and steps.

The numbers come from these commands, run from the project root::

    scripts/eco_apply.sh build/eco/final
    cp -r flow build/eco/final/
    cd build/eco/final && BUILD=. THREADS=8 yosys -q -l synth.log -c flow/synth.tcl

and the same synthesis command in a plain copy of ``rtl`` and ``flow`` for the base. The
counts are from ``synth/stat.rpt`` of each copy.

Verification
------------

The reference model moves the gains after every frame (``advance_ramps``), and its
register writes cover both new registers. Its own checks include a ramp that is turned
round by a new target and a ramp that is stopped by a gain write.

The bench has a new run, ``crossfade``, with two epochs. In the first, stem 2 on the left
bus ramps up from -0x3000 at 200 LSBs per frame, and about 62 frames later a new target
of -0x800 turns it round, so it ends exactly on the target. In the second, stem 5 on the
right bus starts a long ramp toward -0x8000 at 9 LSBs per frame, which a gain write of
0x1000 stops after about 60 frames. Every write of these epochs gets its own five
candidate apply frames, so the case holds 25 event candidates per unmute candidate, and
the bench must find exactly one of them equal to the output. After each epoch the bench
reads back the gains, targets and steps. The ``registers`` run now checks the reset values
and read-back of all 32 crossfade registers, and ``INFO`` with revision 1.

A second new run, ``ramp_writes``, sends ring writes into running ramps on the two stems
whose ramp slots lie next to the apply edge (stem 0 steps at E5 and E6, stem 7 at E12
and E13). In the first epoch stem 7 on the left bus ramps from 0x3000 toward -0x1000 at
17 LSBs per frame, and about 50 frames later a gain write of 0xC00 stops it. In the
second, stem 0 on the right bus ramps from 0x1800 toward -0x1800 at 48 LSBs per frame,
and a step write of 255 speeds it up until it lands on the target. Between the two
writes of each epoch the bench reads the ramping gain, which must lie on the ramp at
least one step from its start, and the target and step. Like ``crossfade`` each epoch
has 25 event candidates.

All eleven runs pass on the patched copy, through the sign-off bench check with a
temporary configuration that names the copy's design description, and the latency is
22 cycles in every epoch. The bench reads the copy's cases through ``+cases``. A ramp
unit that ignores the step of stem 0 passes ``crossfade`` and ``registers`` but fails
``ramp_writes`` at the read of the ramping gain.

Revision 2 adds a twelfth run, ``ramp_status``. It reads RAMP while playing, in muted frames,
before the lock and around both resets, and it aims its reads at the frames in which RAMP must
change. The older runs now judge RAMP in every ``STATUS`` read. All twelve runs pass on both
revision 2 copies through the sign-off bench check, and the testbench document (Revision 2)
gives the run and the mutants that it catches.

Revision 3 adds the run ``ramp_done``, which takes its own core reset and follows
``ramp_status`` in the same simulation, because the sign-off bench check takes twelve runs
at most. The older runs now judge RAMP_DONE in every ``STATUS`` read made while no ramp
runs. The testbench document (Revision 3) gives the cases and the mutants.
