Testbench
=========

The testbench ``tb/hapuku_tb.sv`` (top ``hapuku_tb``) holds one instance of
``hapuku_dsp`` named ``dut`` and reaches it only through its ports. It drives ``clk``
with the period given by ``+period_ns`` and ``ring_clk`` at 40 ns, applies both resets
active low, plays eight DSD stems into the block and acts as the master of the register
ring. Both master bits are compared with streams that the reference model computed in
advance. The streams and all other stimulus live in ``tests/cases`` and are written by
``model/make_cases.py``, so the bench needs no link to Python at run time.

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
                reset with a write in flight at words 3, 6 and 9, and two core
                resets taken at the phase-0 edge and at the launch edge with the
                stems held back, ``MUTE`` cleared and set again before the lock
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

The times are for the RTL with Verilator on one core. The whole set takes about 10 s.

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

Mutant check
------------

Three mutants of the sign-off check are not caught by any run. Each one changes nothing
that reaches a port, so no test can show it.

=============================================== ==========================================
Mutant                                          Why the ports cannot show it
=============================================== ==========================================
active ``SHIFT`` of an EQ section not reset     The active shift is loaded only together
(``core_regs``)                                 with the active coefficients, at a commit.
                                                Until the first commit after a reset the
                                                coefficients are the pass-through set, so
                                                P and Q are zero, W2 stays zero and
                                                ``scale(0)`` is zero for every k.
table stream reads also in muted frames         The extra reads only refill the read
(``table_bank``, ``stream_read`` stuck at 1)    registers, whose data the mixer replaces
                                                by zero in a muted frame. A ring access
                                                overrides the address of its table, a
                                                ring write with the read enable also
                                                high is a write-through, and a ring read
                                                is taken from the read register before
                                                the next stream read overwrites it. A
                                                trial that read back all 2,048 words
                                                after loading showed no difference
                                                either.
result status copied in every cycle             ``cmd_status`` changes only at an apply
(``ring_bridge``, ``read_enable`` stuck at 1)   edge, and the ring side reads the status
                                                only for an entry that the core has
                                                answered, after the copy at ``cmd_done``
                                                and before the next entry can be applied.
                                                An entry flushed by a reset is answered
                                                with reason 1 whatever the register
                                                holds. A trial with core resets that
                                                end before word 9 of the packet showed
                                                no difference.
=============================================== ==========================================

Figures
-------

Every run prints ``FIGURE eq_sections N`` and ``FIGURE cycles_per_frame C``. Runs with an
epoch also print ``FIGURE latency_cycles L``, the latency measured in every frame of
every epoch.

Plusargs
--------

=================== ====================================================================
Plusarg             Use
=================== ====================================================================
``+test=NAME``      the run, and the case folder ``tests/cases/NAME``
``+period_ns=P``    ``clk`` period (signoff appends the nominal 7.3814)
``+seed=S``         seed of the randomized traffic in the registers run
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
bench reads only ``tests/cases``. Each run and each heavy task sits in a process of its
own, because Verilator would otherwise inline the whole bench into one function that
takes minutes to compile.
