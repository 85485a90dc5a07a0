Run 146: layouts and sign-off of the RTL with DR30
==================================================

The RTL of commit 08a6e93 mends DR30: nothing is applied at the lock edge, so an
entry that waits for an apply edge of the count before the lock, on which the
first strobe falls, is applied at E4 of the lock frame. The run started on a new
machine with an empty build folder at 21:27 on 2026-12-23: ``make gds``, ``make
final`` and ``make grade``, side by side at 7 threads each, every stage from
synthesis. The flow was mended while the run went on (commits 1813d51, 3cf2e63,
4e498b1, 1c9fb19 and ac5cde1), and each mend reran only the stages whose inputs
it changed. The results below are of the flow of ac5cde1.

Bench
-----

The ``lock_frame`` run now locks twice more, with a table write and then a table
read waiting for the apply edge of the count on which the first strobe falls. On
the RTL before the mend every design's run fails (Verilator, as sign-off builds
the bench), and on the mended RTL every one passes::

    base, final revision, grade, both revisions 2, revision 3 (before the mend):
    BENCH FAIL: table write waiting at the lock edge: op 01 address 055 got
                outcome 01 reason 0, expected 10 reason 3
    read pass alone (before the mend):
    BENCH FAIL: table read waiting at the lock edge: op 10 address 055 got
                outcome 01 reason 0, expected 10 reason 3

With ``+max_errors=40`` the write pass also shows the output leaving the model
in the lock frame (``master_bit`` 01 against 00), ``STATUS`` without the refusal
and the table word changed to the written one. The probes' edge checks on the
``clk`` side flagged the mend itself (``apply`` follows ``stem_strobe`` before
the lock); they now accept a change in the time step of a ``stem_strobe``
change. On the RTL before DR29, ``ring_rate`` with the probes still fails with
the same 101 messages as before the change, and a scratch copy whose ``apply``
also drops at falling ``clk`` edges fails both ``registers`` and ``lock_frame``.
The probe bench of sign-off runs ``registers`` and ``ring_rate`` only; the probe
build of ``lock_frame`` was run by hand.

What the layouts met
--------------------

====================== =========================================================
Design                 Finding and mend
====================== =========================================================
all (routed ECO)       ``remove_buffers`` refused two repair buffers of the
                       grade (GRT-0703) after moving their loads, as it did with
                       ``place11489`` in run 145. The ECO now deletes a buffer
                       that drives nothing after a refusal (``wire15948`` and
                       ``wire15956`` here), keeps one that is still whole, and
                       stops the stage if loads lost their driver (checked on a
                       copy of the base's clock tree database with all three
                       cases).
final revision         sign-off FAIL on hold at the fast corner: -0.022 ns from
                       ``stem_bit[5]`` to ``history[320]``, whose gated clock
                       arrives 0.16 ns after the mean register that the port
                       budget refers to. The ECO's repair had seen every hold
                       path at +0.060 ns or more. The ECO now keeps 0.1 ns of
                       hold margin, as the grade's does (``flow/final_eco.mk``):
                       207 hold buffers, +0.071 ns at sign-off.
final revision 2       sign-off FAIL on transition: 23 pins over 0.75 ns (worst
                       1.28 ns) on the nets of the new flop
                       ``registers.ramp_unreached``, which had found free sites
                       only 360 um from its gates (the search kept to five rows)
                       and went into its scan chain before a flop 900 um away.
                       The search now takes twenty rows. A second try then put
                       the flop into a place inside a long scan hop (the least
                       added wire), so that it drove all of it (0.93 ns), and
                       a reset net driven by a 1x buffer took the flop 258 um
                       away (0.84 ns). The flops now take their places before
                       their clock, reset and scan enable nets are chosen, a
                       net is chosen by its pin nearest the flop among those
                       under 0.6 ns, and a flop goes between the chain
                       neighbours nearest it together. The project's own
                       transition check then found no violation, and sign-off
                       passed.
grade                  SRAM 5's and 6's read paths at -0.147 and -0.190 ns on
                       the extracted detailed routes. Their clock comes from
                       ``clkbuf_leaf_14_clk`` after seven delay buffers whose
                       wires load them with 0.2 pF each, 3.11 and 3.17 ns at the
                       SRAMs against 2.46 and 2.56 ns (mean) at their read
                       registers; the global route had read these SRAM clocks
                       0.5 ns earlier. The ECO now moves the clock pin of an
                       SRAM whose read paths have less than 0.1 ns of slack up
                       that chain (``ECO_SRAM_CLOCK_TAP``, grade only): SRAM 5
                       to ``delaynet_24_clk`` (2.269 ns), SRAM 6 to
                       ``delaynet_21_clk`` (2.538 ns) and SRAM 7 (+0.095 ns) to
                       ``delaynet_15_clk`` (2.492 ns). Their input paths had
                       1.8 ns of setup slack or more.
====================== =========================================================

The base and the final revision were built before the SRAM clock taps went into
``flow/eco.tcl``. Their ECO stages then ran again with it (the taps run only where
``ECO_SRAM_CLOCK_TAP`` is set, which only the grade's ECO settings do) and gave
databases with the same content, as the unchanged stamps of their markers stages
show.

Three ECO sessions (the final revision's and the grade's routed ECOs, and a
revision 2 ECO) each left a copy of a congestion report in the project root under
a garbled file name, one of them the same 21,243 bytes as that ECO's
``congestion_markers.rpt``. They were deleted; the cause in the tool was not
looked into.

Results
-------

Sign-off ran as ``make signoff-base SIGNOFF_FLAGS=--record`` for the base and,
for the other four, as the own checks with the settings of their makefiles, the
frozen check and ``signoff run CONFIG -D build=build --out build/signoff/NAME
--record``, on the finished databases.

====================== =========================================================
Design                 Result
====================== =========================================================
base                   SIGNOFF PASS (30 passed; not applicable: frozen, levels,
                       faults, record), setup +0.454 ns, hold +0.069 ns, 32,070
                       cells, 33.0 mW, routed utilization 51.34%; global route
                       with no gcell over capacity, 0 router markers
final revision         SIGNOFF PASS (32 passed), setup +0.282 ns, hold +0.071 ns,
                       33,067 cells, 33.7 mW, utilization 54.87%
final revision 2       SIGNOFF PASS (32 passed), setup +0.277 ns, hold +0.071 ns,
                       33,194 cells, 33.7 mW, utilization 54.89%; 17 new cells,
                       new flops ``registers.ramp_unreached`` (chain 0) and
                       ``registers.ramp_active`` (chain 2)
grade                  SIGNOFF FAIL (30 passed; failed: antenna, goals), setup
                       +0.065 ns, hold +0.001 ns, 34,622 cells, 37.5 mW,
                       utilization 56.26% (goals: at most 56); antenna:
                       ``net16113`` on Metal3 at ``sram_hold_16215411/A``,
                       ratio 262.10 against 200. The SRAM read paths pass
grade revision 2       SIGNOFF FAIL (31 passed; failed: goals), setup +0.065 ns,
                       hold +0.002 ns, 34,247 cells, 37.6 mW, utilization 56.29%
                       (goals: at most 56); antenna passes (its ECO routed
                       ``net16113`` again). The project's own checks stopped at
                       the placed-area check (56.3%), so the others did not run
====================== =========================================================

The base's cell count rose from 31,588 (run 145) to 32,070. The only RTL change is
the mend's term in ``apply``, which now also depends on the ``stem_strobe`` port;
the two netlists were not compared cell by cell.

The grade's flow's own report after the final stage read -0.080 ns of setup (a
mixer path) and -0.017 ns of hold (``master_bit[1]`` at the output) on its
estimate; sign-off's slack check, on extracted routes with its own reference
register, passed.

Open after this run: the grade's antenna net and its routed utilization (56.26%
against 56%); the grade revision 2 inherits the utilization (56.29%). The markers stage routes
nets again but runs no antenna repair, and the grade's ECO adds hold cells with a
0.1 ns margin, which is what brought the standard cells from 661,565 um2 (run 145)
to 666,464 um2. Neither was worked on in this run. The earlier items listed in the
README stand.
