Run 116: routed ECO for a clock buffer over the fanout limit
============================================================

The whole sign-off run on run 115's layout passed every check that it reached
except two::

    FAIL  electrical   13 of 19 items passed, 163 s
            fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0_requantizer_right.couple_clk/X 16 (at most 8)
    FAIL  exceptions   2 of 3 items passed, 295 s
            fail reasons: 1 of 18 exceptions have no reason (a comment of three words or more right above or after it, or -comment): set_max_delay at constraints/final/reset_bound.sdc:18

The tree builder had given the root of the right requantizer's coupling gate
sixteen tree buffers on one net (the kit's fanout limit is 8). It did not
happen in the base, and it is not one of the delay chains that the final
revision's tree tuning trims. The routed ECO (``flow/eco.tcl``) now gives any
buffer on a clock net with more than eight loads a twin of its size on the
same input, and moves the eastern half of the loads to the twin, so the tree
keeps its depth. Only the nets whose pins changed are routed again. The base
has no such net, and its ECO stage rebuilt with the changed script gave a
database byte-identical to run 112's.

The second miss was only the place of a comment: the sign-off's exception
check wants the reason right above the command, and the file's heading stood
above the lines that compute the bound. A comment now stands above it.

ECO log of the final revision::

    clock net clknet_0_requantizer_right.couple_clk: 16 loads, 8 moved to eco_twin_0
    clock buffers given a twin: 1
    ECO: 190 nets to route again, 4 of them clock nets: requantizer_right.couple_clk clknet_leaf_216_clk_regs clknet_0_requantizer_right.couple_clk eco_twin_net_0

Sign-off
--------

The checks of the whole ``signoff run`` on this layout that had finished at the
time of writing all passed, ``electrical`` and ``exceptions`` among them::

    PASS  electrical   19 of 19 items passed, 165 s
    PASS  slack        42 of 42 items passed, 176 s
    PASS  exceptions   3 of 3 items passed, 280 s
    PASS  frozen       4 of 4 items passed, 312 s

The worst setup path at the slow corner runs from the mixer's stem select into a
sum register (+0.296 ns), and the reset crossing has +2.28 ns against the final
revision's bound. The worst hold path is SRAM 4's write enable at the fast corner
(+0.008 ns).

================================ ===================== =====================
Figure                           run 115               run 116
================================ ===================== =====================
clock pins over the fanout limit 1 (16 loads)          0
setup, slow, sign-off            met (``slack`` pass)  +0.296 ns
hold, fast, sign-off             met (``slack`` pass)  +0.008 ns
routed utilization               54.96%                54.96%
================================ ===================== =====================

The whole run was cut off while its DRC decks were running, when the machine it
ran on was shut down; DRC had not given a verdict, so this run signed nothing
off. By then it had already written its figures to ``runs/signoff.csv``
(``--record``); the checkout held them uncommitted afterwards. Those rows
(``hapuku_dsp_final``) are committed unchanged as the reference that the next
whole runs of the final revision are held to (``record``: within 2%, a slack
within 2% of the period). The rebuild from an empty build folder (run 117) is
compared with them.
