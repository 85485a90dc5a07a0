Plan review
===========

The plan was reviewed by reading it against the requirements, working concrete
cases through it. Each finding below failed on the plan as first written. The
table gives the failing case, its severity, what was changed, and the testbench
run or flow run that now covers it. Run names are the testbench's ``+test=``
values.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - A 32-bit table write is three ring words, so writes can arrive every
       120 ns, while one four-phase handshake across the clocks takes 204 to
       299 ns. The ring has no ready signal, so every second write of a table
       load is lost.
     - high
     - A dual-clock write FIFO of four entries with Gray pointers. A write that
       finds it full is refused with a status, never dropped.
     - ``ring_rate``: back-to-back packets at the full ring rate, and a full
       FIFO with the core clock held
   * - DR2
     - A ring reset between the capture of a request and its use clears address
       and data, and the core writes zero to address zero.
     - high
     - A write is handed over as one complete FIFO entry, and a reset of either
       side flushes the FIFO on both sides.
     - ``ring_rate``: a ring reset at each of the ten word positions of a
       write, with a read-back of the register
   * - DR3
     - Changing a 1 kHz band to 10 kHz one coefficient at a time leaves poles at
       1.059 and 0.940 between writes, and the state grows 6% a frame.
     - high
     - A shadow coefficient set per section and a commit that copies the whole
       set at a fixed frame cycle before the section's first product.
     - ``commit``: a live change under a tone, against the model. The probe
       build checks that a core reset returns the active sets to pass-through
       at once (``active_reset_check``)
   * - DR4
     - Table writes while unmuted leave the FIR neither old nor new, and a muted
       load leaves stale states that clip and ring after unmute.
     - high
     - Table accesses are refused unless the frame is muted. Muted frames zero
       the mixer input, clear the EQ and requantizer states and hold the
       overload flags clear. Mute changes take effect at a frame boundary.
     - ``unmuted_table``: a refused table write, then mute, load, unmute and
       the model from the first frame. In the probe build every run checks
       that muted frames enable the SRAMs only for ring accesses
       (``table_enable_check``)
   * - DR5
     - A 200 Hz band in 28-bit direct form at 11.29 MHz rounds b0+b1+b2 to zero
       or one LSB. The model's study measures the response 12.8 to 24.3 dB low at
       20 Hz for a +-12 dB band at Q 0.7, and in-band noise of -17 to -40 dBFS.
     - high
     - A delta-operator section with a programmable step, five products per bus
       and frame, and 60-bit states.
     - the EQ study of the reference model, and ``workload`` against the model
   * - DR6
     - Sixteen targets and increments of 18 bits are 576 scan flops, about 10.8%
       of the base's cell area, so the final revision lands at 56.5%.
     - high
     - The drop is budgeted by area (at most 9.5% of the base's cell area) and a
       trial synthesis sizes it before the base RTL freeze.
     - trial synthesis of the crossfade patch: 7.3% of the base's cell area
       (crossfade document, Trial synthesis); the final revision's layout:
       49.9% placed and 54.96% routed (``scripts/utilization.tcl``, run 117),
       against at most 56%
   * - DR7
     - A write of mute = 0 held across a core reset lands after the reset, so the
       core leaves reset unmuted.
     - medium
     - A core reset flushes the FIFO, and packets are refused while the ring
       side sees the core in reset.
     - ``ring_rate``: a core reset with a write in flight at words 3, 6 and 9
   * - DR8
     - The bus accumulator holds the frame's sum only from E14 to E19, but the
       last two products of the first EQ section fall at E20 and E21.
     - medium
     - A 24-bit EQ input register per bus, loaded at E14.
     - ``workload``: eight active stems against the model
   * - DR9
     - With 600,000 um2 of cells the plan's 1,630 x 1,020 um core gives 47.4%,
       not 51%.
     - medium
     - The outline is derived from the first full pass by the specification's
       formula.
     - the project's utilization check on the placed design
   * - DR10
     - Two SRAM strips with a tree column take two thirds of the core's width,
       leaving the mixer, EQ and requantizers at 87% local density.
     - medium
     - The strips stand in the north-west corner, the band under them holds the
       history, mixer and registers, and the EQ and requantizers fill the east.
     - placement density map and global-route overflow
   * - DR11
     - The last flop of each core chain is a functional register, and its path
       to ``scan_out`` at 18 ns output delay on a 7.38 ns clock needs -10.8 ns.
     - medium
     - Every ``scan_out`` is gated by ``scan_en``, so the func mode's case
       analysis holds it constant.
     - sign-off timing in both modes

Second review
-------------

A second reading of the plan found three more cases. Each is handled in the
design as built.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR12
     - After five writes both Gray pointers are 5. A ring reset alone clears the
       write pointer, the core sees three entries and applies old writes again.
       A core reset alone is just as wrong, and a copied pointer can jump
       through 111 to 000 in one sample.
     - high
     - Either reset flushes both sides of the FIFO. The two raw resets are
       combined and synchronized into each domain. The Gray pointer copy that
       each side sends to the other clears at once, also while a clock is
       stopped, and each side's own pointers and pointer synchronizer clear at
       its next clock edge, so all release at zero.
     - ``ring_rate``, ``ring_reset`` and ``core_reset``: each reset alone with
       entries written before it. The probe build runs all three with a random
       extra cycle in the pointer and FIFO reset synchronizers, 12 seeds each,
       and all pass (Testbench, Random synchronizer delay)
   * - DR13
     - If the ring side judged a table write from its own copy of the mute
       state, a write following an unmute would be answered "accepted" after
       the core had unmuted, and then be dropped or disturb a read.
     - high
     - Only the core judges an entry, at its apply edge, and its result returns
       through the read-pointer crossing. The ten-word packet leaves room for
       that round trip. An entry flushed by a core reset is reported refused.
     - ``unmuted_table``: a table write straight after an unmute. In the probe
       build the result register must change only at a read-pointer step
       (``result_hold_check``), and with random synchronizer delay the
       answer arrives by the seventh ring cycle after the push, the last one
       that word 9 allows
   * - DR14
     - An asynchronous core reset can change the SRAM's address and control pins
       inside their setup and hold window, so a write in progress can damage
       another word, and an RTL test still sees intact tables.
     - medium
     - The interface document states that a core reset leaves the tables
       undefined and that they must be loaded again before unmuting.
     - ``core_reset``: tables scrambled before the reset, reloaded after it,
       and the model from the first unmuted frame

Speed grade
-----------

The 147.456 MHz grade was reviewed the same way, on its placed and routed
trial runs.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR15
     - A ramp step selects the stem's target and step (about 1.8 ns behind
       ``stem_select``), compares target and gain, and adds or subtracts the
       step, all in one cycle. Synthesis merges the add and the subtract into
       one adder whose operand inversion waits for the compare, so
       ``registers.ramp[1].candidate[11]`` missed by 0.21 ns after the clock
       tree and by 0.53 ns on global-route parasitics (run 125).
     - medium
     - The grade's patch forms the raised and the lowered gain beside the
       compare and picks one with an AND-OR, which synthesis does not merge,
       so only the pick follows the compare. Function and latency are
       unchanged.
     - ``crossfade`` and ``ramp_writes`` on the grade's copy, bit-exact
       against the model; sign-off's equivalence check of the grade; timing
       in run 126

Revision 2: crossfade status bit
--------------------------------

DR16 is the case that decides how the status bit is collected. DR17 to DR21 came
from the review of the release plan, each as it stood before the fix.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR16
     - A status taken from the ramp unit's result at the slot just visited
       reads 0 as soon as one ramp lands. A ramp on stem 2 lands in frame F
       while stem 5's ramp runs on, so the host would read 0 for the rest of
       frame F and start the next fade with stem 5 still moving.
     - high
     - A collector register takes the ramp units' reached results over all
       16 moves of a frame (E6 to E13), and ``RAMP`` takes the collected value
       only at stem 7's slot, E13. It reads 0 only after a frame in which every
       move reached its target.
     - ``ramp_status``: two ramps that land in different frames, with
       ``STATUS`` read in the frame after the first lands and in the frame in
       which the second lands
   * - DR17
     - The grade's revision 2 would never run the status cases. The grade's
       design description and cases are written by its build script from the
       final revision's copy, so a patch applied after the grade's own patch
       edits a description that nothing reads, and its cases would be timed
       for 7.3814 ns.
     - high
     - The grade's revision 2 is the final revision 2's copy made into the
       grade by ``scripts/grade_apply.sh``, as the grade is made from the final
       revision.
     - Both descriptions list the new runs, and the grade's cases are written
       at 6.7816 ns (``make grade-r2-source``); the grade's bench in CI
   * - DR18
     - ``RAMP`` read 0 before lock. A target written after a core reset and
       before lock gets no ramp slot, since the phase rests outside the frame,
       so ``RAMP`` stays 0 while the gain differs from its target.
     - medium
     - An accepted ``XFADE_TARGET`` write sets ``RAMP`` at the apply edge, and
       the host's rule is that ``RAMP`` never reads 0 while a gain differs from
       its target.
     - ``ramp_status``: a target written before lock
   * - DR19
     - Copying the fan-in cones of the new flop and of the ``INFO`` bits into
       the routed database duplicates the ramp units' compares and whole slices
       of the read multiplexer, several hundred cells, against about 4,085 um2
       (about 290 cells) left below 56% in the grade.
     - medium
     - The ECO taps existing nets found by their function on the released
       netlist and adds only the gates that no existing net gives; the sign-off
       equivalence check proves the result against the resynthesized RTL.
     - The ECO records' cells added, and the utilization check (runs 133 and
       134)
   * - DR20
     - New flops could unbalance the scan chains. Chains 0 to 6 must stay
       within one flop of each other, so two new flops on one chain, or one on
       the longest, fail, and a flop left out fails scan coverage.
     - medium
     - The new flops are scan flops, one to a chain among the shortest clk
       chains, each after its nearest flop, with the new chain order written
       by the ECO stage.
     - The floorplan and scan targets check and the scan shift on both
       revisions 2 (runs 133 and 134)
   * - DR21
     - The frozen table was narrower than the ECO round. A resized cell can be
       moved by legalization, and a new flop on a clock leaf that already has
       eight sinks breaks the fanout limit, so the flow's twin buffer breaks
       the ``clock_tree`` keep, as in run 116.
     - medium
     - No existing cell is legalized: the new cells go to free sites found by
       the ECO stage, and the round resizes nothing. New flops take clock,
       reset and scan enable nets that have fewer than eight sinks, and the
       new flops are listed under ``except`` for the clock tree.
     - Sign-off's frozen figures and the fanout check (runs 133 and 134)

Revision 3: ramp end flag
-------------------------

DR22 and DR23 are cases met while the flag was worked into the RTL and the bench. DR24
works a host's sequence through the change, which is the reason for it.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR22
     - The rule that a set of ``RAMP_DONE`` wins over a clear at the same edge
       cannot be tested. ``RAMP`` falls only at E13 (phase 1) and a ring write
       is applied at E4 (phase 4), so no clear can meet a landing, and a
       mutant in which the clear wins changes no output.
     - low
     - The RTL keeps the set winning, as for the overload flags, and the
       crossfade and interface documents state that the case cannot happen.
       The bench brackets the edge instead with clears aimed at E4 of the
       landing frame and of the frame after it.
     - ``ramp_done``: the clear in the landing frame of stem 6 right leaves
       the flag set (0x50), and the clear in the frame after the landing of
       stem 1 left clears it (0x10). The clear-wins mutant passes every run
       (Testbench, Revision 3)
   * - DR23
     - The older checks expected bit 6 at 0. Revision 2's ``check_status``
       judges every bit above 5 as zero, and the model's own check compared
       the raised bits of ``STATUS`` with 0x20. Once any ramp has ended the
       flag reads 1, so the ``registers`` run, whose target writes equal their
       gains, and the model's check would fail on a correct RTL.
     - medium
     - ``RAMP_DONE`` is modelled in both. The bench's register model counts a
       target write as a ramp that will end and a clear while no ramp runs,
       and ``check_status`` and the random ``STATUS`` reads of ``registers``
       judge bit 6 from it. The model sets and clears the flag, and its check
       expects 0x60.
     - every run of the patched bench passes on the patched RTL (sign-off
       bench check, 16 of 16 items)
   * - DR24
     - A host fades stem 3 left with ``XFADE_STEP`` 0x836 = 0x50 and
       ``XFADE_TARGET`` 0x826 = 0x960 (30 moves), and a ring reset cuts the
       target write's packet after word 2. The write may have been applied,
       but its status is lost. Some frames later revision 2 reads ``STATUS``
       = 0x10 both when the ramp has landed and when the write never reached
       the core, so the host cannot tell a finished fade from one that never
       started.
     - medium
     - ``RAMP_DONE``. The host writes 0x40 to ``STATUS`` before the fade. After
       the ring reset 0x30 means that the ramp runs, 0x50 that it has ended
       (``GAIN`` 0x816 then reads 0x960), and 0x10 that the write never took
       effect and must be sent again.
     - ``ramp_done``: the landing from a cleared flag (0x30, then 0x50), and
       a ring reset in mid-ramp with the flag set, read in the first ring
       cycle after it (0x70)

Release 1.3: spare cells and the metal-only change
--------------------------------------------------

DR25 to DR27 came from the review of the release plan for the spare cells and
the metal-only change, each as it stood before the fix.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR25
     - The used spare flop could be clocked wrongly and left out of scan. Near
       the core registers most leaves with fewer than eight sinks sit behind
       clock gates that open only on a write, so a flop there never sees the
       E13 edge at which ``RAMP`` falls. A reset leaf already at eight sinks
       would go to nine, which a metal change cannot buffer. A check that
       exempts every ``spare_*`` flop from the chains also passes when the used
       flop is not stitched.
     - high
     - The flop takes the nearest ungated leaf of the register tree with fewer
       than eight sinks, found by query, and reset and scan enable nets with
       fewer than eight sinks. Only spare flops whose clock is still tied may
       stay off the chains, and the used flop is named in the scan targets
       check and required on a clk chain.
     - Equivalence and the fanout check at sign-off; the scan targets check,
       seen to fail with a flop unstitched and with a required flop off its
       chain; the scan shift through all eight chains
   * - DR26
     - The stock metal-only reroute cannot hold Metal5, and it moves more than
       the changed nets: the router also moves neighbours and clock trunks
       (run 133 rerouted 42 nets by its own count, 56 by the frozen check). A
       moved clock trunk shifts hold anywhere, and hold cells can then only
       come from spares.
     - high
     - The changed nets are routed in a scratch session from the DEF, with
       every other net turned into special wiring that the router cannot move,
       on Metal1 to Metal4 only, and spliced back into the DEF. Nets wired on
       Metal5 or above are never tapped or rewired. Clusters are ranked by a
       route around the SRAM strips.
     - The import check (every unlisted net's wiring unchanged), sign-off's
       frozen check with ``layers``, and the mask list against the tapeout
       GDS
   * - DR27
     - The spread, area and mix did not fit on a square grid. An 8 x 5 grid
       has a worst distance of 198.8 um with every cluster on its point, so
       clusters placed in free sites fail the 200 um rule, and an 8 x 6 grid
       needs more than 0.6% of the free core.
     - medium
     - A staggered lattice with alternate rows offset by half the pitch, and a
       budget of 0.7% of the free core. Revision 2's hold cells are replayed
       from the clusters nearest their SRAM pins.
     - The spread script, seen to fail with one cluster removed, and the
       utilization check

Faults found in every revision
------------------------------

DR28 to DR30 were found in the RTL that every design shares, after Release 1.2.
Each failing case below fails the bench or the probe build on the RTL before the
fix and passes after it, on the base, the final revision, the grade, both
revisions 2 and revision 3.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR28
     - ``MUTE`` written 0 before the lock makes the lock frame the first
       unmuted frame. The table bank decoded stem 0's read select from phase
       0, but the phase still rests at 15 at the lock edge, so stem 0 made no
       SRAM read in the lock frame and its read register kept its last word.
       The left bus then left the model for good.
     - high
     - A register decoded at E0 for the frame that starts there also acts at
       the lock edge: stem 0's select is taken from the frame start (high at
       the lock edge too), and so is the arming of an EQ commit.
     - ``lock_frame``: every stem at -1 from the lock, both buses compared
       with the model from the lock frame
   * - DR29
     - The FIFO reset asserted at once in both domains. A ring reset just
       before an apply edge cleared ``cmd_valid`` between ``clk`` edges, so
       gate enables, the mute request and the table controls could each take
       or miss the entry, and a gain word could load only part of a write. A
       core reset just before the ring edge of word 9 could send a mix of
       0x4000 and 0x8001.
     - high
     - Each side flushes its own FIFO registers at its own clock edges
       through one flop behind the FIFO's reset synchronizer. Only the Gray
       pointer copies that the other side samples clear at once (DR12). The
       result register has no reset, and the ring side ends an answer during
       a flush itself.
     - ``ring_rate`` in the probe build: resets between clock edges with an
       entry waiting and while word 9 passes, and the edge probes on the
       command, apply, gate enable and ring-side signals
   * - DR30
     - Before the lock the core serves the ring on a 12-cycle count of its
       own. Where the first strobe fell on one of its apply edges with a table
       write or read waiting, the entry was applied at the lock edge and
       decided on the mute state of before the lock. With ``MUTE`` cleared
       before the lock it was accepted in the unmuted lock frame, and its SRAM
       access took the place of stem 0's first table read. The left bus input
       of frame 0 was wrong, and the output left the model.
     - high
     - Nothing is applied at the lock edge. The entry waits for E4 of the lock
       frame and is decided there, so a table access is refused with reason 3
       when ``MUTE`` was cleared before the lock.
     - ``lock_frame``: a table write, then a table read, waiting for the
       apply edge on which the first strobe falls, each refused, with the
       output compared from the lock frame and the table word read back
