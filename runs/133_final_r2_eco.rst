Run 133: the crossfade status ECO on the released final revision
=================================================================

``make final-r2`` takes the final revision's released routed database (run 131,
byte-identical to run 117's) and applies the status bit as a scripted ECO stage
(``flow/ramp_eco.tcl``), followed by the finish stage and the GDS. The patched
RTL (``eco/ramp_status.patch`` on top of ``eco/crossfade.patch``) is synthesized
with the project's synthesis script, and its netlist is the reference.

What the stage did
------------------

``scripts/ramp_eco.py plan`` simulates the released netlist and the reference
on 16,384 patterns, weighted so that 420 apply an ``INFO`` read, 425 a
``STATUS`` read and 252 an ``XFADE_TARGET`` write, and compares every
register's next state:

    changed next state: registers.answer_data[4]/D registers.answer_data[5]/D
    new registers: registers.ramp_active/D registers.ramp_unreached/D
    INFO term at bit 4: _41885_/C1 (sg13g2_a221oi_1)
    places for the bit 5 term: 8 of 170 pins in a cone of 46 gates
    patch: 10 cells, next states of the patched netlist agree with the reference

The taps, picked in the ECO session by setup slack at the driver:

    reached0-: _08305_, 0.727 ns of setup slack
    reached1-: net9514, 0.624 ns of setup slack
    apply+: registers.apply, 1.012 ns of setup slack
    is_target+: _08357_, 0.492 ns of setup slack, buffered
    is_status+: _08408_, 3.225 ns of setup slack
    is_info+: _08388_, 0.260 ns of setup slack, buffered
    STATUS bit 5 term: mask at _41798_/B1, 2.863 ns of setup slack
    INFO term _41885_/C1 tied to net14567

The new flops take ``clknet_leaf_14_clk_regs`` and ``clknet_leaf_12_clk_regs``
(6 and 7 sinks with them), reset and scan enable nets with room, and join the
chains beside their nearest flops:

    chain 2: registers.ramp_unreached after registers.ramp[1].target_value[16] (6.4 um)
    chain 1: registers.ramp_active after registers.gain_bank[5].gain_word[0].step_word[5] (2.3 um)
    chains 0 to 6: 592, 593, 593, 592, 592, 592, 592 flops

The hold floor gave delay cells at SRAM 4's ``A_ADDR[6]``, ``A_REN`` and
``A_WEN`` and SRAM 5's ``A_REN``. The stage's summary:

    new cells (fill aside): 18
    fill cells taken out: 97
    existing cells moved: 0
    nets routed again: 42
    router markers: 0, antenna nets: 0
    run time: 353 s

The method's sweep of dead gates has nothing to remove here. Tying the ``INFO``
term's input leaves its gate driving bit 4, and the bit 5 term joins a net that
keeps its driver. A query of the databases for cells whose outputs have no load
finds the same 246 (the tree builder's dummy loads among them) in the released
final revision and in revision 2, and 247 in both of the grade's. The stage has
no sweep step of its own.

``runs/133_eco.png`` shows the layout around the gates and flops of the patch
(x 455 to 780 um, y 200 to 306 um), new cells in red; the four hold delay cells
stand at the SRAM pins further north.

Sign-off
--------

``signoff run signoff/hapuku_dsp_final_r2.toml --only logic,timing,layout,decks,project``
on this layout (configuration of commit 50fc4fb) passed every check
but power, IR drop and the workload goals, which run the bench's workload on the
final netlist: the bench was not yet patched and still expected ``INFO`` at
0x11, and the netlist read 0x21. Equivalence with the reference passed (6 of 6),
as did the frozen check against the released database:

================================ ================= =================
Figure                           released (131)    revision 2
================================ ================= =================
setup, slow corner               +0.296 ns         +0.291 ns
hold, fast corner                +0.008 ns         +0.058 ns
free-core utilization            54.96%            54.99%
cells added, removed, resized    .                 18, 0, 0
cells moved                      .                 0
nets rerouted (frozen check)     .                 56
DRC (862 rules), LVS             0, clean          0, clean
================================ ================= =================

The flow's own timing after the finish stage (two corners in one session)
reads setup +0.014 and +0.013 ns, and fast-corner hold -0.014 and +0.032 ns,
before and after. The project's checks pass on the ECO's database: floorplan
and scan targets, the four-state reset check, scan shift through all eight
chains, utilization (54.99%), clock skew (spread 0.347 ns) and the frozen check
against the base.

Attempts before this one
------------------------

* The ECO session first read the SDC before setting the clock tree as built,
  so its timing used ideal clocks (-1.77 ns of hold). The SDC is now read after.
* A tapped net reached 9 sinks (``place9578``, fanout limit 8), since the check
  allowed any net under 8 before the two new loads. The stage now counts the new
  loads.
* Three new nets had the names of new cells. The SPEF's name map holds both, and
  sign-off's parasitics check found none for those nets. The plan now refuses a
  net named as a cell.
* The bit 5 term first sat at the answer register's D input, behind the read
  multiplexer's whole path, and cost the grade 0.12 ns there (-0.089 ns in the
  flow's timing). It now joins the multiplexer at the input with the most slack.
* With 4,096 unweighted patterns, only about one applied an ``INFO`` read, and a
  place for the bit 5 term that drops ``INFO`` passed the simulation. Sign-off's
  workload on the final netlist then read ``INFO`` as 0x01. The weighted patterns
  reject that place, and the plan now fails below 64 patterns for each decoded
  command.

The floorplan check had never read routed wires (the branch called a method
that the database's wire does not have). It now decodes the wires, and it
fails on a copy of this database with a ``TopMetal1`` path added to one net:
``FAIL signal_layers 1 above Metal5: ramp_eco_active_next on TopMetal1``.
