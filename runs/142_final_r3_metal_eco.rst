Run 142: the crossfade-done flag as a metal-only change
=======================================================

Revision 3 (``eco/ramp_done.patch``: ``STATUS`` bit 6 ``RAMP_DONE`` and
``INFO`` at 0x31) was made on the spares database of run 141 by the steps of
``flow/r3.mk``, run by hand in ``build/final_r3`` because the clean make of
run 140 was still signing off revision 2 from the same build folder. The
spares database failed its spread check (run 141), so this run tries the
method and is not a candidate for release.

Gate change
-----------

``scripts/done_eco.py plan`` compared the spares netlist with revision 3's
on 16,384 weighted patterns and found the change where it should be::

    changed next state: registers.answer_data[4]/D registers.answer_data[6]/D
    new registers: registers.ramp_done/D
    RAMP's next state from the inputs of ramp_eco_active (ramp_eco_target_write, ramp_eco_active_held)
    INFO term _41885_/C1 stays on net14567, which is wired on a held layer
    bit 6 places that agree with the reference with the whole change: 3
    bit 4 places that agree with the reference with the whole change: 6
    roles: 10 (inv o21ai nor2 nand2 nand2 flop a21oi inv nor2 inv)

Two planned taps had wiring on Metal5: RAMP's next-state net
(``ramp_eco_active_next``, from revision 2's ECO) and the tie net that holds
revision 2's ``INFO`` term (``net14567``). So RAMP's next state is rebuilt
from the inputs of its OR2 through a spare NOR2, and ``INFO`` bit 4 gets a
term of its own in the bit 4 cone instead of the tie being undone. The
stage (``flow/done_eco.tcl``) then took 11 spares, ten from cluster c08 and
one inverter from c02, and its netlist check passed::

    bit 6 term: mask at _41775_/B1, 2.848 ns of setup slack
    bit 4 term: or at _41864_/B1, 2.895 ns of setup slack
    next_b+: ramp_eco_active_held, 0.638 ns of setup slack
    spare_c08_flop/CLK on clknet_leaf_3_clk_regs (6 sinks now)
    spare_c08_flop/RESET_B on net11318 (7 sinks now)
    spare_c08_flop/SCE on net15637 (8 sinks now)
    chain 0: spare_c08_flop after gain\[281\]$_DFF_PN0_ (36.0 um), then gain\[209\]$_DFF_PN0_ through spare_c08_dly_1
    chains 0 to 6: 593, 593, 593, 592, 592, 592, 592 flops
    PASS next states agree
    nets whose pins changed: 29
    cells added, removed, moved or resized: 0

Routing with every other net held
---------------------------------

============================== ======================= ==================
Attempt                        nets routed             router markers
============================== ======================= ==================
1: Metal1 to Metal4            29 (27 with two pins)   3
2: 1, plus the three neighbours 32                     10
3: Metal1 to Metal5            29                      3
4: decode rebuilt, Metal1-4    36                      0
============================== ======================= ==================

In attempt 1 the rerouted ``STATUS`` write net (``_08409_``) kept three
spacing markers against held nets (``_08151_``, ``_08411_``, ``_24256_``),
and two of cluster c08's tie nets, left with no load, had nothing to route
(``flow/hold_route.tcl`` and ``flow/def_import.tcl`` now accept a listed net
with a single pin). Attempt 2 let those three neighbours be rerouted too: the
markers moved on to their own neighbours (10, stalled over 14 iterations).
Attempt 3 allowed the changed nets onto Metal5, giving up the Metal5 goal,
and stalled at the same three markers (733 s)::

    Metal Spacing  net:_08409_ net:_08411_  (641.000, 259.040) - (641.180, 259.075) on Metal2
    Metal Spacing  net:_08151_ net:_08409_  (649.340, 277.660) - (649.540, 277.840) on Metal2
    Metal Spacing  net:_08409_ net:_24256_  (649.540, 276.680) - (649.720, 276.880) on Metal2

The markers are short Metal2 slivers beside the pins of ``_08409_``, the only
net found for the ``STATUS`` write decode, so the layer limit is not the cause.
Our reading, not yet checked in the layout, is that the held neighbours reach
their own pins next to it with accesses that the released route chose
together with this net's. 
Attempt 4 leaves ``_08409_`` as it is (``ECO_AVOID`` in ``flow/r3.mk``) and
builds the decode from its inputs with a NAND2, an inverter and a NAND2. The
plan then took 14 roles and the stage 15 spares (10 from c08, 4 from c02, 1
from c09)::

    apply-: net10858, 0.945 ns of setup slack, 5 sinks before
    next_b+: ramp_eco_active_held, 0.620 ns of setup slack, 1 sinks before
    bit 6 term: mask at _41775_/B1, 2.847 ns of setup slack
    bit 4 term: or at _41864_/B1, 2.895 ns of setup slack
    spare_c08_flop/CLK on clknet_leaf_209_clk_regs (8 sinks now)
    spare_c08_flop/RESET_B on net11270 (8 sinks now)
    spare_c08_flop/SCE on net15666 (7 sinks now)
    chain 3: spare_c08_flop after registers.coef_shadow\[227\]$_DFF_PN0_ (144.4 um), then registers.coef_shadow\[140\]$_DFF_PN0_ through spare_c08_dly_0
    chains 0 to 6: 592, 593, 593, 593, 592, 592, 592 flops
    hold at spare_c08_flop/D: 0.227 ns, no delay cell
    PASS next states agree
    nets whose pins changed: 36

On Metal1 to Metal4 with every other net held, the 36 nets routed in 316 s
with 0 markers and 0 antenna nets, and the database read back from the
spliced DEF passed the import check::

    cells added: 0 (fill included), moved 0, removed 0, resized 0
    held nets with the same wiring: 41867 of 41867
    listed nets routed: 36 of 36
    antenna nets: 0

The clock leaf and the reset net had seven sinks before and eight with the
flop, at the fanout bound. Two of cluster c08's tie nets were left with only
their tie cell and have no wiring. From the plan to the import the stage took
762 s at seven threads, with other jobs on the machine.

Timing
------

The finish stage (extraction, the stage's own timing, which reads about
0.28 ns of setup below sign-off's) gave::

    slow  setup worst   -0.378 ns      (spares database: +0.013 ns)
    fast  hold worst     0.032 ns      (spares database: +0.032 ns)
    utilization          55.7 %

The failing path runs from ``registers.ramp[1].target_value[1]`` through
revision 2's ``ramp_eco_frame`` and ``ramp_eco_keep`` into the new NOR2 in
cluster c08, then across to two NAND2s in cluster c02 (the NOR2 drives that
wire with a 0.73 ns slew) and back to the flop in c08, whose leaf
(``clknet_leaf_209_clk_regs``) arrives 0.51 ns before the launching flop's.
The tap itself had 0.620 ns at its driver, above the 0.3 ns rule, so the rule
on taps alone does not bound the new path. The fix is in the stage: give the
roles on RAMP's path the nearest cluster's cells first, leave the STATUS
write decode (1.6 ns or more of slack) to the next clusters, and pick the
clock leaf by its arrival as well as its distance. The picture step of the
finish stage stopped without a display in this hand run (the make exports
``QT_QPA_PLATFORM=offscreen``); the database, DEF, netlists and parasitics
were written before it. Sign-off was not run on this layout.

Masks
-----

``scripts/mask_list.py`` compared the spares GDS (md5 f88d169e) with this
layout's (md5 d6a9a70f) in 196 s (``runs/142_masks.txt``)::

    masks changed: Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4
    goal Metal5 held
    goal Via4 held
    placement: 185155 placed cells in the pinned layout, 185155 in the revised one, none added, removed or moved
    mask_list: PASS

Every base layer, TopMetal1, TopVia1 and the cell boundaries are unchanged,
so the change is in metal and vias only, and Metal5 and Via4 are held. No
DRC or LVS was run on this layout.

Later finding
-------------

The spares stage's fifth pass found that the wire path iterator leaves out the
router's patch shapes (``RECT`` in the DEF), so the held nets of this run were
held without their patches, and the changed nets may touch them. The import
check compares the same shapes and could not see it. This layout was also made
on the spares database of the second build, not the pinned fifth one. The
stage must run again with the current scripts before sign-off.
