Run 142: the crossfade-done flag as a metal-only change, first attempts
=======================================================================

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
3: Metal1 to Metal5            29                      (see below)
============================== ======================= ==================

In attempt 1 the rerouted ``STATUS`` write net (``_08409_``) kept three
spacing markers against held nets (``_08151_``, ``_08411_``, ``_24256_``),
and two of cluster c08's tie nets, left with no load, had nothing to route
(``flow/hold_route.tcl`` and ``flow/def_import.tcl`` now accept a listed net
with a single pin). Attempt 2 let those three neighbours be rerouted too: the
markers moved on to their own neighbours (10, stalled over 14 iterations).
Attempt 3 allows the changed nets onto Metal5, which gives up the Metal5 goal.
