Testbench
=========

The testbench ``tb/hapuku_tb.sv`` (top ``hapuku_tb``) holds one instance of
``hapuku_dsp`` named ``dut`` and reaches it only through its ports. It drives ``clk``
with the period given by ``+period_ns`` and ``ring_clk`` at 40 ns, applies both resets
active low, plays eight DSD stems into the block and acts as the master of the register
ring. Both master bits are compared with streams that the reference model computed in
advance. The streams and all other stimulus live in ``tests/cases`` and are written by
``model/make_cases.py``, so the bench needs no link to Python at run time.

A second build of the same bench adds ``tb/hapuku_probes.sv``, whose probes are bound
into modules of the design. They check properties that no port shows, and they can
delay the synchronizers at random (Probes below).

Every run starts the same way. Both resets are held for a few cycles, the stems start
20 cycles after the release, and the first strobe becomes frame 0. The bench then reads
``INFO`` and stops at once if the case files were made for another number of EQ
sections. It reads every register back against its reset value before the run itself
begins.

How a run is compared
---------------------

An unmuted stretch of a run is called an epoch. The bench loads all 2048 table words,
the gains and the EQ coefficients while the block is muted, and sends the unmute write
at a frame fixed by the case. The frame in which the write is applied depends on the
clock crossing, so the case holds one model stream for each of five candidate first
unmuted frames U. A live change inside an epoch (a commit, or a gain write) gets five
candidate apply frames of its own, and the case then holds a stream for every pair.

After the epoch the bench searches, for each bus, the one stream and the one launch
edge m at which the recorded output equals the model for the whole epoch. Exactly one
pair must match, and both buses must agree on U. The latency of frame U + i is then the
launch edge of output m + i less the edge E0 of input frame U + i. It must be the same in
every frame and equal 18 + 4N. Where a mute ends the epoch, the output must follow the
model up to some candidate frame and continue with the silence pattern from its first
bit.

Reads of ``STATUS`` during an epoch are judged once the epoch is matched. An overload
flag must be set when the matched stream clips on that bus between the last clear and
the read, and clear when it does not clip in a window around both. Reads too close to a
clipping frame to be decided are reported and not judged.

Checks in every run
-------------------

================================= ===========================================================
Check                             Rule
================================= ===========================================================
master outputs before lock        low from the second edge of a core reset until the lock
first launch                      ``master_strobe`` at edge E0 + ((18 + 4N) mod 12) of the
                                  lock frame, judged once ``INFO`` has confirmed N
launch spacing                    exactly 12 cycles, printed as the largest spacing seen
``master_bit``                    changes only at a launch edge
muted output                      both buses equal and every eight launches a rotation of 0x69
``scan_out``                      low while ``scan_en`` is low
ring pass-through                 every word leaves one ``ring_clk`` cycle later, changed only
                                  in words 7 to 9 as the interface document says
ring reset                        ``ring_out_valid`` low during it and for the two words after
status word                       bits [13:4] zero, never 00, a reason only with a refusal,
                                  read data zero for a read that was not accepted
================================= ===========================================================

The stem bits of frame F sit on ``stem_bit`` only in the cycle that ends at its E0. Every
other cycle carries pseudo-random bits, so a block that samples away from phase 0 fails
the comparison.

Runs
----

=============== ================================================================= ========
Run             Contents                                                          Time
=============== ================================================================= ========
workload        real tables, 16 panned gains, N peaking bands per bus, 15,999      2.6 s
                frames compared, register reads while playing, mute at the end
core_reset      wide-tap tables that saturate the FIR, a core reset across ring    1.8 s
                traffic with the strobe phase moved by five cycles, a table write
                in the first ring cycle after it, reset values read back, real
                tables reloaded and compared again
ring_reset      a ring reset in the middle of a write packet while playing, a      0.9 s
                write in the first ring cycle the ring side takes afterwards
unmuted_table   table write and read refused with reason 3 while unmuted, a table  1.1 s
                write right behind the mute taken, table 3 reloaded, a table
                write right behind the unmute refused
ring_rate       back-to-back packets, a full FIFO with ``clk`` stopped (four       0.2 s
                queued, the fifth refused with reason 2, applied in order after
                the restart), a ring reset at each word 0 to 9 of a write, a core
                reset with a write in flight at words 3, 6, 8 and 9, two core
                resets taken at the phase-0 edge and at the launch edge with the
                stems held back, ``MUTE`` cleared and set again before the lock,
                and 17 resets between clock edges (FIFO reset crossings below)
lock_frame      both resets, tables and one gain per bus loaded and ``MUTE``       1.0 s
                cleared before the lock, every stem at -1, both buses compared
                with the model from the lock frame; two more locks whose first
                strobe falls on an apply edge of the count before the lock, with
                a table write and then a table read waiting for that edge, each
                refused with reason 3 in the lock frame; a fourth lock whose
                first strobe falls one edge after such an apply edge, with a
                table write waiting for it, accepted before the lock
commit          a live commit of new bands while a tone plays, and a shadow write  1.0 s
                after it that must wait for the next commit
overload        gains that overload the left bus upwards and the right bus         1.0 s
                downwards, a flag clear while the overload lasts, each bus
                rescued by one gain write, flags that stay clear afterwards, and
                no overload in muted frames
framing         a late, an early and a missing strobe, each setting and clearing   0.9 s
                ``FRAME_ERR`` with the output unchanged
registers       randomized register traffic while muted: every register, unmapped  0.2 s
                and crossfade addresses, writes to ``INFO``, ``STATUS`` clears,
                table words, packets with operation 00 and 11, gaps
=============== ================================================================= ========

The times are for the RTL with Verilator on one core. The whole set takes about 11 s.
The time of lock_frame, with its fourth lock, is of run 148 (0.91 to 1.14 s in two
runs of its bench binary; the bench without the fourth lock took 0.89 to 1.02 s
there).

The workload is long on purpose. A fault in the low bits of the requantizer's carry-save
sum changes the sum by a few thousand LSB, so it flips an output bit only in a frame
whose quantizer input lies that close above zero. With the workload's signals that
happens about once in 5,000 frames, and the 16,000 frames of the workload catch such a
fault in nearly every case.

While the frame timer is unlocked there is no frame edge, so ``CONTROL.MUTED`` must keep
its value and ``master_strobe`` must stay low, whatever phase the timer held when the
reset came. The ring_rate run therefore takes its last two core resets at the phase-0
edge and at the launch edge, holds the stems back for about 3 us and writes ``MUTE``
in that time. The core applies a write before the lock at once, without waiting for an
apply edge.

The lock frame
~~~~~~~~~~~~~~

``MUTED`` reads 1 until the lock whatever ``MUTE`` holds, so ``MUTE`` may be written 0
before the lock (interface document, Muting). The lock edge is the first phase-0 edge, so
the lock frame is then the first unmuted frame, and it is processed from cleared EQ and
requantizer states. The lock_frame run checks exactly that, with no candidate frames. It
asserts both resets with the stems held back, loads the 2048 table words of the model's
low-pass (taps adding up to 2^30), writes 0x10000 to the gains of stem 0 left (0x810) and
stem 1 right (0x813) and 0 to ``CONTROL``, and reads ``CONTROL`` back as 0x2. It then plays
every stem at -1 (``stem_bit`` 0x00 at each E0), so every FIR value is -2^22 and both buses
carry -2^22 from the lock frame on. The first strobe locks, and the launch at E(18 + 4N)
of the lock frame and the 255 after it must equal the model started at that frame. The
first of them is 00.

Before the lock the core serves the ring on a count of its own, which applies an entry
at the 7th, 19th, 31st and every twelfth ``clk`` edge after ``rst_n`` rises (interface
document, Stems and framing). Nothing may be applied at the lock edge, even where it is
one of those edges, so an entry waiting there is applied at E4 of the lock frame. The run
therefore locks twice more, each time after both resets, with the tables kept in the
SRAMs and the gains and ``CONTROL`` written again. The first time it sends a table write
to 0x055 (table 0, entry 0x55, with the word of entry 0 plus 0x50000000), the second
time a table read of 0x055. The word that pushes the entry (word 2 of the write, the
header of the read) reaches the core 5 to 10 cycles before an apply edge of the count,
so that the entry is waiting there and missed the edge before, and the first strobe
falls on that apply edge. The bench times both from its own edge counts and fails if
either misses. The lock frame is unmuted, so the access must be refused with reason 3,
which also sets ``STATUS.REFUSED``. Every stem is at -1, so the datapath reads entry 0
alone and the output must be the same 256 frames as in the first lock. Afterwards the
bench mutes and reads 0x055 back as it was loaded. A core that took the write gets the
loaded word back, so that the read's lock starts from the same tables.

The count's own phase is checked by a fourth lock. Its table write is planned in the same
way, 5 to 10 cycles before an apply edge of the count, but the first strobe falls one
edge after that apply edge. The count must then apply the write at its own edge, before
the lock and while ``MUTED`` reads 1, so the write is accepted, ``STATUS`` reads only
``LOCKED`` afterwards, and 0x055 reads back as the written word, which the bench then
writes back to the loaded one. The output must again be the same 256 frames. A count
that is one or more edges late meets the lock edge first, where nothing is applied, and
refuses the write in the lock frame. A count that is early takes the entry of the second
and third locks before the lock, so those locks fail instead. Only the ports show the
outcome: the status word, ``STATUS`` and the word read back.

``model/make_cases.py`` writes ``lock_frame/expect.hex`` (256 frames) and checks that the
case tells a lost stem 0 read apart: with the left input at 0 in frame 0 the model's first
left bit is 1. The run reads its own case folder, so it can also follow another run in the
same simulation. The revisions 2 and 3 have twelve runs without it, so there it follows
``registers`` (``+test=registers +then=lock_frame``, from ``eco/lock_frame_r2.patch`` and
``eco/lock_frame_r3.patch``).

Probes
------

The probe build binds the modules below into the design and reports through the
bench's own ``fail``. At the start of every run the bench prints which probes are
bound, and a build without them prints ``probes: none bound, ports only``.

========================= ====================== ===================================================
Probe                     Bound into             Rule or use
========================= ====================== ===================================================
``table_enable_check``    each SRAM (``A_MEN``)  while every frame is known to be muted, the eight
                                                 SRAMs together are enabled in at most one cycle
                                                 out of 12, so only ring accesses reach them
                                                 (specification, Memories)
``result_hold_check``     ``ring_bridge``        the result register changes only at the edge that
                                                 steps the read pointer, or with the FIFO reset,
                                                 so the ring side reads a steady value
``active_reset_check``    ``core_regs``          the active EQ sets and shifts hold the
                                                 pass-through values from 1 ps after a core reset
                                                 asserts until it ends
``answer_time``           ``ring_bridge``        measures the ring cycles from a push into an empty
                                                 FIFO until ``result_valid``
``command_timing``        ``ring_bridge``        ``cmd_valid``, ``cmd_write``, ``cmd_addr`` and
                                                 ``cmd_wdata`` change only in the time step of a
                                                 rising ``clk`` edge, always
``apply_timing``          ``core_regs``          ``apply``, ``write_accepted``, ``table_write`` and
                                                 ``table_read`` change only at ``clk`` edges while
                                                 the core's own reset is high
``enable_timing``         ``clock_gate``         the same for the enable of every clock gate inside
                                                 ``core_regs`` (gains, targets, steps, coefficient
                                                 words and the copy gates)
``fifo_timing``           ``ring_slave``         ``full``, ``result_valid`` and ``fifo_in_reset``
                                                 change only at rising ``ring_clk`` edges, always
``result_steady``         ``ring_slave``         the result does not change while ``result_valid``
                                                 is high, except in the step in which it rises
``flush_window``          ``ring_bridge``        counts resets asserted with ``cmd_valid`` high
``sync_delay``            ``sync_2ff``           random late capture (below)
``reset_delay``           ``reset_sync``         random late release (below)
``release_check``         ``flush_sync``         both outputs rise only at a rising edge of the
                                                 synchronizer's own clock (``scan_mode`` low)
========================= ====================== ===================================================

A change counts as at an edge when it falls in the same time step as that edge, which
is the clock-to-output delay of the zero-delay RTL. On the ``clk`` side
(``command_timing``, ``apply_timing`` and ``enable_timing``) a change in the time step
of a change of ``stem_strobe`` passes as well. That port is a synchronous input, driven
from ``clk`` and timed against it by its 2.6 ns input delay, and before the lock
``apply`` follows it. No reset of the bench falls in such a step, since each is asserted
at least 0.3 ns away from every edge of either clock. ``fifo_timing`` takes no such
exception.

FIFO reset crossings
~~~~~~~~~~~~~~~~~~~~

Either reset flushes both sides of the command FIFO, and each side flushes its own
registers only at its own clock edges (interface document, Resets). The timing probes
above check that no register behind the FIFO sees the other domain's reset between
edges, and the ring_rate run asserts the resets that would show it. Each one falls
between clock edges, at an offset that is no multiple of either period. The bench moves
it on by 0.5 ns while it lies within 0.3 ns of an edge of either clock.

=========================================== ============================= ======================
Reset                                       Offsets (ns)                  Expected
=========================================== ============================= ======================
ring reset, a gain write waiting for its    0.9 and 2.6 after the first   the gain reads its old
apply edge (``cmd_valid`` high)             ``clk`` edge of the wait, 4.3 or its new value
                                            and 6.1 into the cycle that
                                            ends at the apply edge
core reset, a gain write waiting for its    3.1, 11.7, 24.3 and 33.9      0x8001 (refused,
apply edge                                  after a ``ring_clk`` edge     reason 1)
core reset in the ring cycle that sends     3.1, 11.7, 24.3 and 33.9      0x4000 (the core's
word 9 of an answered gain write            after the edge that takes     answer)
                                            word 8
the same, one ring cycle earlier            11.7 and 33.9                 0x8001
ring reset in the ring cycle that sends     5.3, 17.9 and 29.6            the new value
word 9 of an answered gain write
=========================================== ============================= ======================

A status word of 0xC000 (queued) or 0x0000 fails as well. A write is waiting from the
fourth ``clk`` edge after its push until the apply edge E4. The bench works out the
frame phase of that edge and makes the attempt again with the next write when no
offset fits before E4. In the probe build it also fails a reset of these eight that
``flush_window`` does not count with ``cmd_valid`` high. The core resets with a write
in flight, 3 ns after the ring edge that drives word 3, 6, 8 or 9, now expect the
core's answer at word 9 and 0x8001 at the others. Each core reset is followed by a
lock and a read of the gain, which must be 0.

Results at ab8cfce and before it
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Commit ab8cfce mends both faults in the RTL. Its parent loses stem 0's table read at the
lock edge, and its FIFO resets assert between clock edges into registers of the other
domain. We ran sign-off's lock, design and bench checks on every configuration with the
RTL of ab8cfce, and the design and bench checks with the RTL of its parent in place of
``rtl/`` (patched copies made by the same scripts). The lock check passes in every run
at ab8cfce.

=========================== ========================== =====================================
Configuration               RTL of ab8cfce             RTL of its parent
=========================== ========================== =====================================
``hapuku_dsp``              PASS, bench 14 of 14       FAIL, bench 12 of 14: ring_rate and
                                                       lock_frame
``hapuku_dsp_final``        PASS, bench 16 of 16       FAIL, 14 of 16: ring_rate, lock_frame
``hapuku_dsp_48k``          PASS, bench 16 of 16       FAIL, 14 of 16: ring_rate, lock_frame
``hapuku_dsp_final_r2``     PASS, bench 16 of 16       FAIL, 14 of 16: ring_rate,
                                                       registers then lock_frame
``hapuku_dsp_48k_r2``       PASS, bench 16 of 16       FAIL, 14 of 16: the same two
``hapuku_dsp_final_r3``     PASS, bench 16 of 16       FAIL, 14 of 16: the same two
=========================== ========================== =====================================

On the parent's RTL every configuration stops at the same two lines (frame numbers
differ between the configurations)::

  BENCH FAIL: write in flight at a core reset in the ring cycle of word 9: op 01 address 819
  got outcome 10 reason 1, expected 01 reason 0 (75281 ns, frame 808, core edge 9744)
  BENCH FAIL: lock frame 176: frame 4 from the lock launched master_bit 01, the model
  started at the lock frame gives 00 (867739 ns, frame 436, core edge 117548)

The first four frames from the lock agree with the model on the parent's RTL. Stem 0 does
not read 0 in the lock frame there but the last word that its SRAM put out, which is a
table read-back of the setup, and the buses first part at frame 4. In a copy of the bench
with one read-back in place of sixteen they part at frame 1.

The probe build of every configuration passes ring_rate with ``+sync_jitter`` 0 and 3 at
ab8cfce. On the parent's RTL it fails in both, first at the existing ring resets::

  BENCH FAIL: hapuku_tb.dut.slave.fifo_timing: full, result_valid, fifo_in_reset changed
  to 3 between clock edges, 22.000 ns after the last one (56483 ns, frame 596, core edge 7197)

With ``+max_errors=1000`` the base's run prints 101 failures: 47 of ``fifo_timing``, 33
of ``result_steady``, 12 of ``command_timing`` (``cmd_valid`` cleared between ``clk``
edges by a ring reset or a core reset), 2 of ``apply_timing``, 2 of ``enable_timing`` and
the five status words of the core resets in the ring cycle of word 9. In the final
revisions each gain write also opens its target's gate, so ``enable_timing`` fails 4
times, and the grades fail 3 times in ``apply_timing`` and 6 times in ``enable_timing``.

Every frame is known to be muted from a core reset, and from 24 cycles after an
accepted write of ``MUTE`` = 1, until the bench sends a write of ``MUTE`` = 0. The
mute takes effect at the next frame edge and the stream reads of the frame in
progress end at E8, so 24 cycles leave a frame of margin.

The SRAM is a macro, so its probe also binds in a flat netlist. The other probes
find no module of their name there and count zero in the probes line.

Random synchronizer delay
-------------------------

With ``+sync_jitter=S`` (S not 0) the probes delay synchronizer transfers at random.
At an edge where a new value reaches the first flop of a synchronizer, that flop
keeps its old value for one more edge with a probability of one half, as a flop that
goes metastable and settles back would. A transfer is delayed once at most. The
flop is held by a ``force`` for that one edge, so the RTL is simulated as it is
synthesized. Each synchronizer draws from its own stream, seeded from S and its
instance name, and S is printed at the start of the run.

Both Gray pointer synchronizers take part in every transfer. A reset synchronizer
takes part only when the release comes from the other domain's port, which happens
to the FIFO resets. These are the ``reset_sync`` instances inside the two
``flush_sync`` instances, and the ``reset_sync`` of each port has nothing to delay. Each
reset port is timed against its own clock (2.6 ns and 18 ns of outside delay), so its
release never falls into the recovery window of
its own domain's synchronizer. A first version of the model also delayed those
releases. The ``ring_reset`` run then failed for seeds 1, 5, 8, 10 and 12, because
the ring side was still in reset for the write sent in the first ring cycle after
the ring reset. That delay cannot occur with the ports timed as constrained, so we
changed the model and not the RTL. Note that the two-edge rule of the interface
document (Resets) relies on this timing of ``ring_rst_n``.

The runs below were made with the probe build under Verilator, and every one of
them passes.

================ ========== ==================================== ===============
Run              Seeds      Transfers delayed                    Longest answer
================ ========== ==================================== ===============
``ring_rate``    1 to 12    303 to 327 of 636                    7
``ring_reset``   1 to 12    2,134 to 2,212 of 4,334              7
``core_reset``   1 to 12    4,282 to 4,397 of 8,638              7
other seven runs 1 and 2    about half of each run's transfers   7
all ten runs     none       none                                 6
================ ========== ==================================== ===============

These are the runs with the RTL of commit 131d182, whose flush synchronizers hold a
``reset_sync`` each. The ring_rate run is longer than before by the resets between
clock edges.

The longest answer is counted in ring cycles from the push of a packet into an
empty FIFO to the first cycle with ``result_valid`` high. Word 9 of a write, and
word 7 of a read, need it by the seventh. Without the delay the answer came after
six cycles in every run, and with it after seven. This is the budget of the
specification (Register path), with one ring edge of margin when both pointers are
sampled cleanly and none when they resolve late.

Mutant check
------------

Sign-off's mutant check simulates a flat netlist that Yosys writes from the RTL. With
the nine runs above alone it catches 29 of the 30 mutants drawn over all modules and
18 of the 20 in control logic. With the probe build added as an extra bench
(``+test=registers`` and ``+test=ring_rate +sync_jitter=3``) it catches 29 of 30 and
19 of 20. In the flat netlist only the SRAM probe binds, and the synchronizer delay
has no synchronizer to act on.

The three mutants that survive the port bench are each caught by a probe. We
applied each of them by hand to a copy of the RTL, where the port bench still
passes all nine runs and the probe build fails as listed.

=============================================== ==========================================
Mutant                                          Test that catches it
=============================================== ==========================================
table stream reads also in muted frames         ``table_enable_check`` fails in all nine
(``table_bank``, ``stream_read`` stuck at 1)    runs at core edge 4, when all eight SRAMs
                                                are enabled at once in the first reset.
                                                Sign-off counts it as caught with the
                                                extra bench.
result status copied in every cycle             ``result_hold_check`` fails in all nine
(``ring_bridge``, ``read_enable`` stuck at 1    runs at 229 ns, when the register leaves
as the condition of the result register)        its reset value (refused, reason 1) for
                                                the core's status without a read-pointer
                                                step. The flat netlist has no bridge to
                                                bind to, so sign-off still counts it as a
                                                survivor.
active ``SHIFT`` of an EQ section not reset     ``active_reset_check`` fails in
(``core_regs``, section 0, right bus)           ``core_reset`` 1 ps after the core reset,
                                                which finds the committed band's shift
                                                (10) in place of 0. Sign-off counts it as
                                                a survivor for the same reason.
=============================================== ==========================================

The final revision's sign-off draws its mutants from the patched RTL. With the port
bench alone the same three survive there (numbers 31, 94 and 96 of its draw in run
115), with 29 of 30 and 18 of 20 caught. Its sign-off configuration now runs the
probe build on the patched bench as an extra bench, as the base's does, and
``signoff run --only coverage,mutants`` on the patched copy then caught 29 of 30
and 19 of 20: number 94, the table stream read in muted frames, falls to the SRAM
probe, and numbers 31 (active ``SHIFT`` not reset) and 96 (result status copied in
every cycle) survive for the reason given above. The three mutants have not been
applied by hand to the patched RTL.

No output shows the last two. With the first of them the result register follows
the core's answer register. It takes each answer two cycles before the read-pointer
step would load the same value, and it leaves its reset value at once, which the
ring side never reads because it reports a flushed entry itself. With the second the
old shift stays only until the first clock edge of the reset, which loads the
cleared shadow shift, and no frame uses it in between.

Mutants of the count before the lock, applied by hand
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We applied the reset values below for the core's count before the lock (``core_regs``,
``free_phase``) one at a time to a copy of the base RTL and ran sign-off's bench check
(``signoff run --only design,bench``) on each copy. The count applies entries at the
7th, 19th, 31st and every twelfth ``clk`` edge after the reset release (interface
document, Stems and framing), and every other reset value moves those edges.

=============================================== ==========================================
Reset value of ``free_phase``                   Result of the bench check
=============================================== ==========================================
0 (the RTL)                                     passes, 14 of 14
all ones (15; the count is one edge late)       fails ``lock_frame`` at its fourth lock:
                                                the write is refused with reason 3 in the
                                                lock frame instead of accepted before it
10 (two edges late)                             fails ``lock_frame`` at its fourth lock,
                                                as above
1 (one edge early)                              fails ``lock_frame`` at its second lock:
                                                the write is accepted before the lock
                                                instead of refused with reason 3
=============================================== ==========================================

The speed grade runs the final revision's patched bench at 6.7816 ns
(``+period_ns``, which sign-off appends from the design description). Its cases are
written for that period (``--clk-period-ns`` of the grade's copy of the case
generator), since each case's timeline counts frames against the 40 ns ring: with
the final revision's cases all nine case runs stopped at once with ``case
timeline: unmute planned for frame 10336, bench already at frame 10656``. With its
own cases sign-off's bench check passes all 15 items, with a latency of 22 cycles
(``signoff run --only lock,design,bench`` on the grade's configuration).

Revision 2: crossfade status
----------------------------

Revision 2 of the final revision and of the speed grade (``hapuku_dsp_final_r2`` and
``hapuku_dsp_48k_r2``) adds the read-only RAMP bit of ``STATUS`` and revision 2 in
``INFO`` (crossfade document, Ramp status). Its patch, ``eco/ramp_status.patch``, changes
the bench, the model and the case generator along with the RTL, and the copy's
``design.json`` adds a thirteenth run, ``ramp_status``. Sign-off's bench check takes at most
twelve runs, so ``eco/lock_frame_r2.patch`` makes lock_frame follow ``registers`` in the same
simulation (The lock frame, above), and a further run would also have to join one of these.

In the patched bench ``check_info`` expects revision 2. Every ``STATUS`` check of the older
runs now judges RAMP as 0 while the bench's register model has each target equal to its
gain, and leaves RAMP out with a note otherwise. No older run reads ``STATUS`` while a ramp
runs, so all of their reads judge RAMP, and their logs are the same as before the patch.
For this the ``ring_rate`` run now enters its two queued gain writes through the register
model, which sets their targets as well.

The model keeps RAMP (``ramp_active``). A target write sets it, before lock as well, and
every frame's ramp step sets it to whether any gain still differs from its target.
``read()`` returns what the core answers for the registers that the model keeps, with
RAMP alone in ``STATUS`` and 0x21 in ``INFO`` for one section. Its own checks cover both.

Knowing the frame
~~~~~~~~~~~~~~~~~

RAMP changes between frames, so each read must be judged against the frame in which the
core applied it. The older runs give each live write five candidate apply frames. The new
run works the frame out instead. The core applies an entry in the first frame whose E0
comes at or after the last ``clk`` edge before the ring edge that pushed it, which is the
header of a read and word 2 of a write, because the pointer passes two synchronizer flops
and the command register before the apply edge (specification, Register path). The bench
counts the ``clk`` edges at every ring edge. It sends each packet of the run at a ring edge
that keeps the push at least two ``clk`` edges clear of the last one that still makes its
frame, so that a synchronizer resolving one edge late cannot move it, and it can aim a
read or a write at a given frame.

Three checks confirm the frames. Every ramping gain that the run reads must equal the
model's gain for its frame, the streams that match the output must hold the event frames
that the bench worked out, and every aimed read must land in its frame. Two kinds of read
cannot be aimed, the one in the first ring cycle after a reset and the one sent right
behind a gain write. When such a push falls on the last edge that still makes a frame,
the bench judges only the bits on which the rows of that frame and of the next agree, and
says so. In our runs this happened once, at 7.3814 ns, to the read after the ring reset,
where both rows agree.

``model/make_cases.py`` writes ``ramp.hex`` for the run, in nine segments. A segment holds
its ring writes with their planned frames and, for every candidate apply frame of the timed
ones, a row per frame with the ``STATUS`` value and the two gains that a read applied in
that frame returns, taken from the model. Each segment starts from the registers that the
one before it left. The generator also checks that every aimed read can be made in time,
at 7.3814 ns and at the grade's 6.7816 ns.

======================================= ===============================================================
Case                                    Reads of ``ramp_status`` (expected RAMP)
======================================= ===============================================================
idle after reset                        ``STATUS`` after the lock, and after the setup has written a
                                        step to every gain with no target away from its gain (0)
two ramps while playing                 stem 0 right alone, then stem 7 left, compared with the model
                                        as in ``crossfade``. The gains, ``STATUS`` with stem 0 alone
                                        (1), in the frame after stem 0 lands (1), in the frame in which
                                        stem 7 lands (1) and a few frames later (0)
landing in muted frames                 the frame after the last move of a ramp that falls onto its
                                        target (stem 3 right), one that rises onto it (stem 4 right)
                                        and one whose last step is shorter (stem 2 right) (0)
step of 0                               stem 4 right held away from its target, with its gain and
                                        target, ``REFUSED`` set and after writing 0x2F (1), then a
                                        step write that lets it land
gain write into a ramp                  a long ramp of stem 6 left stopped by a gain write, with a
                                        ``STATUS`` read right behind it on the ring, three or four
                                        frames later (0)
ring reset in mid-ramp                  ``STATUS`` in the first ring cycle after the reset (1), the
                                        gain, and the landing of that ramp (0)
writes in the landing frame             a new target for stem 0 left aimed at the frame in which its
                                        ramp lands, then the gain on its way to the new target,
                                        ``STATUS`` (1) and the frame after it lands there (0). A gain
                                        write aimed at the landing frame of stem 7 right, with a
                                        ``STATUS`` read right behind it (0) and the gain
core reset in mid-ramp                  the stems held back, ``STATUS`` in the first ring cycle after
                                        the reset (0x00) and the gain (0)
target written before lock              after a gain and a step write (0x00), after the target write
                                        (0x20), after writing 0x2F (0x20), in the first ring cycle
                                        after a ring reset (0x20) and the gain (0). After the lock the
                                        gain, the frame in which the ramp lands (1) and a later one (0)
``STATUS`` writes                       0x2F with RAMP at 1 and 0x20 with RAMP at 0 while locked, and
                                        0x2F before the lock with RAMP at 0 and at 1: RAMP stays, and
                                        bits 3 to 0 are cleared
``INFO``                                0x21 as the model gives it, and revision 2 in every run
======================================= ===============================================================

Results
~~~~~~~

``signoff run --only lock,design,bench`` passes on both configurations. We have not run
coverage, sign-off's mutant draw or the gate-level simulation on revision 2.

========================= ========== =========================================================
Configuration             ``clk``    Result
========================= ========== =========================================================
``hapuku_dsp_final_r2``   7.3814 ns  PASS, 16 of 16 items, all twelve runs, latency 22 cycles,
                                     about 10 s of simulation
``hapuku_dsp_48k_r2``     6.7816 ns  PASS, 16 of 16 items, all twelve runs, latency 22 cycles,
                                     about 10 s of simulation
========================= ========== =========================================================

``ramp_status`` takes about 1 s. We also built the probe bench by hand on the final
revision 2's copy, and ``ramp_status`` passes there with ``+sync_jitter`` seeds 1 to 12.
In five of them the ring side left the core reset one edge late, and the read in the first
ring cycle after it was refused with reason 1, as the interface allows. Under the probes'
delay the bench then sends that read again. The run is not in the extra bench of either
configuration.

Mutants of revision 2
~~~~~~~~~~~~~~~~~~~~~

We applied the mutants below by hand, one at a time, to a copy of the final revision 2's
RTL, and ran all twelve runs with ``+max_errors=200`` so that every failing check shows.
Every one is caught, and every check that ``ramp_status`` adds fails for at least one of
them, apart from the refused write to ``INFO`` that it makes to set ``REFUSED``.

================================================== ================================================
Mutant                                             Caught by
================================================== ================================================
RAMP cleared a frame early (a move within one      ``ramp_status``: the frames in which stem 7 left
step of its target counts as reached)              and the ramp set up before the lock land
RAMP cleared a frame late (it also holds the       ``ramp_status``: the frames after stem 3 right,
frame before)                                      stem 4 right, stem 2 right and stem 0 left land
falling move that lands exactly not reached        ``ramp_status``: the frames after stem 3 right
                                                   and stem 0 left land
rising move that lands exactly not reached         all twelve runs, since an idle gain with a step
                                                   of 0 never counts as reached
target write does not set RAMP                     ``ramp_status``: the target write before the lock
stem 7 not collected (RAMP takes the collector     ``ramp_status``: the frame after stem 0 right
alone)                                             lands and the frame in which stem 7 left lands
stem 0 not collected                               ``ramp_status``: stem 0 right ramping alone, and
                                                   stem 0 left after its new target
right bus not collected                            ``ramp_status``: stem 0 right alone and six reads
                                                   of muted ramps
left bus not collected                             ``ramp_status``: the reads of stem 7 left, stem 6
                                                   left and the ramp after the lock
collector not restarted at E6                      nine runs, at their ``STATUS`` reads with no ramp
a step of 0 counts as reached                      ``ramp_status``: the three reads with a step of 0
a step of 0 copies the gain into the target        ``ramp_status``: the same reads and the target
                                                   held by the step of 0
moves in muted frames not collected                ``ramp_status``: nine reads in muted frames
RAMP never clears                                  ``registers`` and ``ramp_status``, after every
                                                   landing
RAMP resets to 1                                   ``ring_rate`` and ``ramp_status``, in reads before
                                                   the lock
bit 5 writable                                     ``ramp_status``: the ``STATUS`` writes before the
                                                   lock
bit 5 cleared by writing 1                         ``ramp_status``: the write of 0x2F with RAMP set
                                                   before the lock
RAMP cleared by the FIFO reset, so by a ring       ``ramp_status``: the ring reset before the lock
reset too (also in ``hapuku_dsp``)
a gain write sets RAMP                             ``ramp_status``: the gain and step writes before
                                                   the lock
a step write sets RAMP                             the same read
ramp slots running before the lock                 ``ramp_status``: the gain before the lock and the
                                                   reads around the lock
a gain write leaves the target                     eleven runs
every step one LSB larger                          ``crossfade``, ``ramp_writes``, and in
                                                   ``ramp_status`` every ramping gain and the
                                                   matched streams
no stop at the target                              ``crossfade``, ``ramp_writes``, ``registers`` and
                                                   ``ramp_status``
a target write reaching the ramps a frame late     ``ramp_status``: every ramping gain, the matched
                                                   streams and two landings
gains kept through a core reset                    ``core_reset``, ``ring_rate`` and ``ramp_status``
``INFO`` reading 0x11                              all twelve runs
================================================== ================================================

Once the block is locked, RAMP is loaded again at every E13, so a fault that sets or
clears it at another edge heals within the frame and no read can see it. A writable bit 5,
a bit 5 that clears on a write of 1, a RAMP cleared by a ring reset and RAMP set by gain
or step writes show only before the lock. The first version of the run made those requests
after the lock alone, and the first three of these mutants survived it.

A read cannot follow a write by less than three frames, since a packet takes ten ring
words. RAMP falls at E13 of the frame of a gain write, but the run sees that only three or
four frames later. In the same way the run cannot read RAMP at the end of the frame in
which a new target meets a landing, and it relies on the gain to show that the move of
that frame already turned. The frames also rest on the crossing's latency. A change there would
show first in the ramping gains and the matched streams, and not as a RAMP error.

Revision 3: ramp end flag
-------------------------

Revision 3 of the final revision (``hapuku_dsp_final_r3``) adds RAMP_DONE in ``STATUS``
bit 6 and revision 3 in ``INFO`` (crossfade document, Ramp end flag). Its patch,
``eco/ramp_done.patch``, changes the bench, the model and the case generator along with
the RTL, on top of revision 2's patch.

The older checks now expect the flag. ``check_info`` expects revision 3, and the
bench's register model keeps a RAMP_DONE bit of its own. A target write counts as a ramp
that will end and sets it, a write of 1 to bit 6 clears it while every target equals its
gain, and a core reset clears it. ``check_status`` judges bit 6 against that bit whenever
it judges RAMP, and leaves both out with a note otherwise. The ``registers`` run enters
its target writes and its random ``STATUS`` writes through the register model, and its
random ``STATUS`` reads expect the flag. Every bit above 6 is still judged as 0. In the
model, every frame's ramp step sets RAMP_DONE when RAMP falls, ``write()`` takes a
``STATUS`` write and clears the flag for bit 6, and ``read()`` returns it with RAMP. The
rows of ``ramp_status`` therefore carry the flag as well.

The new run
~~~~~~~~~~~

The bench has a new run, ``ramp_done``. Sign-off's bench check takes twelve runs at
most, so the new run joins the twelfth. The design description lists ``+test=ramp_status
+then=ramp_done``, and after ``ramp_status`` ends the bench reads the case files of
``ramp_done``, moves the watchdog on by that case's time and starts it in the same
simulation. ``+test=ramp_done`` alone runs it after the usual bring-up. The run begins
with a core reset of its own, with the stems held back, and counts its frames from the
lock that follows, so it behaves the same either way. It is muted throughout.

``ramp.hex`` of ``ramp_done`` holds seven ramp segments in the format of ``ramp_status``,
with frames counted from that lock. Its rows come from the model, started from a core
reset. Two of the segments aim a ``STATUS`` write of 0x40 at a frame worked out from the
apply frame of their target write, and only the candidates with equal digits can occur
there. The generator checks that every read and every aimed clear can reach its frame,
that the gain write meets a running ramp with the flag clear, and that the last ramp
still runs at the core reset. Each of these checks stopped the generator when we changed
a ramp's length, a clear's frame or the clear before a landing by hand.

=========================================== ==================================================== ==========
Case                                        Reads of ``ramp_done``                               Expected
=========================================== ==================================================== ==========
idle after a core reset                     the first ring cycle after it                        0x00
``INFO``                                    as the model gives it                                0x31
target written before lock                  after the target write, stem 3 left (RAMP only)      0x20
landing after the lock                      while the ramp runs, in its landing frame            0x30
                                            a few frames later                                   0x50
W1C of the other bits                       after a refused write to ``INFO``                    0x58
                                            after writing 0xFFFFFFBF                             0x50
W1C of bit 6                                after writing 0x40                                   0x10
landing from a cleared flag                 while stem 7 left ramps                              0x30
                                            in the frame after it lands                          0x50
a later ramp                                while stem 5 left ramps, the frame after it lands    0x70, 0x50
                                            and once more                                        0x50
clear aimed at E4 of the landing frame      right behind the clear, stem 6 right                 0x50
clear aimed at E4 of the next frame         right behind the clear, stem 1 left, and once more   0x10
gain write stops the last ramp              while stem 5 right ramps                             0x30
                                            right behind the gain write, and later               0x50
ring reset alone in mid-ramp                while stem 2 left ramps, and in the first ring       0x70
                                            cycle after the ring reset
core reset alone in mid-ramp                the first ring cycle after it, and before the lock   0x00
                                            after the lock                                       0x10
=========================================== ==================================================== ==========

Reads aimed at a frame, and reads that follow a write, are judged against the model's row
for the frame in which the core applied them, as in ``ramp_status``. The others are
judged against the constants above, at times when no ramp runs.

Results of revision 3
~~~~~~~~~~~~~~~~~~~~~

``signoff run --only design,bench -j 2``, with a temporary configuration that names the
copy written by ``scripts/r3_apply.sh``, passes. We have not run coverage, sign-off's
mutant draw or the gate-level simulation on revision 3.

=========================================== ========== =============================================
Run                                         ``clk``    Result
=========================================== ========== =============================================
sign-off design and bench checks            7.3814 ns  design 14 of 14 items (12 runs, at most 12),
                                                       bench 16 of 16 items, all twelve runs pass,
                                                       latency 22 cycles
``ramp_status`` followed by ``ramp_done``   7.3814 ns  BENCH PASS, 1.15 ms simulated, about 2 s
``ramp_done`` and ``ramp_status`` alone     7.3814 ns  BENCH PASS each, ``ramp_done`` in 57 us
                                                       simulated
probe build, ``ramp_done`` alone            7.3814 ns  BENCH PASS with ``+sync_jitter`` 0 to 12. In
                                                       nine seeds a read in the first ring cycle
                                                       after a core reset was refused with reason
                                                       1 and sent again
probe build, ``registers``, and             7.3814 ns  BENCH PASS
``ring_rate`` with seed 3
the grade made from the revision 3 copy     6.7816 ns  BENCH PASS for the joined run, ``ramp_done``
(``scripts/grade_apply.sh``)                           alone and ``registers``. No other run was
                                                       made
=========================================== ========== =============================================

Mutants of revision 3
~~~~~~~~~~~~~~~~~~~~~

We applied the mutants below by hand, one at a time, to a copy of the revision 3 RTL, and
ran the twelve runs of the design description and ``ramp_done`` alone with
``+max_errors=200``. Every check that ``ramp_done`` adds failed for at least one of them,
apart from the outcomes of its writes and the refused write to ``INFO`` that sets
``REFUSED``.

================================================== ================================================
Mutant                                             Caught by
================================================== ================================================
RAMP_DONE never set                                ``registers``, ``ramp_status`` and
                                                   ``ramp_done``: every read that expects the flag
RAMP_DONE set when RAMP rises                      ``ramp_status``, and in ``ramp_done`` the target
                                                   write before the lock, the reads after the lock
                                                   and after a clear while a ramp runs, and the
                                                   clear in the landing frame
RAMP_DONE set at every E13 with RAMP at 0          all twelve runs, at the ``STATUS`` read after
                                                   the lock; in ``ramp_done`` the read after the
                                                   clear and the clear in the next frame
RAMP_DONE set a frame late (at the next E13)       ``ramp_done``: the frame after stem 7 left lands,
                                                   the clear in the frame after stem 1 left lands
cleared by any ``STATUS`` write                    ``registers``, ``ramp_status``, and in
                                                   ``ramp_done`` the write of 0xFFFFFFBF
never cleared                                      ``registers``, and in ``ramp_done`` the write of
                                                   0x40 and the clear in the frame after a landing
cleared by bit 5 of the data in place of bit 6     ``registers``, ``ramp_status``, and in
                                                   ``ramp_done`` the write of 0xFFFFFFBF and the
                                                   clear in the frame after a landing
cleared by a target write                          ``ramp_status``, and in ``ramp_done`` the reads
                                                   while a later ramp runs
cleared by a ``STATUS`` read                       ``ramp_status`` and ``ramp_done``: every read
                                                   after the first with the flag set
reset value 1                                      all twelve runs, at the reads after reset; in
                                                   ``ramp_done`` the reads after both core resets
bit 6 of the ``STATUS`` read multiplexer at 0      as RAMP_DONE never set
cleared by the FIFO reset, so by a ring reset too  ``ramp_status`` and ``ramp_done``: the reads in
(also in ``hapuku_dsp``)                           the first ring cycle after a ring reset
``INFO`` reading 0x21                              all twelve runs
the clear wins over the set                        no run: no output changes (design review, DR22)
================================================== ================================================

A clear and a landing never meet, because RAMP falls at E13 (phase 1) and a ``STATUS``
write is applied at E4 (phase 4). The run brackets that edge instead. A clear applied at E4
of the landing frame must leave the flag set, so a flag set by an earlier edge of the ramp
would be cleared and fail there. A clear applied at E4 of the next frame must clear it, so
a flag set three or more cycles after E13 would survive it and fail there.

Figures
-------

Every run prints ``FIGURE eq_sections N`` and ``FIGURE cycles_per_frame C``. Runs with an
epoch also print ``FIGURE latency_cycles L``, the latency measured in every frame of
every epoch. The probe build adds plain lines with the number of delayed transfers
and the longest answer.

Plusargs
--------

=================== ====================================================================
Plusarg             Use
=================== ====================================================================
``+test=NAME``      the run, and the case folder ``tests/cases/NAME``
``+period_ns=P``    ``clk`` period (signoff appends the nominal 7.3814)
``+seed=S``         seed of the randomized traffic in the registers run
``+sync_jitter=S``  seed of the random synchronizer delay, probe build only (0: none)
``+cases=F``        case folder in place of ``tests/cases/``
``+max_errors=K``   failures printed before the run stops (default 1)
``+watchdog_ns=T``  replaces the watchdog that the case sets from its length
``+dump``           prints the recorded output of each epoch, for diagnosis
``+left_only``      judges the left bus only, for diagnosis
=================== ====================================================================

Case files
----------

``python3 -m model.make_cases`` writes the cases in a few seconds and takes N from
``EQ_SECTIONS`` in the package, or from ``--sections``. It checks that the candidate
streams of every epoch differ on each bus, that the workload, commit and framing runs
never clip, and that the overload run clips steadily before its gain writes and not at
all afterwards. The timeline of each run (unmute, events, mute, status reads) is fixed
by the case with some margin, and the bench stops with a clear message if it falls
behind it. The case files must be written again after a change of the model, the
stimulus or N.

Building
--------

Signoff builds the bench with ``verilator --binary --timing`` from the RTL, the kit's
SRAM model and ``tb/hapuku_tb.sv``, and runs it from the project root once per run. The
bench reads only ``tests/cases``, or the folder given by ``+cases``. Each run and each heavy task sits in a process of its
own, because Verilator would otherwise inline the whole bench into one function that
takes minutes to compile.

The sign-off bench may not reach inside the design, and a ``bind`` counts as reaching
inside. The probe build is therefore an extra bench of the sign-off configuration
(``tb/hapuku_tb.sv`` and ``tb/hapuku_probes.sv``, top ``hapuku_tb``), which only the
coverage and mutant checks run. The bench check and the gate-level simulation build
the port bench alone, so the probes are not compiled there, and their logs say so in
the probes line. Built by hand on the synthesized netlist, the probe build passes
``registers`` and ``ring_rate`` with the eight SRAM probes bound and no other.
