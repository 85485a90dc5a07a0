Run 144: layouts and sign-off of the RTL of commit 131d182
==========================================================

``make -j3 -k final-r2 grade-r2 gds`` from the build folder of run 143, whose
stages all reran from synthesis (the flush synchronizer had changed), started at
09:30 on 2026-12-23 at commit 131d182, then the views, and ``make -j4 -k
signoff-base signoff-final signoff-48k signoff-48k-r2 SIGNOFF_FLAGS=--record``
at commit c293e27 (documents and views only since 131d182). Where make stopped
at one of the project's own checks, ``signoff run --record`` was started by hand.

====================== =========================================================
Design                 Result
====================== =========================================================
final revision         SIGNOFF PASS (32 passed; not applicable: levels, record),
                       setup +0.270 ns, hold +0.049 ns, 33,249 cells, 33.7 mW
grade                  SIGNOFF PASS (32 passed; not applicable: levels, record),
                       setup +0.032 ns, hold +0.082 ns, 34,174 cells, 36.7 mW
base                   own utilization check FAIL (52.14% against 50 to 52%);
                       signoff run: SIGNOFF FAIL, slack only: recovery -0.093 ns
                       at slow, rst_n to ring_fifo_reset.pointer_reset.stages[0]
                       (the base's tight reset crossing bound), hold +0.072 ns
grade revision 2       own scan balance check FAIL (chains 592 to 594); signoff
                       run: SIGNOFF FAIL, bench (ramp_status), coverage, mutants
                       and gatesim on the same run
final revision 2       not built: its ECO planner stops (no single INFO term at
                       answer_data[4] in the new netlist)
====================== =========================================================

The grade revision 2's bench failure::

    BENCH FAIL: STATUS in the first ring cycle after a ring reset: got outcome 10
    reason 1 (1019041 ns, frame 12517, core edge 150257)

In the RTL of 131d182 the flush of each side's FIFO registers ended one edge
after the side's own reset, so a read sent in the first ring cycle after a ring
reset was refused with reason 1. Revision 2's bench reads ``STATUS`` there, and
the CI run on c293e27 failed on the same line for both revisions 2 and for
revision 3. Commit after c293e27 releases the flush with the reset synchronizer
(the flop after it now only asserts it), and the benches of all six
configurations pass again (``signoff run --only design,bench``), as do the probe
runs ring_rate, ring_reset and core_reset with late release and registers. That
RTL has not been laid out: every layout of this run is of 131d182's RTL, so none
of them is the design of the current commit.

The ECO fixes of run 143 held: the grade's routed ECO ended with 0 markers and
0 antenna nets, and the base's and final revision's with 0 and 0.
