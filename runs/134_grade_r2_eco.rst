Run 134: the crossfade status ECO on the released speed grade
==============================================================

``make grade-r2`` applies the same ECO stage as run 133 to the grade's released
routed database (run 131, whose clock tree to final databases are
byte-identical to run 127's). The grade's revision 2 sources are the final
revision 2's copy made into the grade by ``scripts/grade_apply.sh``, and the
reference netlist is synthesized with the grade's Sklansky carry networks. The
grade gets no hold floor, since the released grade has +0.053 ns.

    changed next state: registers.answer_data[4]/D registers.answer_data[5]/D
    new registers: registers.ramp_active/D registers.ramp_unreached/D
    INFO term at bit 4: _44291_/B1 (sg13g2_a21oi_1)
    places for the bit 5 term: 6 of 179 pins in a cone of 50 gates

    reached0-: _08995_, 0.612 ns of setup slack
    reached1-: net9383, 0.534 ns of setup slack
    apply+: net10284, 2.921 ns of setup slack
    is_target+: net10422, 1.938 ns of setup slack
    is_status+: _09499_, 2.941 ns of setup slack
    is_info+: net16222, 2.886 ns of setup slack
    STATUS bit 5 term: or at _44247_/A, 2.344 ns of setup slack
    INFO term _44291_/B1 tied to net13563

    chain 2: registers.ramp_unreached after registers.ramp[1].candidate[18] (16.3 um)
    chain 1: registers.ramp_active after registers.ramp[1].target_falling (31.4 um)
    chains 0 to 6: 592, 593, 593, 592, 592, 592, 592 flops

    new cells (fill aside): 12
    fill cells taken out: 75
    existing cells moved: 0
    nets routed again: 30
    router markers: 0, antenna nets: 0
    run time: 443 s

No tap needed a buffer, so the 12 cells are the patch's ten and the two scan
delay cells. The new flops take ``clknet_leaf_16_clk_regs`` (7 sinks before,
8 with it) and ``clknet_leaf_1_clk_regs`` (6 with it), and their resets hang on
two leaves of the grade's planned reset tree. ``runs/134_eco.png`` shows the
layout around the new cells (x 441 to 720 um, y 189 to 291 um), new cells in
red.

Sign-off
--------

``signoff run signoff/hapuku_dsp_48k_r2.toml --only logic,timing,layout,decks,project``
(configuration of commit 50fc4fb) passed every check but power, IR drop and the
workload goals, for the same reason as run 133 (the unpatched bench expected
``INFO`` at 0x11; the netlist read 0x21). Equivalence passed (6 of 6).

================================ ================= =================
Figure                           released (131)    revision 2
================================ ================= =================
setup, slow corner, 6.7816 ns    +0.0615 ns        +0.0615 ns
hold, fast corner                +0.053 ns         +0.053 ns
free-core utilization            55.66%            55.68%
cells added, removed, resized    .                 12, 0, 0
cells moved                      .                 0
nets rerouted (frozen check)     .                 53
DRC (862 rules), LVS             0, clean          0, clean
================================ ================= =================

The worst setup endpoints are still SRAM 7's read registers. The new logic
sits on paths with at least 0.53 ns of slack at their taps, and the bit 5 term
joins the read multiplexer at an input with 2.34 ns. The flow's own timing after
the finish stage is the same before and after (setup +0.029 ns, fast hold
+0.022 ns). The project's checks pass: floorplan and scan targets, the
four-state reset check, scan shift through all eight chains, utilization
(55.68% of at most 56%), clock skew (spread 0.332 ns) and the frozen check
against the base.
